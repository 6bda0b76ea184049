source flow/common.tcl
source flow/$::env(LEVEL).tcl

# threads
# make gives the count of the repair sessions, and the routing session takes the level's route_threads
set threads $::env(THREADS)
set_thread_count $threads

set script [info script]
# parts: make runs the stage as three parts, each a stage of its own, so that a routed round survives a stop: shift
# (the timing before and the shift round), func (the func round) and final (the hold rounds and the timing after). A
# run without ECO_PART runs all three. Each part keeps its own report, and the final part joins them in eco_report.txt
set part [expr {[info exists ::env(ECO_PART)] ? $::env(ECO_PART) : "all"}]
if {$part ni {all shift func final}} {
  error "ECO_PART is $part, not shift, func or final"
}
set report [expr {$part eq "all" ? "$build/eco_report.txt" : "$build/eco_${part}_report.txt"}]
set fill_list $build/eco_fill.txt
set role [expr {[info exists ::env(ECO_ROLE)] ? $::env(ECO_ROLE) : "main"}]

# partition views
# the partition's views are written a mode and a corner a session (flow/views.tcl). A session that times shift reads
# the shift views, whose arcs start at the partition's scan_clk pin: the func views carry func arcs only, so that the
# top's repair saw no path from a partition into its own registers in shift (on the shift views the routed top of
# commit 65542f6 missed shift hold on 442 of them by up to 53.8 ps at FF). Every timing session also reads each
# corner's min view for the early paths, since write_timing_model gives each arc the latest arrival: flat timing missed
# hold by 7.3 ps in func on partition outputs that the func view showed with 6.4 ps of slack, and the min view -3.3 ps
proc use_partition_views {mode} {
  global partition_lib partition_min_lib
  if {![info exists partition_lib]} return
  set views [dict create]
  set min_views [dict create]
  dict for {corner file} $partition_lib {
    if {![regexp {^(.*)_([a-z]+)\.lib$} $file -> stem suffix]} {
      error "partition view $file is not named LEVEL_CORNER.lib"
    }
    set name [expr {$mode eq "func" ? "${stem}_$suffix" : "${stem}_${mode}_$suffix"}]
    dict set views $corner $name.lib
    dict set min_views $corner ${name}_min.lib
  }
  set partition_lib $views
  set partition_min_lib $min_views
}

proc read_partition_min_views {} {
  global partition_min_lib corners
  if {![info exists partition_min_lib]} return
  foreach corner [dict keys $corners] {
    read_liberty -corner $corner -min [dict get $partition_min_lib $corner]
  }
}

# sessions
# one mode a session: set_mode does not switch back once a second mode exists, and read_spef on a second mode's scene
# crashed the delay calculator. Extraction rewrites the routed wires in memory and broke detailed routing in the same
# session, so the routing session never extracts.
proc session {role args} {
  global script
  exec env ECO_ROLE=$role {*}$args openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
}

# a routing round: its session, and a session of its own that routes the round in full where the first met DRT-1231
proc route_round {args} {
  foreach setting $args {
    lassign [split $setting =] name value
    set options($name) $value
  }
  file delete $options(ECO_OUT).status $options(ECO_OUT).unrouted.odb
  session route {*}$args
  if {[file exists $options(ECO_OUT).unrouted.odb]} {
    file delete $options(ECO_DRC)
    session route_full {*}$args
  }
  # up to two passes over the nets of the markers left, while they fall
  for {set pass 0} {$pass <= 2} {incr pass} {
    if {![file exists $options(ECO_OUT).status]} {
      error "the $options(ECO_LABEL) routing round wrote no status"
    }
    set channel [open $options(ECO_OUT).status]
    lassign [string trim [read $channel]] markers unrouted
    close $channel
    if {$markers == 0 || $pass == 2 || ($pass > 0 && $markers >= $last)} break
    set last $markers
    # a pass that fails, DRT-1231 among other causes, leaves the round as it was before the pass
    foreach file [list $options(ECO_OUT) $options(ECO_OUT).status $options(ECO_DRC)] {
      file copy -force $file $file.before_clean
    }
    file delete $options(ECO_OUT).status
    if {[catch {session route_clean {*}$args} message]} {
      foreach file [list $options(ECO_OUT) $options(ECO_OUT).status $options(ECO_DRC)] {
        file rename -force $file.before_clean $file
      }
      append_report "$options(ECO_LABEL) marker pass failed ([lindex [split $message \n] 0]), the round keeps its routing"
      break
    }
  }
}

proc append_report {text} {
  global report
  set channel [open $report a]
  puts $channel $text
  close $channel
}

# the router's command, with the level's iteration limit
proc route_command {} {
  global route_end_iteration
  set route [list detailed_route -output_drc $::env(ECO_DRC) -save_guide_updates -verbose 1]
  if {[info exists route_end_iteration]} {
    lappend route -droute_end_iter $route_end_iteration
  }
  return $route
}

# markers and unrouted nets of a routed round, in the report and beside the database
proc finish_route {note} {
  set block [ord::get_db_block]
  set markers 0
  if {[file exists $::env(ECO_DRC)]} {
    set channel [open $::env(ECO_DRC)]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr markers
      }
    }
    close $channel
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    set cells 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isCore]} {
        incr cells
      }
    }
    if {$cells && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  append_report "$::env(ECO_LABEL) detailed route: $markers markers, $unrouted unrouted nets$note"
  set channel [open $::env(ECO_OUT).status w]
  puts $channel "$markers $unrouted"
  close $channel
  write_db $::env(ECO_OUT)
}

proc read_timing {mode spef} {
  global top corners
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints constraints/${top}_$mode.sdc
  set_propagated_clock [all_clocks]
}

proc report_worst {label mode} {
  global corners
  foreach corner [dict keys $corners] {
    foreach {check delay} {setup max hold min} {
      # a path end is freed by the next search, so its figures are read at once
      set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} continue
      set slack [get_property [lindex $paths 0] slack]
      set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
      set failing 0
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0] {
        if {[get_property $path slack] < 0} {
          incr failing
        }
      }
      append_report [format "%-6s %-5s %-2s %-5s %8.1f ps %5d failing  %s" $label $mode $corner $check \
        $slack $failing $endpoint]
    }
  }
}

# a threshold-voltage swap keeps the footprint and pins, so its wires stay
proc layout {name} {
  global layouts
  if {![info exists layouts($name)]} {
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
    set layouts($name) [list [$master getWidth] [$master getHeight] [lsort $shapes]]
  }
  return $layouts($name)
}

# cells and the terminals of every signal net
proc snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [list {} [$bterm getName]]
    }
    dict set nets [$net getName] [lsort $terms]
  }
  return [list $cells $nets]
}

proc kept {cells inst} {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    return 0
  }
  lassign [dict get $cells $name] master x y
  return [expr {[list $x $y] eq [$inst getLocation] && [layout $master] eq [layout [[$inst getMaster] getName]]}]
}

proc count_edits {before} {
  lassign $before cells
  set inserted 0
  set resized 0
  set swapped 0
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      incr inserted
      continue
    }
    incr found
    set master [lindex [dict get $cells $name] 0]
    if {$master eq [[$inst getMaster] getName]} continue
    incr resized
    if {[layout $master] eq [layout [[$inst getMaster] getName]]} {
      incr swapped
    }
  }
  return [format "%d cells added, %d resized (%d by threshold voltage alone), %d removed" \
    $inserted $resized $swapped [expr {[dict size $cells] - $found}]]
}

# hold endpoints that repair left
# repair_timing -hold gives up on a few endpoints, so each gets one buffer ahead of its pin where setup can spare 50 ps,
# about twice what the buffer costs at ss. insert_buffer crashed with the routed parasitics source, so it runs on
# placement estimates
proc mend_hold {} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    if {[get_property $path slack] < 0} {
      lappend ends [get_property $path endpoint]
    }
  }
  est::set_parasitics_src placement
  foreach pin $ends {
    set setup [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$setup ne "" && [get_property $setup slack] < 50} continue
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R -buffer_name hold_eco -net_name hold_eco
  }
  est::set_parasitics_src detailed_routing
}

# partition edges
# flat timing through both final netlists reads hold a few ps worse at a partition's pins than the ECO does through the
# partitions' views: on the top of record saloum_top_8, -0.8 ps against +2.5 ps at FF on partition outputs into top
# registers (u_lane2 dump_data into g_slice[2].u_cov_bank, func) and -0.6 against +0.6 ps into a partition's input
# (own_data into u_lane1 own_edge, shift). A hold path that starts or ends at a partition's pin keeps
# partition_edge_hold ps beyond the hold margin, by one buffer ahead of its end where setup can spare 50 ps, as in
# mend_hold
set partition_edge_hold 5.0
proc mend_edge_hold {margin} {
  global partition
  set ends {}
  set short 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    if {[get_property $path slack] >= $margin} continue
    set edge 0
    foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
      # a port has no cell
      if {![catch {get_cells -of_objects $point} cell] && [llength $cell] &&
          [get_property $cell ref_name] eq $partition} {
        set edge 1
      }
    }
    if {!$edge} continue
    incr short
    lappend ends [get_property $path endpoint]
  }
  est::set_parasitics_src placement
  set mended 0
  foreach pin $ends {
    set setup [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$setup ne "" && [get_property $setup slack] < 50} continue
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R -buffer_name hold_edge -net_name hold_edge
    incr mended
  }
  est::set_parasitics_src detailed_routing
  append_report [format "partition edges: %d hold paths under %.1f ps, %d given a buffer" $short $margin $mended]
}

# macro clock pins
# the last buffer of an SRAM's offset chain is created at the macro's centre and legalized beside the macro, which
# left up to 39 um of wire to the clock pin on the far edge: 74.2 ps of clock slew at SS and 68.0 ps at TT on the
# routed top, against 60 at TT in sign-off. The buffer moves next to the pin, so that the long wire is driven into
# the buffer's input and not into the SRAM. The logic beside the pins is dense, and legalization with every other
# cell locked put the buffers back where they were, so the buffer takes the free span of a row nearest to the pin
# side of the macro, within macro_pin_window um. Returns 1 if it moved
set macro_pin_window 12.0
proc move_to_macro_pin {driver load} {
  global macro_pin_window
  set macro [$load getInst]
  if {![[$macro getMaster] isBlock]} {
    return 0
  }
  set block [ord::get_db_block]
  lassign [$load getAvgXY] -> x y
  set box [$macro getBBox]
  set master [$driver getMaster]
  set width [$master getWidth]
  # the target: the buffer's output beside the pin, outside the macro edge nearest to it
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $width}] $y] \
    [list [expr {[$box xMax] - $x}] [$box xMax] $y] \
    [list [expr {$y - [$box yMin]}] [expr {$x - $width / 2}] [$box yMin]] \
    [list [expr {[$box yMax] - $y}] [expr {$x - $width / 2}] [$box yMax]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] -> target_x target_y
  set window [expr {round($macro_pin_window * [$block getDbUnitsPerMicron])}]
  set x_low [expr {$target_x - $window}]
  set x_high [expr {$target_x + $width + $window}]
  set y_low [expr {$target_y - $window}]
  set y_high [expr {$target_y + $window}]
  # occupied spans in the window, by row bottom
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {$inst eq $driver || [[$inst getMaster] isFiller]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] <= $x_low || [$cell xMin] >= $x_high || [$cell yMax] <= $y_low || [$cell yMin] >= $y_high} continue
    dict lappend taken [$cell yMin] [list [$cell xMin] [$cell xMax]]
  }
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {$row_y < $y_low || $row_y > $y_high} continue
    if {[$row_box xMax] <= $x_low || [$row_box xMin] >= $x_high} continue
    set site [$row getSpacing]
    set origin [$row_box xMin]
    set spans [expr {[dict exists $taken $row_y] ? [lsort -integer -index 0 [dict get $taken $row_y]] : {}}]
    # free spans between the taken ones, clipped to the row and the window
    set start [expr {max($origin, $x_low)}]
    set start [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
    lappend spans [list [expr {min([$row_box xMax], $x_high)}] [expr {min([$row_box xMax], $x_high)}]]
    foreach span $spans {
      lassign $span span_low span_high
      set end [expr {min($span_low, [$row_box xMax], $x_high)}]
      if {$end - $start >= $width} {
        # the place in this free span nearest to the target, on the site grid
        set place [expr {min(max($target_x, $start), $end - $width)}]
        set place [expr {$origin + (($place - $origin) / $site) * $site}]
        if {$place < $start} {
          incr place $site
        }
        if {$place + $width <= $end} {
          set distance [expr {abs($place - $target_x) + abs($row_y + [$master getHeight] / 2 - $target_y)}]
          if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $place $row_y [$row getOrient]]
          }
        }
      }
      set next [expr {max($start, $span_high)}]
      set start [expr {$origin + (($next - $origin + $site - 1) / $site) * $site}]
    }
  }
  if {![llength $best]} {
    puts "no free span within $macro_pin_window um of [$macro getName]'s clock pin"
    return 0
  }
  lassign $best distance new_x new_y orient
  $driver setOrient $orient
  $driver setLocation $new_x $new_y
  $driver setPlacementStatus PLACED
  # the move leaves the long wire to the buffer before it, and the macro's clock arrives earlier: on the routed top of
  # record saloum_top_8 the three moved buffers' SRAMs arrived 24.6 to 25.6 ps before their offset, against a tolerance
  # of 25 ps, having been built within 9.1 ps. The RVT cell of the same footprint gave them back 8.0 to 8.3 ps there
  set slower_name [regsub {_75t_S?L$} [$master getName] _75t_R]
  set slower [[ord::get_db] findMaster $slower_name]
  if {$slower_name ne [$master getName] && $slower ne "NULL" && [layout $slower_name] eq [layout [$master getName]]} {
    $driver swapMaster $slower
    puts "[$driver getName] takes $slower_name"
  }
  puts [format "%s moved beside %s/%s, %.2f um from the target" [$driver getName] [$macro getName] \
    [[$load getMTerm] getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
  return 1
}

# slow clock leaves
# a leaf net with a register clock pin over the limit at SS on the extracted parasitics is shared between its driver and
# a copy of it at the centroid of its loads farther than the median from the driver. The copy takes the driver's
# input, so the registers keep their number of stages and about their arrival. A net whose only load is a macro's
# clock pin has its driver moved next to the pin instead
proc split_slow_leaves {limit} {
  set block [ord::get_db_block]
  set nets [dict create]
  set worst 0.0
  set beside 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit} continue
    set worst [expr {max($worst, $slew)}]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    dict set nets [$net getName] $net
  }
  set split 0
  dict for {name net} $nets {
    set output [$net getFirstOutput]
    set driver [$output getInst]
    lassign [$output getAvgXY] -> dx dy
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      lassign [$iterm getAvgXY] -> x y
      lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $iterm]
    }
    if {[llength $loads] == 1} {
      if {[move_to_macro_pin $driver [lindex $loads 0 3]]} {
        incr beside
      }
      continue
    }
    if {[llength $loads] < 2} continue
    set moved [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set sx 0
    set sy 0
    foreach load $moved {
      incr sx [lindex $load 1]
      incr sy [lindex $load 2]
    }
    set master [$driver getMaster]
    set copy_name "[$driver getName]_leaf_split"
    while {[$block findInst $copy_name] ne "NULL"} {
      append copy_name _
    }
    set copy [odb::dbInst_create $block $master $copy_name]
    $copy setLocation [expr {$sx / [llength $moved] - [$master getWidth] / 2}] \
      [expr {$sy / [llength $moved] - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    set copy_net [odb::dbNet_create $block "${copy_name}_clk"]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach load $moved {
      set iterm [lindex $load 3]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr split
  }
  append_report [format "clock leaves over %.1f ps at SS (worst %.1f ps): %d split, %d macro clock drivers moved beside their pin" \
    $limit $worst $split $beside]
}

# slow data nets
# the lag bus carries each bit from one buffer to four partitions over about 180 um, and the test_mode broadcast
# reaches all eight partitions' pins from one buffer: at SS on the routed top they read up to 379.2 ps at the buffers
# and 666.9 ps at the partitions' pins, against 320 ps, and repair_design on the routed parasitics stops with RSZ-0074.
# A data net with a pin over the level's slew margin at SS keeps its loads within repeater_reach um of its driver.
# The loads beyond that reach are parted into clusters, halving along the longer side until each cluster spans at most
# the reach, and each cluster gets a repeater: at its member nearest to the driver where that lies within the reach,
# else at the reach on the way to it. Each repeater's net is treated in turn, up to repeater_depth levels. Each repeater
# is a repeater_cell. Clock nets (sigType CLOCK, as the clock stages mark every tree
# net) are left to the leaf split
proc load_clusters {loads reach} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || $dx + $dy <= $reach} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_clusters [lrange $sorted 0 [expr {$half - 1}]] $reach] \
    [load_clusters [lrange $sorted $half end] $reach]]
}

proc repeat_net {net reach depth} {
  global repeater_cell
  set block [ord::get_db_block]
  set output [$net getFirstOutput]
  if {$output eq "NULL" || $depth == 0} {
    return 0
  }
  set driver [$output getInst]
  lassign [$output getAvgXY] -> dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [$iterm getAvgXY] -> x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance > $reach} {
      lappend far [list $distance $x $y $iterm]
    }
  }
  if {![llength $far]} {
    return 0
  }
  set master [[ord::get_db] findMaster $repeater_cell]
  set count 0
  foreach cluster [load_clusters $far $reach] {
    lassign [lindex [lsort -integer -index 0 $cluster] 0] distance nx ny
    if {$distance <= $reach} {
      set rx $nx
      set ry $ny
    } else {
      set share [expr {double($reach) / $distance}]
      set rx [expr {round($dx + ($nx - $dx) * $share)}]
      set ry [expr {round($dy + ($ny - $dy) * $share)}]
    }
    set name "[$driver getName]_repeat"
    while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
      append name _
    }
    set repeater [odb::dbInst_create $block $master $name]
    $repeater setLocation [expr {$rx - [$master getWidth] / 2}] [expr {$ry - [$master getHeight] / 2}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set repeated [odb::dbNet_create $block "${name}_net"]
    [$repeater findITerm Y] connect $repeated
    foreach load $cluster {
      set iterm [lindex $load 3]
      $iterm disconnect
      $iterm connect $repeated
    }
    incr count
    incr count [repeat_net $repeated $reach [expr {$depth - 1}]]
  }
  return $count
}

proc repeat_slow_nets {limit reach_um depth} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set slow [dict create]
  set worst 0.0
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit} continue
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} continue
    set net [$db_pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set worst [expr {max($worst, $slew)}]
    dict set slow [$net getName] $net
  }
  set clock 0
  set near 0
  set repeated 0
  set repeaters 0
  dict for {name net} $slow {
    if {[$net getSigType] eq "CLOCK"} {
      incr clock
      continue
    }
    set count [repeat_net $net $reach $depth]
    if {$count} {
      incr repeated
      incr repeaters $count
    } else {
      incr near
    }
  }
  append_report [format "data nets over %.1f ps at SS (worst %.1f ps): %d given %d repeaters, %d with every load within %.0f um of the driver left, %d clock nets left to the leaf split" \
    $limit $worst $repeated $repeaters $near $reach_um $clock]
}

# the repeaters of slow data nets (repeat_slow_nets), at the top only, where repair_slew_margin is set: on placement
# estimates of the routed top of record saloum_top_8, a reach of 100 um left the test_mode broadcast's first net at
# 338.6 ps with BUFx4f repeaters, and 80 um left no pin over 320 ps
set repeater_reach 80.0
set repeater_depth 4
set repeater_cell BUFx4f_ASAP7_75t_L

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

# unchanged cells are locked around legalization, so that only new and resized cells move
proc legalize {before} {
  lassign $before cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![kept $cells $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# wires of every net whose terminals changed or whose cells moved
proc destroy_touched_wires {before} {
  lassign $before cells nets
  lassign [snapshot] cells_now nets_now
  set block [ord::get_db_block]
  set touched {}
  dict for {name terms} $nets_now {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $terms} {
      dict set touched $name 1
    }
  }
  foreach inst [$block getInsts] {
    if {[kept $cells $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  set destroyed 0
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "[dict size $touched] touched nets, $destroyed of them still had wires"
  return [dict size $touched]
}

# names
# a net named like an instance is read from the parasitics as that instance, so its wires go uncounted: the partition's
# gated leaf nets, named as their buffers, had no parasitics in the ECO's timing and their clock slew went unseen. Each
# such net takes the suffix _net before the first extraction, as flow/finish.tcl does for the final views
if {$role eq "names"} {
  read_design_db $::env(ECO_DB)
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
  append_report "names: $renamed nets renamed apart from instances"
  write_db $::env(ECO_OUT)
  exit
}

# extraction
if {$role eq "extract"} {
  read_design_db $::env(ECO_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  exit
}

# timing, one mode and one corner a session as at sign-off
if {$role eq "check"} {
  set corner $::env(ECO_CORNER)
  set corners [dict create $corner [string toupper $corner]]
  use_partition_views $::env(ECO_MODE)
  read_design_db $::env(ECO_DB)
  read_partition_min_views
  read_timing $::env(ECO_MODE) $::env(ECO_SPEF)
  report_worst $::env(ECO_WHEN) $::env(ECO_MODE)
  if {$::env(ECO_WHEN) eq "after"} {
    report_checks -path_delay min_max -group_path_count 3 -digits 1 >> $build/eco_paths.txt
  }
  exit
}

# repair, one mode a session
# nets that repair touches are timed on their incremental global routes and the rest on the extracted parasitics.
# The changed cells are legalized and their nets lose their wires, to be routed in detail with the other round's
if {$role eq "repair"} {
  set mode $::env(ECO_MODE)
  # a hold round repairs hold alone, and leaves the clock nets, the ports and setup as the rounds before left them
  set hold_only [expr {[info exists ::env(ECO_HOLD_ONLY)] && $::env(ECO_HOLD_ONLY)}]
  set corners {ss SS ff FF}
  use_partition_views $mode
  read_design_db $::env(ECO_DB)
  read_partition_min_views
  read_timing $mode $::env(ECO_SPEF)
  set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
  set_global_routing_layer_adjustment M2-$max_layer $layer_adjustment
  set block [ord::get_db_block]

  # fill
  # the list of fill lets the routing session put the old fill back where it still fits
  if {$mode eq "shift" && !$hold_only} {
    set channel [open $fill_list w]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isFiller]} continue
      puts $channel [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    }
    close $channel
  }
  remove_fillers
  global_route -start_incremental
  set before [snapshot]

  # scan_clk port buffer
  # sign-off wants a buffer at every port that switches, and scan_clk switches in shift. A port that already drives a
  # single buffer is left alone
  if {$mode eq "shift" && !$hold_only} {
    set port_net [[$block findBTerm scan_clk] getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      insert_buffer -net [$port_net getName] -buffer_cell [lindex $clock_buffers 0] \
        -buffer_name scan_clk_buffer -net_name scan_clk_buffered
    } else {
      puts "scan_clk already drives [[[lindex $loads 0] getInst] getName]"
    }
  }

  # clock slew
  # the partition's gated leaf of 36 accumulator registers had 64.4 ps of clock slew at TT after routing against the
  # limit of 60 (67.6 ps at SS); the first round splits every leaf over 60 ps at SS
  if {$mode eq "shift" && !$hold_only} {
    split_slow_leaves 60.0
  }

  # data slew
  # the level's slew margin at SS, on the routed parasitics, with the repeaters in place before the repair of both modes
  if {$mode eq "shift" && !$hold_only && [info exists repair_slew_margin]} {
    repeat_slow_nets [expr {[slew_limit] * (1.0 - $repair_slew_margin / 100.0)}] $repeater_reach $repeater_depth
  }

  est::set_parasitics_src detailed_routing
  if {$mode eq "func" && !$hold_only} {
    # setup keeps 5 ps, since the nets that repair touches come out of detailed routing a little off this estimate.
    # Buffer removal is left out: it rebuilds the driver's net from its global route, and on the clean build's top it
    # stopped the session with RSZ-0074 at g_slice[5].u_cov_bank/_1165_/Y: the database's guides of that net cover its
    # driver and both loads, but the resizer found no segment of its route in memory (its debug print lists the three
    # pins and no segment) and so reached only the load in the driver's own cell. The same stop came with the level
    # routed globally again in the session and with placement estimates. Without buffer removal the round on that
    # database took setup from -8.1 to +5.0 ps by resizing 8 cells
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
  }
  repair_hold $hold_margin $hold_buffer_percent [list legalize $before]
  mend_hold
  if {[info exists partition]} {
    mend_edge_hold [expr {$hold_margin + $partition_edge_hold}]
  }
  legalize $before
  set touched [destroy_touched_wires $before]
  # overflow is left to detailed routing, whose markers decide the stage
  global_route -end_incremental -allow_congestion
  append_report "$mode [expr {$hold_only ? "hold " : ""}]repair: [count_edits $before], $touched nets to route"
  write_db $::env(ECO_OUT)
  exit
}

# routing, one round a session
# the old fill goes back, and the round's changed nets are routed in detail; the markers and unrouted nets are written
# beside the database for the main session
if {$role eq "route"} {
  read_design_db $::env(ECO_DB)
  set block [ord::get_db_block]

  # fill
  # the old fill goes back wherever no cell took its place, and the gaps left are filled with plain filler, which has no
  # metal, because new decap would obstruct M1 beside wires already drawn, and the router would move untouched nets around it
  set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  dict for {y spans} $taken {
    set spans [lsort -integer -index 0 $spans]
    dict set taken $y [list [lmap span $spans {lindex $span 0}] [lmap span $spans {lindex $span 1}]]
  }
  set restored 0
  set dropped 0
  set channel [open $fill_list]
  foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line name master_name x y orient status
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    set free 1
    if {[dict exists $taken [$box yMin]]} {
      lassign [dict get $taken [$box yMin]] starts ends
      set index [lsearch -bisect -integer $starts [expr {[$box xMax] - 1}]]
      if {$index >= 0 && [lindex $ends $index] > [$box xMin]} {
        set free 0
      }
    }
    if {$free} {
      $inst setPlacementStatus $status
      incr restored
    } else {
      odb::dbInst_destroy $inst
      incr dropped
    }
  }
  close $channel
  set plain_fill [lsearch -all -inline -glob $fill_cells FILLER*]
  filler_placement $plain_fill
  check_placement -verbose
  append_report "fill: $restored cells restored, $dropped displaced by the repair"

  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_supplies

  # route
  # a pin that loses its access point stops the router with DRT-1231, also on nets that the repair did not touch. At the
  # top, each rerun with those nets' wires taken off stopped at another pin, four times in one round, with 800 more
  # markers each time. The round is then routed again in full, with every signal wire off, in a session of its own:
  # routed in full in the session that had met DRT-1231, the top's shift round stuck at 288 markers from the fourth
  # iteration to the twentieth, where the same layout had routed from its global route to 0 markers in five
  set_thread_count $route_threads
  set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
  if {[catch {tee -variable route_log [route_command]} message]} {
    if {$message ne "DRT-1231" || ![regexp {Pin (\S+) does not have access point} $route_log -> pin]} {
      error $message
    }
    puts "DRT-1231 at $pin: the round is routed again in full in a new session"
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    write_db $::env(ECO_OUT).unrouted.odb
    exit
  }
  set_thread_count $threads
  finish_route ""
  exit
}

# routing in full, after DRT-1231 in the round's routing session
if {$role eq "route_full"} {
  read_design_db $::env(ECO_OUT).unrouted.odb
  set_thread_count $route_threads
  set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
  set_global_routing_layer_adjustment M2-$max_layer $layer_adjustment
  global_route -congestion_iterations 50 -critical_nets_percentage 0 -verbose
  {*}[route_command]
  set_thread_count $threads
  finish_route ", routed again in full after DRT-1231 in a new session"
  file delete $::env(ECO_OUT).unrouted.odb
  exit
}

# markers left by a round
# the nets named in the router's markers lose their wires and are routed again in a new session, whose pin access is
# computed afresh; the round's database, status and markers before the pass are kept beside them
if {$role eq "route_clean"} {
  read_design_db $::env(ECO_OUT)
  set block [ord::get_db_block]
  set channel [open $::env(ECO_DRC)]
  set text [read $channel]
  close $channel
  set names [dict create]
  foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names $name 1
  }
  set destroyed 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "$destroyed nets named in the markers lose their wires"
  set_thread_count $route_threads
  set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
  {*}[route_command]
  set_thread_count $threads
  finish_route ", after $destroyed nets named in the markers were routed again in a new session"
  exit
}

proc part_is {name} {
  return [expr {$::part eq "all" || $::part eq $name}]
}

# before
if {[part_is shift]} {
  file delete $report
  session names ECO_DB=$build/detail_route.odb ECO_OUT=$build/eco_input.odb
  session extract ECO_DB=$build/eco_input.odb ECO_SPEF=$build/eco_before.spef
  foreach mode {func shift} {
    foreach corner {ss ff} {
      session check ECO_WHEN=before ECO_MODE=$mode ECO_CORNER=$corner ECO_DB=$build/eco_input.odb \
        ECO_SPEF=$build/eco_before.spef
    }
  }

  # repair
  # shift goes first, because its hold buffers sit on scan paths that func times with ample slack, and func's setup
  # repair then sees them. Each round is routed in detail before the next is timed: the func round, timed on the shift
  # round's unrouted nets, stopped with RSZ-0074 when repair built a tree from their partial global routes
  session repair ECO_MODE=shift ECO_DB=$build/eco_input.odb ECO_SPEF=$build/eco_before.spef \
    ECO_OUT=$build/eco_shift.odb
  route_round ECO_LABEL=shift ECO_DB=$build/eco_shift.odb ECO_OUT=$build/eco_shift_routed.odb \
    ECO_DRC=$build/eco_shift_drc.rpt
}
if {[part_is func]} {
  if {$part ne "all"} {
    file delete $report
  }
  session extract ECO_DB=$build/eco_shift_routed.odb ECO_SPEF=$build/eco_shift.spef
  session repair ECO_MODE=func ECO_DB=$build/eco_shift_routed.odb ECO_SPEF=$build/eco_shift.spef \
    ECO_OUT=$build/eco_repair.odb
  file delete $build/eco_drc.rpt $build/eco_func_drc.rpt
  route_round ECO_LABEL=func ECO_DB=$build/eco_repair.odb ECO_OUT=$build/eco_func.odb ECO_DRC=$build/eco_func_drc.rpt
}
if {![part_is final]} {
  exit
}
if {$part ne "all"} {
  file delete $report
}
file delete $build/eco_paths.txt

# hold rounds
# a round routed in full after DRT-1231 moves every wire, and hold moved with them: on the top the shift round's worst
# hold at FF fell from its repair's estimate to -2.6 ps once routed, and the func round's full route took the chain
# head from scan_in[74] on to -3.4 ps, sign-off's figure. Each mode that misses hold on the routed, extracted result
# gets one more round that repairs hold alone, shift first, and the last round's result is the stage's
session extract ECO_DB=$build/eco_func.odb ECO_SPEF=$build/eco_func.spef
set database $build/eco_func.odb
set spef $build/eco_func.spef
set drc $build/eco_func_drc.rpt
foreach mode {shift func} {
  foreach corner {ss ff} {
    session check ECO_WHEN=routed ECO_MODE=$mode ECO_CORNER=$corner ECO_DB=$database ECO_SPEF=$spef
  }
  # the checks' report lines of hold in this mode: label, mode, corner, check, slack, ps, endpoints failing
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set failing 0
  set found 0
  foreach line $lines {
    if {[regexp {^routed\s+(\S+)\s+(\S+)\s+hold\s+(\S+) ps\s+(\d+) failing} $line -> line_mode corner slack count] &&
        $line_mode eq $mode} {
      incr failing $count
      incr found
    }
  }
  if {$found != 2} {
    error "the routed checks of $mode gave $found hold lines in $report, not 2"
  }
  if {!$failing} continue
  session repair ECO_MODE=$mode ECO_HOLD_ONLY=1 ECO_DB=$database ECO_SPEF=$spef ECO_OUT=$build/eco_hold_$mode.odb
  set database $build/eco_hold_${mode}_routed.odb
  set drc $build/eco_hold_${mode}_drc.rpt
  file delete $drc
  route_round ECO_LABEL=${mode}_hold ECO_DB=$build/eco_hold_$mode.odb ECO_OUT=$database ECO_DRC=$drc
  set spef $build/eco_hold_$mode.spef
  session extract ECO_DB=$database ECO_SPEF=$spef
}
file copy -force $database $build/eco.odb
file copy -force $database.status $build/eco.odb.status
if {[file exists $drc]} {
  file copy -force $drc $build/eco_drc.rpt
}
set channel [open $build/eco.odb.status]
lassign [string trim [read $channel]] markers unrouted
close $channel


# after
session extract ECO_DB=$build/eco.odb ECO_SPEF=$build/eco_after.spef
foreach mode {func shift} {
  foreach corner {ss ff} {
    session check ECO_WHEN=after ECO_MODE=$mode ECO_CORNER=$corner ECO_DB=$build/eco.odb \
      ECO_SPEF=$build/eco_after.spef
  }
}
if {$part ne "all"} {
  set joined [open $build/eco_report.txt w]
  foreach name {shift func final} {
    set channel [open $build/eco_${name}_report.txt]
    puts -nonewline $joined [read $channel]
    close $channel
  }
  close $joined
}
set channel [open $build/eco_report.txt]
puts [read $channel]
close $channel
# an unrouted net always stops the stage; markers stop it unless the level gives its router an iteration limit, as
# detailed routing does, in which case sign-off's DRC and routing checks read them
if {$unrouted || ($markers && ![info exists route_end_iteration])} {
  error "the ECO left $markers router markers and $unrouted unrouted nets, see $build/eco_drc.rpt"
}
if {$markers} {
  puts "the ECO left $markers router markers within the level's iteration limit, see $build/eco_drc.rpt"
}
