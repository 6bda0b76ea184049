source flow/common.tcl
source flow/$::env(LEVEL).tcl

read_design_db $build/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies

source $pdn_script
