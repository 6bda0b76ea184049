# usage: ODB_FILE=final.odb [LIMIT_PCT=25] openroad -exit scripts/check_vt_share.tcl

if {![info exists ::env(ODB_FILE)] || $::env(ODB_FILE) eq ""} {
  puts "ERROR ODB_FILE is not set"
  exit 2
}
read_db $::env(ODB_FILE)
set limit [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 25.0}]

# count
# fill, decap, taps and end caps carry no logic and are left out, and so are macros and partitions
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  if {[string match {ENDCAP*} [$master getType]]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "ERROR no standard cell in $::env(ODB_FILE)"
  exit 2
}

set share [expr {100.0 * $slvt / $cells}]
puts "cells $cells, slvt $slvt"
puts [format "FIGURE slvt_share_pct %.2f" $share]
if {$share > $limit} {
  puts [format "FAIL slvt share %.2f%% over %s%%" $share $limit]
  exit 1
}
puts [format "PASS slvt share %.2f%%" $share]
