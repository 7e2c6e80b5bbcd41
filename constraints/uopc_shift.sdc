set constraints [file dirname [info script]]
set core_period 10000
set apb_period 10000
source $constraints/clocks.sdc

# scan shift: both clock pins from one tester clock
set_case_analysis 1 [get_ports scan_en]

source $constraints/derates.sdc
source $constraints/ports.sdc
source $constraints/ports_scan.sdc
source $constraints/ports_idle.sdc
source $constraints/crossings.sdc
