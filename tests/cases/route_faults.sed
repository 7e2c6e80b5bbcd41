# hold at the fast corner made negative
s/^routed func_ff: setup \([0-9.]*\) hold [0-9.]*$/routed func_ff: setup \1 hold -3.0/
