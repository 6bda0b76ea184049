source flow/common.tcl
source flow/$::env(LEVEL).tcl

# one corner and one mode a session
# with several corners loaded every view gets the slow clock-to-output, which hides hold at the top
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set view_name [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${mode}_$corner"}]
source $platform/liberty_suppressions.tcl
foreach lef [cell_lefs] {
  read_lef $lef
}
define_corners $corner
foreach lib [liberty_files [string toupper $corner] $flavours] {
  read_liberty -corner $corner $lib
}
foreach macro $macros {
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}
if {[info exists partition_lib]} {
  # the partitions' view of the same mode, with its min view
  set partition_view [dict get $partition_lib $corner]
  if {$mode ne "func"} {
    regsub {_([a-z]+)\.lib$} $partition_view "_${mode}_\\1.lib" partition_view
  }
  read_liberty -corner $corner $partition_view
  read_liberty -corner $corner -min [file rootname $partition_view]_min.lib
}
read_db $build/final.odb

# constraints without the port driver
# write_timing_model would count the clock port's driving cell into every arc, so the top would read hold about 25 ps better than flat timing
set sdc [open constraints/${top}_$mode.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $sdc] "\n"] {^\s*set_driving_cell\s}]
close $sdc
set view_sdc $build/views_[expr {$mode eq "func" ? "" : "${mode}_"}]$corner.sdc
set channel [open $view_sdc w]
puts $channel [join $lines "\n"]
close $channel
set ::clock_tree_built 1
read_spef $build/final.spef
read_constraints $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -scene $corner -library_name $view_name -cell_name $top $build/$view_name.lib

# input transition limit
# write_timing_model gives the input pins no max_transition, so the top's repair and sign-off read no slew limit at a
# partition's pins: on the routed top of record saloum_top_8 the lag bus reached the partitions' pins with up to 622.8 ps
# at SS and the test_mode broadcast with 666.9 ps, unseen, against the 320 ps that the cell libraries give every pin
# (default_max_transition) and the partition's own timing, which assumes a BUFx4 at each input. Each input pin of the
# view takes the cell libraries' limit, from the first library read, in its time unit, which must be the view's
set limit {}
set unit {}
set channel [open [lindex [liberty_files [string toupper $corner] $flavours] 0]]
set text [read $channel]
close $channel
regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $text -> limit
regexp {time_unit\s*:\s*"([^"]+)"} $text -> unit
set channel [open $build/$view_name.lib]
set text [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"([^"]+)"} $text -> view_unit] || $limit eq "" || $view_unit ne $unit} {
  error "no input transition limit for $view_name: limit '$limit' in '$unit', the view in '[expr {[info exists view_unit] ? $view_unit : {}}]'"
}
# bus groups state their direction too, so a bus and each of its bits take the limit
set stated [regexp -all {direction\s*:\s*input} $text]
set inputs [regsub -all -line {^(\s*)direction : input;$} $text "\\0\n\\1max_transition : $limit;" text]
if {$inputs != $stated || $inputs < [llength [all_inputs]]} {
  error "$view_name: $inputs of $stated input directions took the transition limit, for [llength [all_inputs]] inputs"
}
set channel [open $build/$view_name.lib w]
puts -nonewline $channel $text
close $channel
puts "input transition limit: $limit ($unit) on $inputs input pins and buses of $view_name"
if {$mode eq "func" && $corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/$top.lef
  file copy -force constraints/${top}_func.sdc $build/${top}_func.sdc
  file copy -force constraints/${top}_shift.sdc $build/${top}_shift.sdc
}

# min view
# write_timing_model gives each clocked output the latest arrival of its paths at the corner, and the top reads that
# arc for hold too: at FF the partition's dump_data outputs then came 12 ps later than the partition's own early
# paths, and flat timing missed hold on them where the top's repair saw slack. The min view takes each arc from the
# earliest path instead: the difference between the earliest and the latest arrival at the port, from the clock's
# rising edge and without derates as the model is written, is added to the arc's delays by scripts/min_view.py, and
# the top reads the result with read_liberty -min
unset_timing_derate
set csv $build/${view_name}_min.csv
set channel [open $csv w]
puts $channel "port,clock_pin,transition,min,max"
set rows 0
foreach port [all_outputs] {
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
      error "clock [get_name $clock] has [llength $sources] sources; the model's arcs take one clock port"
    }
    foreach transition {rise fall} {
      set arrivals {}
      foreach delay {min max} {
        set ends [find_timing_paths -rise_from $clock -${transition}_to $port -path_delay $delay -unconstrained]
        if {[llength $ends]} {
          set point [lindex [get_property [lindex $ends 0] points] end]
          lappend arrivals [get_property $point arrival]
        }
      }
      if {[llength $arrivals] == 2} {
        puts $channel [join [list [get_name $port] [get_name [lindex $sources 0]] $transition {*}$arrivals] ,]
        incr rows
      }
    }
  }
}
close $channel
puts "min view: $rows clocked output arcs timed early and late"
exec python3 scripts/min_view.py $build/$view_name.lib $csv $build/${view_name}_min.lib >@ stdout 2>@ stderr
