set mbist_select_register [get_cells u_mbist.select*]
set mbist_select_output [get_pins -of_objects $mbist_select_register -filter "direction == output"]
set select_low [expr {[string match *QN [get_full_name $mbist_select_output]] ? 1 : 0}]
set macro_inputs [get_cells -hierarchical -filter "ref_name =~ fake*"]
