# scheduled clock offsets, built on the named sinks after the balanced tree
# sourced by flow/cts.tcl with the tree built, the constraints read and clocks propagated
#
# The schedule file (constraints/LEVEL_skew_schedule.csv, written by scripts/skew_schedule.py) gives each group of
# registers or SRAMs an offset against the mean arrival of the unscheduled registers of its clock. For each group
# the clock pins leave their leaf and hang on a branch buffer of their own, fed from the ancestor net of the tree
# whose arrival plus one buffer lies at or below the target; further buffers in series then bring the group's mean
# arrival to within offset_step_ps of the target. The tree is walked through buffers only, never above a clock gate
# or a clock mux, so a branch carries the same gated clock as the leaf it left.
#
# An SRAM clock pin is a heavy load and its share may have to start far up the tree, where a long wire on a shared
# net slowed every share below it by up to 70 ps. A macro's share therefore starts with small buffers beside its tap,
# which drive the wire, and ends on a strong buffer beside the SRAM; it climbs one net at a time until it is early
# enough, then takes series buffers at the tap until it is within the step, and stays at the last count that is not
# late once a buffer overshoots.

set offset_step_ps 6.0
set offset_branch_cell BUFx4_ASAP7_75t_R
set offset_series_cell BUFx2_ASAP7_75t_SL
set offset_max_series 12
set offset_macro_series_cell BUFx2_ASAP7_75t_SL
set offset_macro_driver_cell BUFx8_ASAP7_75t_R
set offset_macro_branch_cell BUFx16f_ASAP7_75t_L
set offset_macro_estimate_ps 60.0
# the routed arrival must lie within 25 ps of the offset, so the tree stage leaves room for routing
set offset_limit_ps 15.0

proc offset_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      return $iterm
    }
  }
  return NULL
}

proc offset_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc offset_arrival {iterm} {
  set value [get_property [get_pins [offset_pin_name $iterm]] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at [offset_pin_name $iterm]"
  }
  return $value
}

proc offset_mean {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [offset_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# arrival at the loads of a net, taken at its driver's output pin
proc offset_net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set value [get_property [get_pins [offset_pin_name $driver]] arrival_max_rise]
  if {![string is double -strict $value]} {
    return ""
  }
  return $value
}

# the nets above a leaf, through buffers only, nearest first
proc offset_ancestors {net} {
  set found {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} break
    lappend found $net
  }
  return $found
}

proc offset_centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {int($sx / [llength $iterms])}] [expr {int($sy / [llength $iterms])}]]
}

proc offset_buffer {name master input_net output_name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc offset_macro_chain {share} {
  global offset_macro_branch_cell offset_macro_series_cell offset_macro_driver_cell
  set db [ord::get_db]
  foreach inst [dict get $share chain] {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
  set tap [lindex [dict get $share candidates] [dict get $share level]]
  lassign [[$tap getFirstOutput] getAvgXY] -> tap_x tap_y
  set name [dict get $share name]
  set net $tap
  set chain {}
  for {set index 1} {$index <= [dict get $share series]} {incr index} {
    set net [offset_buffer ${name}_series$index [$db findMaster $offset_macro_series_cell] $net ${name}_clk$index $tap_x $tap_y]
    lappend chain [[$net getFirstOutput] getInst]
  }
  set net [offset_buffer ${name}_driver [$db findMaster $offset_macro_driver_cell] $net ${name}_wire $tap_x $tap_y]
  lappend chain [[$net getFirstOutput] getInst]
  set net [offset_buffer ${name}_branch [$db findMaster $offset_macro_branch_cell] $net ${name}_clk [dict get $share x] [dict get $share y]]
  lappend chain [[$net getFirstOutput] getInst]
  foreach iterm [dict get $share members] {
    $iterm disconnect
    $iterm connect $net
  }
  dict set share chain $chain
  dict set share net $net
  dict set share branch [lindex $chain end]
  return $share
}

proc build_offsets {schedule_file report_file} {
  global offset_step_ps offset_branch_cell offset_series_cell offset_max_series offset_macro_estimate_ps offset_limit_ps
  set block [ord::get_db_block]
  set db [ord::get_db]
  set branch_master [$db findMaster $offset_branch_cell]
  set series_master [$db findMaster $offset_series_cell]

  set channel [open $schedule_file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  if {![string match "group,clock,instances,offset_ps,low_ps,high_ps,reason*" [lindex $lines 0]]} {
    error "$schedule_file: header is not group,clock,instances,offset_ps,low_ps,high_ps,reason"
  }
  set rows {}
  set scheduled [dict create]
  foreach line [lrange $lines 1 end] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line ,] group clock patterns target
    if {![string is double -strict $target]} {
      error "$schedule_file: group $group has no offset_ps"
    }
    # a group at 0 stays on the balanced tree
    if {$target == 0.0} continue
    set iterms {}
    foreach pattern $patterns {
      set matched [get_cells -quiet $pattern]
      if {![llength $matched]} {
        error "group $group: $pattern matches no instance"
      }
      foreach cell $matched {
        set inst [sta::sta_to_db_inst $cell]
        set pin [offset_clock_pin $inst]
        if {$pin eq "NULL"} continue
        lappend iterms $pin
        dict set scheduled [get_full_name $cell] 1
      }
    }
    if {![llength $iterms]} {
      error "group $group holds no clocked instance"
    }
    lappend rows [list $group $clock $target $iterms]
  }

  # one share for each leaf of each group, each with its own branch buffer
  set shares {}
  set references [dict create]
  foreach row $rows {
    lassign $row group clock target iterms
    if {![dict exists $references $clock]} {
      # reference: the unscheduled registers of the clock
      set reference {}
      foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[dict exists $scheduled [get_full_name $cell]]} continue
        set pin_iterm [sta::sta_to_db_pin $pin]
        if {$pin_iterm ne "NULL" && [$pin_iterm getNet] ne "NULL"} {
          lappend reference $pin_iterm
        }
      }
      if {![llength $reference]} {
        error "group $group: no unscheduled register of $clock"
      }
      dict set references $clock $reference
    }
    set by_leaf [dict create]
    foreach iterm $iterms {
      dict lappend by_leaf [[$iterm getNet] getName] $iterm
    }
    set index 0
    dict for {leaf members} $by_leaf {
      set leaf_net [$block findNet $leaf]
      set candidates [concat [list $leaf_net] [offset_ancestors $leaf_net]]
      lassign [offset_centroid $members] x y
      set name offset_${group}_$index
      set macro 1
      foreach iterm $members {
        if {![[[$iterm getInst] getMaster] isBlock]} {
          set macro 0
        }
      }
      if {$macro} {
        # a macro's tap starts on the first net, from the leaf up, that leaves room for its chain
        set goal [expr {[offset_mean [dict get $references $clock]] + $target}]
        set level 0
        foreach candidate $candidates {
          set arrival [offset_net_arrival $candidate]
          if {$arrival eq "" || $arrival + $offset_macro_estimate_ps <= $goal} break
          incr level
        }
        set level [expr {min($level, [llength $candidates] - 1)}]
        set share [dict create group $group clock $clock target $target members $members name $name \
          leaf $leaf_net candidates $candidates level $level series 0 done 0 x $x y $y macro 1 chain {}]
        lappend shares [offset_macro_chain $share]
        incr index
        continue
      }
      set net [offset_buffer ${name}_branch $branch_master $leaf_net ${name}_clk $x $y]
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      lappend shares [dict create group $group clock $clock target $target members $members name $name \
        branch [[$net getFirstOutput] getInst] net $net leaf $leaf_net candidates $candidates level 0 series 0 \
        done 0 x $x y $y macro 0]
      incr index
    }
  }

  # passes: every share is measured again in each pass, since a branch on an ancestor net loads it and moves the
  # shares below it. A share that arrives late moves its branch one net up the tree while it has no series buffer,
  # and gives back its last series buffer otherwise; one that arrives early takes one more buffer in series, unless
  # it has given one back at its present branch level, so that no share swings between two counts. The parasitics
  # are estimated once a pass, and the passes end when no share changes.
  for {set pass 0} {$pass < 4 * $offset_max_series} {incr pass} {
    estimate_parasitics -placement
    set means [dict create]
    dict for {clock reference} $references {
      dict set means $clock [offset_mean $reference]
    }
    set open 0
    set updated {}
    foreach share $shares {
      set target [dict get $share target]
      set built [expr {[offset_mean [dict get $share members]] - [dict get $means [dict get $share clock]]}]
      set name [dict get $share name]
      if {[dict get $share macro]} {
        set series [dict get $share series]
        set level [dict get $share level]
        if {[dict get $share done] || abs($built - $target) <= $offset_step_ps} {
          dict set share done 1
          lappend updated $share
          continue
        }
        if {$built > $target && $series > 0} {
          incr series -1
          dict set share done 1
        } elseif {$built > $target} {
          incr level
          if {$level >= [llength [dict get $share candidates]] || [offset_net_arrival [lindex [dict get $share candidates] $level]] eq ""} {
            error "group [dict get $share group]: no tree net above [[dict get $share leaf] getName] is early enough for [format %+.1f $target] ps"
          }
        } elseif {$series < $offset_max_series} {
          incr series
        } else {
          dict set share done 1
          lappend updated $share
          continue
        }
        dict set share level $level
        dict set share series $series
        set share [offset_macro_chain $share]
        incr open
        lappend updated $share
        continue
      }
      if {$built > $target + $offset_step_ps && [dict get $share series] == 0} {
        set level [expr {[dict get $share level] + 1}]
        set candidates [dict get $share candidates]
        if {$level >= [llength $candidates] || [offset_net_arrival [lindex $candidates $level]] eq ""} {
          error "group [dict get $share group]: no tree net above [[dict get $share leaf] getName] is early enough for [format %+.1f $target] ps"
        }
        set input [[dict get $share branch] findITerm A]
        $input disconnect
        $input connect [lindex $candidates $level]
        # a leaf buffer left without loads goes
        set leaf_net [dict get $share leaf]
        if {$level == 1 && [llength [$leaf_net getITerms]] == 1} {
          odb::dbInst_destroy [[$leaf_net getFirstOutput] getInst]
          odb::dbNet_destroy $leaf_net
        }
        dict set share level $level
        dict set share done 0
        incr open
      } elseif {$built > $target + $offset_step_ps} {
        set series [dict get $share series]
        set last [[dict get $share net] getFirstOutput]
        set last_inst [$last getInst]
        set previous [[$last_inst findITerm A] getNet]
        foreach iterm [dict get $share members] {
          $iterm disconnect
          $iterm connect $previous
        }
        set dead [dict get $share net]
        odb::dbInst_destroy $last_inst
        odb::dbNet_destroy $dead
        dict set share net $previous
        dict set share series [expr {$series - 1}]
        dict set share done 1
        incr open
      } elseif {$built < $target - $offset_step_ps && ![dict get $share done] && [dict get $share series] < $offset_max_series} {
        set series [expr {[dict get $share series] + 1}]
        set next [offset_buffer ${name}_series$series $series_master [dict get $share net] ${name}_clk$series \
          [dict get $share x] [dict get $share y]]
        foreach iterm [dict get $share members] {
          $iterm disconnect
          $iterm connect $next
        }
        dict set share net $next
        dict set share series $series
        incr open
      }
      lappend updated $share
    }
    set shares $updated
    puts "offset pass [expr {$pass + 1}]: $open shares changed"
    if {!$open} break
  }
  estimate_parasitics -placement

  set out [open $report_file w]
  puts $out "group,clock,sinks,target_ps,built_ps,branch_levels,series"
  set failed {}
  foreach row $rows {
    lassign $row group clock target iterms
    set mean [offset_mean [dict get $references $clock]]
    set built [expr {[offset_mean $iterms] - $mean}]
    set levels {}
    set series {}
    foreach share $shares {
      if {[dict get $share group] ne $group} continue
      lappend levels [dict get $share level]
      lappend series [dict get $share series]
    }
    puts $out [format "%s,%s,%d,%.1f,%.1f,%s,%s" $group $clock [llength $iterms] $target $built $levels $series]
    puts [format "offset %s: %d sinks, target %+.1f ps, built %+.1f ps (branches %s levels up, %s in series)" \
      $group [llength $iterms] $target $built $levels $series]
    if {abs($built - $target) > $offset_limit_ps} {
      lappend failed $group
    }
  }
  close $out
  # the routed arrivals are judged by scripts/check_scheduled_arrivals.tcl against the 25 ps of the specification
  if {[llength $failed]} {
    puts "WARNING offsets of [join $failed {, }] lie more than $offset_limit_ps ps from their targets, see $report_file"
  }
}
