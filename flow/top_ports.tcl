# ports of the top that the func constraints hold by case analysis
# sourced by flow/top_clock.tcl at the start of the clock tree stage, with the func constraints read

# test_mode
# it is held in every mode, so repair passes over its net, which runs from the east entry to the eight partition pins
# and the four test mux gates; driven by the port alone it had 874 ps of slew at the mux select pins (record
# saloum_top_3). Its net is repaired with the case analysis lifted, the sized mux gates freed for the repair alone
set block [ord::get_db_block]
set mux_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_\w*mux/} [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend mux_gates $inst
  }
}
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
foreach inst $mux_gates {
  $inst setDoNotTouch 1
}
set test_mode_loads [llength [[[$block findBTerm test_mode] getNet] getITerms]]
puts "test_mode: the port drives $test_mode_loads pins after repair"

# scan_in bits of the partitions' chains
# the scan stage gives a buffer only to the bits of the top's own chains (scan_bits); the other bits pass from their
# pins to the partitions' scan_in pins and switch in shift, so each meets a buffer of its own at its pin here
set scan_in_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] || $bit in $scan_bits} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$scan_in_cell getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$scan_in_cell getHeight])}]
  insert_buffer -net [$net getName] -buffer_cell [$scan_in_cell getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name scan_in_port_buffer_$bit
  incr port_buffers
}
puts "scan_in ports of the partitions' chains buffered: $port_buffers"
