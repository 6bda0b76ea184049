source flow/common.tcl
source flow/$::env(LEVEL).tcl

set corners {ss SS ff FF}
# the ECO's database after its slew stage (flow/eco_slew.tcl), which passes it on unchanged where it has nothing to do
read_design_db $build/eco_slew.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies
check_placement -verbose

# names
# a Verilog module may not declare a net and an instance of one name, which the partition's clock stage (gated_leaf_N_M),
# the top's leaf repeaters and the ECO's hold buffers gave alike, so that the partition's netlist did not elaborate in
# simulation; each such net takes the suffix _net
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  incr renamed
}
puts "nets renamed apart from instances of the same name: $renamed"

# database, def and netlist
# both are written ahead of extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/final.v

# parasitics
# the platform has one set of extraction rules, so every corner reads the same spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# timing on extracted parasitics
set ::clock_tree_built 1
read_constraints constraints/${top}_func.sdc
set_propagated_clock [all_clocks]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/final.spef
}

set report $build/final_report.txt
set channel [open $report w]
foreach corner [dict keys $corners] {
  foreach clock [all_clocks] {
    set group [get_name $clock]
    foreach {kind delay} {setup max hold min} {
      set ends [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1 -scenes $corner]
      if {[llength $ends]} {
        puts $channel [format "%-5s %-3s %-9s %8.1f ps" $kind $corner $group [get_property [lindex $ends 0] slack]]
      }
    }
  }
}
puts $channel [format "tns %.1f ps" [sta::total_negative_slack -max]]

set block [ord::get_db_block]
set die [$block getDieArea]
set cells 0
set area 0.0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[string match hold* [lindex [split [$inst getName] /] end]]} {
    incr hold_buffers
  }
}
set dbu [$block getDbUnitsPerMicron]
puts $channel [format "cells %d, area %.1f um2, hold buffers %d" $cells [expr {$area / $dbu / $dbu}] $hold_buffers]
puts $channel [format "utilization %.3f of the outline" [expr {$area / ([$die dx] * double([$die dy]))}]]
close $channel

report_checks -path_delay max -group_path_count 3 -digits 1 -scenes ss > $build/final_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 -scenes ff >> $build/final_paths.txt
set channel [open $report]
puts [read $channel]
close $channel
