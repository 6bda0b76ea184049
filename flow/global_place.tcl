source flow/common.tcl
source flow/$::env(LEVEL).tcl

read_design_db $build/pdn.odb
read_constraints constraints/${top}_func.sdc
check_constraints $build/global_place_check_setup.txt
check_supplies

set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build/global_place.odb
