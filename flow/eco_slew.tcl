source flow/common.tcl
source flow/$::env(LEVEL).tcl

# slew after the ECO
# an ECO round whose incremental route meets DRT-1231 is routed again in full, which moves wires that the round's
# repeater pass had judged: after the top's shift round of commit 984db43, routed in full, one pin was over the 320 ps
# limit at SS (output7754/A, 322.6 ps, behind an INVx1 over 88 um of wire) where the pass had left none over 256 ps.
# Another repair round would be routed in full again. A threshold-voltage swap keeps the cell's footprint and pins, so
# the wires stay as routed: the driver of each net with a pin over the target at SS, slew_margin percent under the
# cell libraries' limit, takes the next faster threshold voltage of its cell (RVT to LVT, LVT to SLVT) while a pin of
# its net stays over the target. A swap after which the paths through the driver's output miss hold, in func here or
# in shift in the next session, is undone. Clock nets are left alone, since a swap there moves the clock's
# arrival. Only a level that sets repair_slew_margin runs the stage; another passes the ECO's database on unchanged.
# The parasitics are the ECO's extraction of its database, which a swap leaves valid.

set out $build/eco_slew.odb
set role [expr {[info exists ::env(SLEW_ROLE)] ? $::env(SLEW_ROLE) : "main"}]
set script [info script]
set report $build/eco_slew_report.txt
set swap_list $build/eco_slew_swaps.txt
set spef $build/eco_after.spef
set slew_margin 5.0
# the next faster threshold voltage of each; SLVT has none
set faster {R L L SL}

if {$role eq "main" && ![info exists repair_slew_margin]} {
  file copy -force $build/eco.odb $out
  exit
}

proc session {role args} {
  global script
  exec env SLEW_ROLE=$role {*}$args openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
}

proc append_report {text} {
  global report
  set channel [open $report a]
  puts $channel $text
  close $channel
}

# the partition views of a mode with each corner's min view, as in flow/eco.tcl
proc read_mode_timing {mode database} {
  global partition_lib corners spef top
  set min_views [dict create]
  if {[info exists partition_lib]} {
    set views [dict create]
    dict for {corner file} $partition_lib {
      if {![regexp {^(.*)_([a-z]+)\.lib$} $file -> stem suffix]} {
        error "partition view $file is not named LEVEL_CORNER.lib"
      }
      set name [expr {$mode eq "func" ? "${stem}_$suffix" : "${stem}_${mode}_$suffix"}]
      dict set views $corner $name.lib
      dict set min_views $corner ${name}_min.lib
    }
    set partition_lib $views
  }
  read_design_db $database
  foreach corner [dict keys $corners] {
    if {[dict exists $min_views $corner]} {
      read_liberty -corner $corner -min [dict get $min_views $corner]
    }
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints constraints/${top}_$mode.sdc
  set_propagated_clock [all_clocks]
}

# the cell libraries' transition limit (default_max_transition) at SS, in ps
proc slew_limit {} {
  global flavours
  set channel [open [lindex [liberty_files SS $flavours] 0]]
  set text [read $channel]
  close $channel
  if {![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $text -> limit] ||
      ![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "no default_max_transition in ps in the SS cell library"
  }
  return $limit
}

# pin shapes and obstructions of a cell, which a threshold-voltage swap must keep
proc layout {name} {
  set master [[ord::get_db] findMaster $name]
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend shapes [list {} [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# worst hold slack of the paths through a pin over the corners loaded (SS and FF), or 1e9 where none is timed; the
# pin's own slack, since find_timing_paths -through searches the design again for each pin (over 30 minutes for the
# first pin at the top in shift)
proc hold_through {pin} {
  set slack [get_property $pin slack_min]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

proc pins_over {limit} {
  set count 0
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    if {$slew > $limit} {
      incr count
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $count $worst $worst_pin]
}

# swaps, timed in func at SS for slew and at FF for hold
if {$role eq "swap"} {
  set corners {ss SS ff FF}
  read_mode_timing func $build/eco.odb
  set limit [slew_limit]
  set target [expr {$limit * (1.0 - $slew_margin / 100.0)}]
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $target} continue
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }
  set swapped {}
  set clock 0
  set left 0
  dict for {net_name net} $nets {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} {
      incr clock
      continue
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      incr left
      continue
    }
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set original [[$inst getMaster] getName]
    while {[net_slew $net] > $target} {
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour] || ![dict exists $faster $flavour]} break
      set next_name $stem[dict get $faster $flavour]
      set next [[ord::get_db] findMaster $next_name]
      if {$next eq "NULL" || [layout $next_name] ne [layout $name]} break
      set hold_before [hold_through $driver]
      $inst swapMaster $next
      set hold_after [hold_through $driver]
      if {$hold_after < 0 && $hold_after < $hold_before} {
        $inst swapMaster [[ord::get_db] findMaster $name]
        puts [format "%s stays %s: hold through it %.1f ps at FF as %s" [$inst getName] $name $hold_after $next_name]
        break
      }
    }
    set now [[$inst getMaster] getName]
    if {$now ne $original} {
      lappend swapped [list [$inst getName] $original $now]
      puts [format "%s %s to %s, net %s at %.1f ps" [$inst getName] $original $now $net_name [net_slew $net]]
    }
    if {[net_slew $net] > $target} {
      incr left
    }
  }
  set channel [open $swap_list w]
  foreach swap $swapped {
    puts $channel $swap
  }
  close $channel
  lassign [pins_over $limit] count worst worst_pin
  append_report [format "func: %d nets over %.1f ps at SS, %d drivers swapped, %d nets still over it, %d clock nets left; after: %d pins over %.1f ps, worst %.1f ps at %s" \
    [dict size $nets] $target [llength $swapped] $left $clock $count $limit $worst $worst_pin]
  write_db $build/eco_slew_func.odb
  exit
}

# shift hold through each swapped driver, undone a flavour at a time while it misses
if {$role eq "guard"} {
  set corners {ss SS ff FF}
  read_mode_timing shift $build/eco_slew_func.odb
  set block [ord::get_db_block]
  set channel [open $swap_list]
  set swaps [split [string trim [read $channel]] "\n"]
  close $channel
  set originals [dict create]
  foreach swap $swaps {
    if {$swap eq ""} continue
    lassign $swap name original now
    dict set originals $name $original
  }
  set undone 0
  set slower [dict create SL L L R]
  foreach driver [get_pins -hierarchical * -filter "direction == output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {![dict exists $originals [$inst getName]]} continue
    set original [dict get $originals [$inst getName]]
    while {[hold_through $driver] < 0 && [[$inst getMaster] getName] ne $original} {
      regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem flavour
      $inst swapMaster [[ord::get_db] findMaster $stem[dict get $slower $flavour]]
      incr undone
    }
  }
  append_report [format "shift: %d of %d swaps taken a step back for hold at FF" $undone [dict size $originals]]
  write_db $out
  exit
}

# timing after, one mode a session
if {$role eq "check"} {
  set mode $::env(SLEW_MODE)
  set corners {ss SS ff FF}
  read_mode_timing $mode $out
  foreach corner {ss ff} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} continue
      append_report [format "after %-5s %-2s %-5s %8.1f ps  %s" $mode $corner $check [get_property [lindex $paths 0] slack] \
        [get_full_name [get_property [lindex $paths 0] endpoint]]]
    }
  }
  lassign [pins_over [slew_limit]] count worst worst_pin
  append_report [format "after %-5s slew: %d pins over %.1f ps at SS, worst %.1f ps at %s" $mode $count [slew_limit] $worst $worst_pin]
  exit
}

file delete $report $swap_list $out
session swap
session guard
foreach mode {func shift} {
  session check SLEW_MODE=$mode
}
set channel [open $report]
puts [read $channel]
close $channel
