# D of the inv_ready flop left open
/^ *[A-Za-z0-9_]* \\u_scheduler\.inv_offer\$_/,/;$/s/\.D([^)]*)/.D()/
