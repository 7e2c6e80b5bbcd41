# macro of way 11, data 0, turned by 180 degrees
/^ *- g_way\\\[11\\\]\.u_data0\.u_ram /s/) N ;$/) S ;/

# scan_in[0] moved from the west edge to the south edge, and its net given a wire on M8, routed or not
/^ *- scan_in\[0\] + NET /,/PLACED/s/PLACED ( [0-9-]* [0-9-]* )/PLACED ( 100008 12 )/
/^ *- scan_in\[0\] ( PIN /s/ + USE SIGNAL ;$/ + USE SIGNAL\n      + ROUTED M8 ( 100000 100000 ) ( 110000 * ) ;/
/^ *- scan_in\[0\] ( PIN .* + USE SIGNAL$/{
n
s/^\( *\)+ ROUTED /\1+ ROUTED M8 ( 100000 100000 ) ( 110000 * )\n\1NEW /
}

# scan_out[3] cut from its chain
s/^\( *- scan_out\[3\] + NET \)scan_out\[3\]/\1scan_out_open/
s/ ( PIN scan_out\[3\] )//

# die widened past the frozen outline
s/^DIEAREA ( 0 0 ) ( [0-9]* /DIEAREA ( 0 0 ) ( 370000 /

# clock gate of way 0, data 0, moved up its pin channel into the north row
/^ *- g_way\\\[0\\\]\.u_data0\.u_macro_gate\.u_gate /s/+ \([A-Z]*\) ( \([0-9]*\) [0-9]* )/+ \1 ( \2 200000 )/
