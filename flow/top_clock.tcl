# planned trunks of the top's clocks
# sourced by flow/cts.tcl with the SRAM clock pins off the tree (memory_clocks)

source flow/top_ports.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cells [dict create]

proc trunk_buffer {name master_name input_net x y {trunk 1}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set core [$block getCoreArea]
  set x [expr {min(max(int($x) - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(int($y) - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  if {$trunk} {
    dict set ::trunk_cells $name 1
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# the sized test mux gates are dont_touch, which also bars moving their pins
proc move_loads {iterms net} {
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
  }
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc nearest_band {y} {
  global band_y
  set best 0
  for {set band 1} {$band < [llength $band_y]} {incr band} {
    if {abs($y - [lindex $band_y $band]) < abs($y - [lindex $band_y $best])} {
      set best $band
    }
  }
  return $best
}

# one buffer at the middle of its bands, splitting them in halves down to one tap a band, with repeaters on the
# branches longer than trunk_repeater_spacing. Without trunk_taps the last node drives the band's load itself.
proc trunk_node {prefix input_net bands x from_y} {
  global band_y trunk_cell trunk_tap_cell trunk_repeater_spacing dbu
  set first [lindex $bands 0]
  set last [lindex $bands end]
  set y 0.0
  foreach band $bands {
    set y [expr {$y + [lindex $band_y $band]}]
  }
  set y [expr {$y / [llength $bands]}]
  set repeaters [expr {max(int(ceil(abs($y - $from_y) / ($trunk_repeater_spacing * $dbu))) - 1, 0)}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set step_y [expr {$from_y + ($y - $from_y) * $index / ($repeaters + 1.0)}]
    set input_net [trunk_buffer ${prefix}_bands${first}to${last}_repeater$index $trunk_cell $input_net $x $step_y]
  }
  if {[llength $bands] == 1} {
    if {!$::trunk_taps} {
      return [list [list $first $input_net]]
    }
    return [list [list $first [trunk_buffer ${prefix}_tap$first $trunk_tap_cell $input_net $x $y]]]
  }
  set output [trunk_buffer ${prefix}_bands${first}to$last $trunk_cell $input_net $x $y]
  set half [expr {[llength $bands] / 2}]
  return [concat [trunk_node $prefix $output [lrange $bands 0 $half-1] $x $y] \
    [trunk_node $prefix $output [lrange $bands $half end] $x $y]]
}

# entry buffers along mid-height, then the branches in the spine; returns band and tap net pairs
proc build_trunk {prefix input_net entry_x entry_y spine_x} {
  global band_y mid_y trunk_cell trunk_repeater_spacing dbu
  set net [trunk_buffer ${prefix}_entry $trunk_cell $input_net $entry_x $entry_y]
  set length [expr {$entry_x - $spine_x}]
  set repeaters [expr {int(ceil($length / ($trunk_repeater_spacing * $dbu))) - 1}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set x [expr {$entry_x - $length * $index / ($repeaters + 1.0)}]
    set net [trunk_buffer ${prefix}_repeater$index $trunk_cell $net $x $mid_y]
  }
  set bands {}
  for {set band 0} {$band < [llength $band_y]} {incr band} {
    lappend bands $band
  }
  return [trunk_node $prefix $net $bands $spine_x $mid_y]
}

proc clock_arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at $pin_name"
  }
  return $value
}

proc mean_arrival {pin_names} {
  set sum 0.0
  foreach name $pin_names {
    set sum [expr {$sum + [clock_arrival $name]}]
  }
  return [expr {$sum / [llength $pin_names]}]
}

# bands, from the partition instances
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    lappend partitions [list [[$inst getBBox] yMin] $inst]
  }
}
if {[llength $partitions] < 2} {
  error "found [llength $partitions] instances of $partition, a trunk needs two bands at least"
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set band_y {}
set partition_east 0
foreach inst $partitions {
  set box [$inst getBBox]
  lappend band_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set partition_east [expr {max($partition_east, [$box xMax])}]
}
set mid_y [expr {([lindex $band_y 0] + [lindex $band_y end]) / 2.0}]

set register_taps [dict create]
set plain_nets [dict create]
set register_trunks [dict create]
set trunk_index 0
foreach clock $clock_trunks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    error "no clock port $clock"
  }
  set port_box [$port getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set entry_x [expr {int($port_x - $trunk_entry_inset * $dbu)}]

  # port buffer, kept when the netlist has one
  set port_net [$port getNet]
  set loads [input_loads $port_net]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set port_buffer [[lindex $loads 0] getInst]
    $port_buffer setLocation [expr {$entry_x - [[$port_buffer getMaster] getWidth] / 2}] $port_y
    $port_buffer setPlacementStatus PLACED
    set clock_net [[$port_buffer findITerm Y] getNet]
  } else {
    set clock_net [trunk_buffer ${clock}_port_buffer $trunk_cell $port_net $entry_x $port_y]
    move_loads $loads $clock_net
  }

  # the test mux sits at the entry, and the partitions and the top's registers both take the clock after it
  set mux [lmap iterm [input_loads $clock_net] {$iterm getInst}]
  if {[llength $mux] != 1} {
    error "$clock: expected the test mux alone on the port buffer, found [llength $mux] loads"
  }
  set mux [lindex $mux 0]
  set root_net [[$mux findITerm Y] getNet]
  set mux_prefix [file dirname [$mux getName]]
  foreach inst [$block getInsts] {
    if {[string match $mux_prefix/* [$inst getName]]} {
      $inst setLocation [expr {int($entry_x - $trunk_entry_step * $dbu)}] $port_y
      $inst setPlacementStatus PLACED
    }
  }
  set partition_pins {}
  set sinks {}
  foreach iterm [input_loads $root_net] {
    if {[[[$iterm getInst] getMaster] getName] eq $partition} {
      lappend partition_pins $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {[llength $partition_pins] != [llength $partitions]} {
    error "$clock: expected [llength $partitions] partition pins after the test mux, found [llength $partition_pins]"
  }

  # partition trunk, nearest the partition edge
  # each band has one load, the partition's clock pin, so the last node of a pair of bands drives both pins itself:
  # a tap buffer a band only added a stage, and the pins stood at 315.1 ps against 310 (record saloum_top_3)
  set ::trunk_taps 0
  set spine_x [expr {$partition_east + ($trunk_spine_offset + $trunk_index * $trunk_spine_step) * $dbu}]
  incr trunk_index
  foreach pair [build_trunk ${clock}_partition_trunk $root_net [expr {$entry_x - 2 * $trunk_entry_step * $dbu}] $port_y $spine_x] {
    lassign $pair band tap
    foreach pin $partition_pins {
      if {[$pin getInst] eq [lindex $partitions $band]} {
        move_loads [list $pin] $tap
      }
    }
  }

  # register trunk, beside it from the same mux
  set ::trunk_taps 1
  set spine_x [expr {$partition_east + ($trunk_spine_offset + $trunk_index * $trunk_spine_step) * $dbu}]
  incr trunk_index
  set taps [build_trunk ${clock}_register_trunk $root_net [expr {$entry_x - 2 * $trunk_entry_step * $dbu}] $port_y $spine_x]
  dict set register_trunks $clock $root_net
  set by_band [dict create]
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] -> x y
    dict lappend by_band [nearest_band $y] $iterm
  }
  # the plain registers of a band hang on a buffer of their own, which takes their delay in one place
  foreach pair $taps {
    lassign $pair band tap
    dict set register_taps $clock $band $tap
    if {![dict exists $by_band $band]} continue
    set gates {}
    set registers {}
    foreach iterm [dict get $by_band $band] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates $iterm
      } else {
        lappend registers $iterm
      }
    }
    move_loads $gates $tap
    if {[llength $registers]} {
      lassign [[$tap getFirstOutput] getAvgXY] -> x y
      set plain [trunk_buffer ${clock}_register_trunk_plain$band $trunk_tap_cell $tap $x $y]
      dict set plain_nets $clock $band $plain
      move_loads $registers $plain
    }
  }
}

# clock gates across bands
# a gate whose registers lie in more than clock_gate_bands bands gets a copy in each further band, on that band's tap,
# because one gated tree over the full height (the broadcast sources) came out 160 ps later than the others
set gate_copies 0
foreach clock $clock_trunks {
  dict for {band tap} [dict get $register_taps $clock] {
    foreach iterm [input_loads $tap] {
      set gate [$iterm getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} continue
      set by_band [dict create]
      foreach load [input_loads [[$gate findITerm GCLK] getNet]] {
        lassign [$load getAvgXY] -> x y
        dict lappend by_band [nearest_band $y] $load
      }
      if {[dict size $by_band] <= $clock_gate_bands} continue
      dict for {other loads} $by_band {
        if {$other == $band} continue
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_band$other"]
        set sx 0
        set sy 0
        foreach load $loads {
          lassign [$load getAvgXY] -> x y
          incr sx $x
          incr sy $y
        }
        $copy setLocation [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]
        $copy setPlacementStatus PLACED
        foreach pin [$gate getITerms] {
          set name [[$pin getMTerm] getName]
          if {[$pin getSigType] in {POWER GROUND} || $name in {CLK GCLK} || [$pin getNet] eq "NULL"} continue
          [$copy findITerm $name] connect [$pin getNet]
        }
        [$copy findITerm CLK] connect [dict get $register_taps $clock $other]
        set gated [odb::dbNet_create $block "[$gate getName]_band${other}_clk"]
        $gated setSigType CLOCK
        [$copy findITerm GCLK] connect $gated
        move_loads $loads $gated
        incr gate_copies
      }
    }
  }
}
puts "clock gate copies: $gate_copies"

# local trees
# every gated net below a tap is listed, or the tree builder leaves it unbuffered
set tree_nets {}
set pending {}
dict for {clock taps} $register_taps {
  dict for {band tap} $taps {
    lappend tree_nets [$tap getName]
    lappend pending $tap
  }
}
dict for {clock nets} $plain_nets {
  dict for {band net} $nets {
    lappend tree_nets [$net getName]
  }
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && [$gated getName] ni $tree_nets} {
      lappend tree_nets [$gated getName]
      lappend pending $gated
    }
  }
}
puts "local trees on [llength $tree_nets] nets"
# with rebuilt roots the clock nets are repaired after the rebuild, since repair_design crashed later on the builder's
# buffers taken out (SIGSEGV in findFlatDbNet), as the partition's gated branches had failed on them (ORD-2018)
set tree_options [expr {[info exists register_roots] ? {} : {-repair_clock_nets}}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  {*}$tree_options -clk_nets [join $tree_nets " "]

# register roots, rebuilt
# the builder put two to four levels below each clock gate and each band's plain buffer, and the latest branch ended
# 155 ps after the earliest (565.5 against 409.8 ps on the estimate, clock stage on the partition of 6ae03a5), so every
# branch was padded to it and the registers' mean came to over 535 ps. As in the partition, each gate takes a stronger
# cell, and each root drives its registers itself, or through one level of leaf buffers over compact groups of
# registers; the gates are then hung, within their band, on the tree net that brings their registers' mean nearest the
# plain registers' mean
proc register_groups {registers size diameter} {
  # a group larger than a leaf is halved along the longer side of its box; a group wider than the diameter is cut at
  # the widest gap between its registers, so that a few registers far from the rest get a leaf of their own
  set done {}
  set open [list $registers]
  while {[llength $open]} {
    set group [lindex $open end]
    set open [lrange $open 0 end-1]
    set xs [lmap entry $group {lindex $entry 1}]
    set ys [lmap entry $group {lindex $entry 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set ordered [lsort -integer -index $axis $group]
    if {[llength $group] > $size} {
      set count [expr {int(ceil([llength $group] / double($size)))}]
      set cut [expr {[llength $group] * ($count / 2) / $count}]
    } elseif {max($width, $height) > $diameter} {
      set cut 1
      set widest -1
      for {set index 1} {$index < [llength $ordered]} {incr index} {
        set gap [expr {[lindex $ordered $index $axis] - [lindex $ordered $index-1 $axis]}]
        if {$gap > $widest} {
          set widest $gap
          set cut $index
        }
      }
    } else {
      lappend done $group
      continue
    }
    lappend open [lrange $ordered 0 [expr {$cut - 1}]] [lrange $ordered $cut end]
  }
  return $done
}

set top_gates {}
if {[info exists register_roots]} {
  set gate_master [[ord::get_db] findMaster [dict get $register_roots cell]]
  set core [$block getCoreArea]
  set diameter [expr {[dict get $register_roots diameter] * $dbu}]
  set rebuilt_leaves 0
  set rebuilt_registers 0
  set root_copies 0
  # roots: every clock gate, which takes the stronger cell, and the plain buffer of each band, whose registers sat on
  # trees of three levels and, with the gates rebuilt alone, ended up to 80 ps after the gated registers on the estimate
  set roots {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend roots [list $inst GCLK gate]
    }
  }
  dict for {clock nets} $plain_nets {
    dict for {band net} $nets {
      lappend roots [list [[$net getFirstOutput] getInst] Y plain]
    }
  }
  foreach root $roots {
    lassign $root inst output_pin kind
    set output [[$inst findITerm $output_pin] getNet]
    set registers {}
    set removed {}
    set nets [list $output]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set load [$iterm getInst]
        if {[string match BUF* [[$load getMaster] getName]]} {
          lappend removed $load
          set below [[$load findITerm Y] getNet]
          if {$below ne "NULL"} {
            lappend nets $below
          }
          continue
        }
        lassign [$iterm getAvgXY] -> x y
        lappend registers [list $iterm $x $y]
      }
    }
    foreach entry $registers {
      [lindex $entry 0] disconnect
    }
    foreach buffer $removed {
      set below [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {$below ne "NULL"} {
        odb::dbNet_destroy $below
      }
    }
    if {$kind eq "gate"} {
      $inst swapMaster $gate_master
    }
    set groups [register_groups $registers [dict get $register_roots leaf] $diameter]
    if {[llength $registers] <= [dict get $register_roots direct] && [llength $groups] == 1} {
      foreach entry $registers {
        [lindex $entry 0] connect $output
      }
      if {$kind eq "gate"} {
        lappend top_gates [list $inst [lmap entry $registers {lindex $entry 0}]]
      }
      incr rebuilt_registers [llength $registers]
      continue
    }
    # a root with more than root_leaves leaves is shared with copies of it, each over a compact set of its leaves,
    # because one gate drove the eleven leaves of 371 registers at 67 ps and ended 65 ps after the others
    set centres {}
    foreach group $groups {
      set sx 0
      set sy 0
      foreach entry $group {
        incr sx [lindex $entry 1]
        incr sy [lindex $entry 2]
      }
      lappend centres [list $group [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    set parts [register_groups $centres [dict get $register_roots root_leaves] [expr {2 * ([$core dx] + [$core dy])}]]
    set part_index 0
    foreach part $parts {
      if {$part_index == 0} {
        set part_root $inst
        set part_output $output
      } else {
        set part_root [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part$part_index"]
        set sx 0
        set sy 0
        foreach centre $part {
          incr sx [lindex $centre 1]
          incr sy [lindex $centre 2]
        }
        $part_root setLocation [expr {$sx / [llength $part]}] [expr {$sy / [llength $part]}]
        $part_root setPlacementStatus PLACED
        foreach pin [$inst getITerms] {
          set name [[$pin getMTerm] getName]
          if {[$pin getSigType] in {POWER GROUND} || $name eq $output_pin || [$pin getNet] eq "NULL"} continue
          [$part_root findITerm $name] connect [$pin getNet]
        }
        set part_output [odb::dbNet_create $block "[$inst getName]_part${part_index}_clk"]
        $part_output setSigType CLOCK
        [$part_root findITerm $output_pin] connect $part_output
        incr root_copies
      }
      incr part_index
      set part_registers {}
      foreach centre $part {
        lassign $centre group x y
        set net [trunk_buffer top_clock_leaf$rebuilt_leaves [dict get $register_roots leaf_cell] $part_output $x $y 0]
        incr rebuilt_leaves
        foreach entry $group {
          [lindex $entry 0] connect $net
          lappend part_registers [lindex $entry 0]
        }
      }
      incr rebuilt_registers [llength $part_registers]
      if {$kind eq "gate"} {
        lappend top_gates [list $part_root $part_registers]
      }
    }
  }
  puts "clock roots rebuilt: [llength $roots] roots and $root_copies copies, $rebuilt_registers registers on $rebuilt_leaves leaf buffers"
  estimate_parasitics -placement
  repair_clock_nets
}

# wide tree nets
# a tree net that drives more than clock_net_fanout buffers and gates is shared between its driver and a copy of it,
# because the tree builder left level nets with up to 14 leaf buffers and about 100 ps of slew at TT
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [dict exists $trunk_cells [[$driver getInst] getName]]} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set branches 0
  foreach iterm [input_loads $net] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      incr branches
    }
  }
  if {$branches > $clock_net_fanout} {
    lappend wide_nets $net
  }
}
foreach net $wide_nets {
  set driver [[$net getFirstOutput] getInst]
  set loads {}
  foreach iterm [input_loads $net] {
    lassign [$iterm getAvgXY] -> x y
    lappend loads [list $x $y $iterm]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set moved [lrange [lsort -integer -index $axis $loads] [expr {[llength $loads] / 2}] end]
  set sx 0
  set sy 0
  foreach load $moved {
    incr sx [lindex $load 0]
    incr sy [lindex $load 1]
  }
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
  $copy setLocation [expr {$sx / [llength $moved]}] [expr {$sy / [llength $moved]}]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set output [odb::dbNet_create $block "[$net getName]_split"]
  $output setSigType CLOCK
  [$copy findITerm Y] connect $output
  move_loads [lmap load $moved {lindex $load 2}] $output
}
puts "wide tree nets split: [llength $wide_nets]"

# gates hung within their band
# each rebuilt gate moves to the net, from its present one up to its band's tap, whose arrival brings the mean of its
# registers nearest the mean of the plain registers of its clock, on the delay that the gate and its leaves add; a
# second pass follows, since each move loads the net that it joins
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_arrival {net} {
  return [clock_arrival [iterm_name [$net getFirstOutput]]]
}

proc iterm_mean {iterms} {
  return [mean_arrival [lmap iterm $iterms {iterm_name $iterm}]]
}

if {[llength $top_gates]} {
  set gated_ids [dict create]
  foreach entry $top_gates {
    foreach iterm [lindex $entry 1] {
      dict set gated_ids [$iterm getId] 1
    }
  }
  set_propagated_clock [all_clocks]
  for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    set plain_means [dict create]
    foreach clock $clock_trunks {
      set plain {}
      foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [dict exists $gated_ids [$iterm getId]]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        lappend plain $iterm
      }
      dict set plain_means $clock [iterm_mean $plain]
    }
    set moved 0
    foreach entry $top_gates {
      lassign $entry inst registers
      if {![llength $registers]} continue
      set clock_pin [$inst findITerm CLK]
      set clock [get_name [lindex [get_property [get_pins "[$inst getName]/CLK"] clocks] 0]]
      if {![dict exists $plain_means $clock]} continue
      set target [dict get $plain_means $clock]
      set net [$clock_pin getNet]
      set offset [expr {[iterm_mean $registers] - [driver_arrival $net]}]
      set best $net
      while {1} {
        if {abs([driver_arrival $net] + $offset - $target) < abs([driver_arrival $best] + $offset - $target)} {
          set best $net
        }
        set driver [[$net getFirstOutput] getInst]
        if {[dict exists $trunk_cells [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
      }
      if {$best ne [$clock_pin getNet]} {
        $clock_pin disconnect
        $clock_pin connect $best
        incr moved
      }
    }
    puts [format "gate pass %d: %d gates moved, plain means %s" $pass $moved $plain_means]
    if {!$moved} break
  }
}

# slow leaf nets
# the tree builder left a few leaf nets with registers far from their driver (the error packers' eb_level registers
# sit by the partitions, up to 100 um from their leaf buffer, and had 81 ps of clock slew at TT after routing against
# the limit of 60, record saloum_top_3, where the placement estimate read 54 to 85 ps at SS). The slowest register of
# each such leaf, with the leaf's other registers within clock_leaf_reach of it, takes a repeater of the leaf's cell at
# their centroid. It is done once: the slews read again in the same session after the insertions kept their old
# values, and a second pass on them chained repeaters and delayed the branch that every other branch is padded to.
# On a trial tree a fresh session read 14.5 ps at the worst register of the first top's leaves (84.8 ps before).
proc repeat_slow_group {sink index} {
  global clock_leaf_reach
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $sink] getAvgXY] -> sx sy
  set driver ""
  set group {}
  set cx 0
  set cy 0
  foreach pin [get_pins -of_objects [get_nets -of_objects $sink]] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {[$db_pin getIoType] eq "OUTPUT"} {
      set driver $db_pin
      continue
    }
    lassign [$db_pin getAvgXY] -> x y
    if {abs($x - $sx) + abs($y - $sy) <= $clock_leaf_reach * $dbu} {
      lappend group $pin
      incr cx $x
      incr cy $y
    }
  }
  set x [expr {double($cx) / [llength $group] / $dbu}]
  set y [expr {double($cy) / [llength $group] / $dbu}]
  insert_buffer -load_pins $group -buffer_cell [[[$driver getInst] getMaster] getName] -location [list $x $y] \
    -buffer_name clock_leaf_repeater$index -net_name clock_leaf_repeater$index
  foreach db_net [[ord::get_db_block] getNets] {
    if {[string match clock_leaf_repeater$index* [$db_net getName]]} {
      $db_net setSigType CLOCK
    }
  }
  return [llength $group]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slowest [dict create]
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} continue
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $clock_leaf_slew} continue
  set worst [expr {max($worst, $slew)}]
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [dict exists $trunk_cells [[$driver getInst] getName]]} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {![dict exists $slowest [$net getName]] || $slew > [lindex [dict get $slowest [$net getName]] 0]} {
    dict set slowest [$net getName] [list $slew $pin]
  }
}
set leaf_repeaters 0
set repeated_pins 0
dict for {name entry} $slowest {
  incr repeated_pins [repeat_slow_group [lindex $entry 1] $leaf_repeaters]
  incr leaf_repeaters
}
puts [format "slow leaves: %d nets over %.1f ps (worst %.1f ps) took a repeater for %d registers" \
  $leaf_repeaters $clock_leaf_slew $worst $repeated_pins]

# SRAM clock pins join the register tap of their band, where flow/offsets.tcl starts their chains
foreach entry $memory_clocks {
  lassign $entry pin root
  set clock ""
  dict for {name trunk} $register_trunks {
    if {[$trunk getName] eq [$root getName]} {
      set clock $name
    }
  }
  if {$clock eq ""} {
    error "[[$pin getInst] getName]: its clock [$root getName] has no trunk"
  }
  lassign [$pin getAvgXY] -> x y
  $pin connect [dict get $register_taps $clock [nearest_band $y]]
}

# branches
# the tree builder leaves the gated trees below a tap later than its plain registers, so every branch takes delay
# buffers at its input until its earliest register is within branch_spread of the latest register of the first pass,
# as far as its own latest register allows. With branch_padding leaf a branch is each net that drives registers, since
# the leaves of one wide gate spread over 70 ps and padding the gate alone left 100 ps of skew on the estimate; with
# gate it is a clock gate, or the plain buffer of a band
# A scheduled group at offset 0 (constraints/TOP_skew_schedule.csv) stays on the balanced tree (flow/offsets.tcl), and
# the routed check holds each of its registers within 25 ps of the registers' mean: the spread allowed here left the
# lag bus leaves 24 ps early at the clock stage and 28.4 to 30.4 ps early routed. A branch that drives such a
# register is therefore padded towards the mean of the other registers as well, as far as its latest register allows
set zero_group_sinks [dict create]
set channel [open constraints/${top}_skew_schedule.csv]
foreach line [lrange [split [string trim [read $channel]] "\n"] 1 end] {
  if {[string index $line 0] eq "#"} continue
  lassign [split $line ,] group group_clock patterns target
  if {![string is double -strict $target] || $target != 0.0} continue
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      dict set zero_group_sinks [get_full_name $cell] $group
    }
  }
}
close $channel
puts "branches: [dict size $zero_group_sinks] registers of scheduled groups at offset 0"

proc branch_arrivals {clock} {
  set branches [dict create]
  set ::zero_group_branches [dict create]
  set others {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    set entry [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    while {$::branch_padding eq "gate" && ![string match ICG* [[$entry getMaster] getName]] && ![dict exists $::trunk_cells [$entry getName]]} {
      set above [[[$entry findITerm A] getNet] getFirstOutput]
      if {$above eq "NULL"} break
      set entry [$above getInst]
    }
    if {[dict exists $::trunk_cells [$entry getName]] && ![string match *_plain* [$entry getName]]} continue
    set arrival [get_property $pin arrival_max_rise]
    set name [$entry getName]
    if {[dict exists $::zero_group_sinks [get_full_name [get_cells -of_objects $pin]]]} {
      dict set ::zero_group_branches $name 1
    } else {
      lappend others $arrival
    }
    if {![dict exists $branches $name]} {
      dict set branches $name [list $arrival $arrival]
    }
    lassign [dict get $branches $name] early late
    dict set branches $name [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}]]
  }
  set ::branch_mean [expr {[llength $others] ? [tcl::mathop::+ {*}$others] / [llength $others] : 0.0}]
  return $branches
}

set_propagated_clock [all_clocks]
set branch_buffers 0
set latest [dict create]
for {set pass 1} {$pass <= $branch_passes} {incr pass} {
  estimate_parasitics -placement
  set added 0
  foreach clock $clock_trunks {
    set branches [branch_arrivals $clock]
    if {$pass == 1} {
      dict set latest $clock [tcl::mathfunc::max {*}[lmap range [dict values $branches] {lindex $range 1}]]
    }
    set floor [expr {[dict get $latest $clock] - $branch_spread}]
    dict for {name range} $branches {
      lassign $range early late
      set goal $floor
      if {[dict exists $::zero_group_branches $name]} {
        set goal [expr {max($floor, $::branch_mean)}]
      }
      set count [expr {min(int(round(($goal - $early) / $branch_delay_estimate)), int(([dict get $latest $clock] - $late) / $branch_delay_estimate))}]
      if {$count < 1} continue
      set inst [$block findInst $name]
      set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      lassign [$inst getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set net [trunk_buffer ${clock}_branch_delay$branch_buffers $branch_delay_cell [$input getNet] $x $y]
        move_loads [list $input] $net
        incr branch_buffers
        incr added
      }
    }
    set early [tcl::mathfunc::min {*}[lmap range [dict values $branches] {lindex $range 0}]]
    puts [format "branch pass %d, %s: %d branches, registers from %.1f to %.1f ps" $pass $clock [dict size $branches] $early [dict get $latest $clock]]
  }
  puts "branch pass $pass: $added delay buffers"
  if {!$added} break
}

# balance
# the top's registers are clocked register_clock_lag after the partition pins, where the partitions' own trees
# reach their registers; delay buffers at the head of the register trunk or of the partition trunk make up the difference
source $register_clock_lag_file
puts "register_clock_lag from $register_clock_lag_file: $register_clock_lag"
foreach clock $clock_trunks {
  set pins [lmap inst $partitions {format "%s/%s" [$inst getName] $clock}]
  set registers {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] in [lmap inst $partitions {$inst getName}]} continue
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    lappend registers [get_full_name $pin]
  }
  set target [dict get $register_clock_lag $clock]
  set previous ""
  for {set count 0} {$count <= $trunk_max_delay_buffers} {incr count} {
    estimate_parasitics -placement
    set lag [expr {[mean_arrival $registers] - [mean_arrival $pins]}]
    puts [format "%s: registers %.1f ps after the partition pins with %d delay buffers, target %.1f ps" $clock $lag $count $target]
    if {abs($lag - $target) <= $trunk_delay_tolerance} break
    if {$previous ne "" && ($lag - $target) * ($previous - $target) < 0} {
      # the last buffer overshot; it stays only if it brought the lag nearer
      if {abs($lag - $target) > abs($previous - $target)} {
        set input [$entry findITerm A]
        set last [[$input getNet] getFirstOutput]
        move_loads [list $input] [[[$last getInst] findITerm A] getNet]
        set dead [[$last getInst] findITerm Y]
        odb::dbNet_destroy [$dead getNet]
        odb::dbInst_destroy [$last getInst]
        estimate_parasitics -placement
        set lag [expr {[mean_arrival $registers] - [mean_arrival $pins]}]
        puts [format "%s: registers %.1f ps after the partition pins with %d delay buffers" $clock $lag [expr {$count - 1}]]
      }
      break
    }
    set previous $lag
    set trunk [expr {$lag < $target ? "register" : "partition"}]
    set entry [$block findInst ${clock}_${trunk}_trunk_entry]
    lassign [$entry getLocation] x y
    set input [$entry findITerm A]
    set net [trunk_buffer ${clock}_${trunk}_delay$count $trunk_delay_cell [$input getNet] $x $y]
    move_loads [list $input] $net
  }
}

# partitions' scan_clk trunk
# in shift the partitions' registers run on their scan_clk pins through the partitions' own test muxes, and the top's
# registers on the trunks behind the top's test muxes. Fed from the scan_clk port buffer over one net, the scan_clk
# pins took the clock 14 to 110 ps before the partitions' core_clk pins at SS (routed top of commit 65542f6), and timed
# on the partitions' shift views, that top missed shift hold on 623 partition outputs into its registers by up to
# 103.7 ps at SS (442, 53.8 ps at FF). The scan_clk pins therefore get a twin of the core_clk partition trunk: a copy of each of its cells
# beside it, delay buffers included, with the same loads, behind a copy of the test mux's shift path (its AND2 and AO21
# gates, each with every input on the one net, so that each passes scan_clk as a buffer does). Each partition's
# scan_clk pin then takes the clock as its core_clk pin does in shift, at every corner, and the partitions keep with
# the top's registers in shift the relation that func closes
proc twin_name {name} {
  return [string map {core_clk_partition scan_clk_partition} $name]
}
proc twin_gate {name master_name input_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # the supplies too: global connection passes over a dont_touch cell, and the ECO stopped on the copies' four open
  # supply pins
  foreach iterm [$inst getITerms] {
    switch [$iterm getSigType] {
      POWER {
        $iterm connect [$block findNet VDD]
      }
      GROUND {
        $iterm connect [$block findNet VSS]
      }
      default {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
          $iterm connect $input_net
        }
      }
    }
  }
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      error "$name: pin [[$iterm getMTerm] getName] is not connected"
    }
  }
  # dont_touch as the sized test mux gates are, so that no repair takes the copy apart
  $inst setDoNotTouch 1
  return $output
}
proc twin_trunk {net twin_net} {
  global partition
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $partition} {
      if {[[$iterm getMTerm] getName] ne "core_clk"} continue
      move_loads [list [$inst findITerm scan_clk]] $twin_net
      incr ::scan_twin_pins
      continue
    }
    if {![string match core_clk_partition_* $name]} continue
    lassign [[$inst findITerm Y] getAvgXY] -> x y
    set box [$inst getBBox]
    set output [trunk_buffer [twin_name $name] [[$inst getMaster] getName] $twin_net \
      [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    incr ::scan_twin_cells
    twin_trunk [[$inst findITerm Y] getNet] $output
  }
}
set core_mux_or [$block findInst u_core_mux/_4_]
set core_mux_and [$block findInst u_core_mux/_3_]
if {$core_mux_or eq "NULL" || $core_mux_and eq "NULL"} {
  error "the core_clk test mux has no gates u_core_mux/_3_ and u_core_mux/_4_ to copy"
}
# the net that feeds the partitions' scan_clk pins, which the mux's AND gate takes with test_mode
set scan_net [[[lindex $partitions 0] findITerm scan_clk] getNet]
foreach inst $partitions {
  if {[[[$inst findITerm scan_clk] getNet] getName] ne [$scan_net getName]} {
    error "[$inst getName]/scan_clk is not on [$scan_net getName] with the other partitions' scan_clk pins"
  }
}
if {[lsearch -exact [lmap pin {A B} {[[$core_mux_and findITerm $pin] getNet] getName}] [$scan_net getName]] < 0} {
  error "u_core_mux/_3_ does not take [$scan_net getName], the partitions' scan_clk net"
}
if {[[[$core_mux_or findITerm B] getNet] getName] ne [[[$core_mux_and findITerm Y] getNet] getName]} {
  error "u_core_mux/_4_ does not take u_core_mux/_3_ on its B input"
}
lassign [$core_mux_and getLocation] x y
set twin_and [twin_gate scan_clk_partition_mux_and [[$core_mux_and getMaster] getName] $scan_net $x $y]
lassign [$core_mux_or getLocation] x y
set twin_root [twin_gate scan_clk_partition_mux_or [[$core_mux_or getMaster] getName] $twin_and $x $y]
set scan_twin_cells 0
set scan_twin_pins 0
twin_trunk [[$core_mux_or findITerm Y] getNet] $twin_root
if {$scan_twin_pins != [llength $partitions]} {
  error "the scan_clk twin trunk reached $scan_twin_pins partition scan_clk pins, not [llength $partitions]"
}
set scan_loads [lsort -unique [lmap iterm [input_loads $scan_net] {[$iterm getInst] getName}]]
if {[llength $scan_loads] != 3} {
  error "[$scan_net getName] keeps the loads [join $scan_loads {, }], not the two test muxes and the twin"
}
puts "scan_clk twin trunk: $scan_twin_cells trunk cells and 2 mux gates, $scan_twin_pins partition scan_clk pins"
