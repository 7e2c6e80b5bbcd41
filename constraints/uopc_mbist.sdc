set constraints [file dirname [info script]]
set core_period 901
set apb_period 10000
source $constraints/clocks.sdc

source $constraints/mbist_select.sdc

# at-speed memory test: no shift, MBIST select left free
set_case_analysis 0 [get_ports scan_en]

source $constraints/derates.sdc
source $constraints/ports.sdc
source $constraints/ports_core.sdc
source $constraints/ports_apb.sdc
source $constraints/crossings.sdc
source $constraints/scan_idle.sdc

# The select changes only with every macro enable off for the four cycles on either side of the change, which
# the testbench asserts, so its paths to the macro inputs and to the macro clock gates' enables get four cycles.
set_multicycle_path -setup 4 -from $mbist_select_register -to [concat $macro_inputs $macro_gates]
set_multicycle_path -hold 3 -from $mbist_select_register -to [concat $macro_inputs $macro_gates]
