source flow/libraries.tcl
read_db $build/6_eco.odb

set final $build/final
file mkdir $final
write_def $final/uopc.def
write_verilog $final/uopc.v
write_db $final/uopc.odb
