# hold at the fast corner made negative
s/^eco func_ff: setup \([0-9.]*\) hold [0-9.]*$/eco func_ff: setup \1 hold -3.0/
# a slew over the limit in shift mode
s/^eco slew shift_ss: worst [0-9.]* ps at \(.*\), limit \([0-9.]*\) ps, [0-9]* pins over$/eco slew shift_ss: worst 475.0 ps at \1, limit \2 ps, 6 pins over/
