set constraints [file dirname [info script]]
set core_period 901
set apb_period 10000
source $constraints/clocks.sdc

source $constraints/mbist_select.sdc

# functional mode: no shift
set_case_analysis 0 [get_ports scan_en]
# functional mode: macros on their functional inputs, MBIST select low at the output of its flop
set_case_analysis $select_low $mbist_select_output

source $constraints/derates.sdc
source $constraints/ports.sdc
source $constraints/ports_core.sdc
source $constraints/ports_apb.sdc
source $constraints/crossings.sdc
source $constraints/scan_idle.sdc
