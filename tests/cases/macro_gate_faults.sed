# every macro clock gate's enable held on
/\.u_macro_[a-z_]*gate\.u_gate /,/;/ s/\.ENA([^)]*)/.ENA(1'b1)/
