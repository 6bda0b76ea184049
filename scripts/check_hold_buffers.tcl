# usage: ODB_FILE=final.odb LIMIT_PCT=8|10 [HOLD_PATTERN=hold*] openroad -exit scripts/check_hold_buffers.tcl

if {![info exists ::env(ODB_FILE)] || $::env(ODB_FILE) eq "" || ![info exists ::env(LIMIT_PCT)]} {
  puts "ERROR ODB_FILE and LIMIT_PCT must be set"
  exit 2
}
read_db $::env(ODB_FILE)
set limit $::env(LIMIT_PCT)

# hold buffers are found by the instance name that repair_timing -hold gives them (hold1, hold2, ...),
# so every later step must keep those names, and a buffer that a setup repair adds on the same net is not counted
set pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]

# areas
# fill, decap, taps and end caps are left out of the standard-cell area
set cell_area 0.0
set hold_area 0.0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  if {[string match {ENDCAP*} [$master getType]]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $pattern [lindex [split [$inst getName] /] end]]} {
    set hold_area [expr {$hold_area + $area}]
    incr buffers
  }
}
if {$cell_area == 0} {
  puts "ERROR no standard cell in $::env(ODB_FILE)"
  exit 2
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers %d, %.2f of %.2f um2" $buffers [expr {$hold_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}]]
puts "FIGURE hold_buffers $buffers"
puts [format "FIGURE hold_buffer_area_pct %.2f" $share]
if {$share >= $limit} {
  puts [format "FAIL hold-buffer area %.2f%%, not under %s%%" $share $limit]
  exit 1
}
puts [format "PASS hold-buffer area %.2f%%" $share]
