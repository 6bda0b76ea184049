source flow/common.tcl
source flow/$::env(LEVEL).tcl

set corners {ss SS ff FF}
read_design_db $build/scan.odb
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# flow constraints
# scan_en is left free here so that the SI paths of the chains get hold repair at the functional clocks,
# which are the same trees that scan_clk drives in shift
set sdc [open constraints/${top}_func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $sdc] "\n"] {^\s*set_case_analysis\s+0\s+\[get_ports scan_en\]}]
close $sdc
set flow_sdc $build/cts_flow.sdc
set channel [open $flow_sdc w]
puts $channel [join $lines "\n"]
close $channel
read_constraints $flow_sdc

# test clock muxes
# synthesis maps each mux to its smallest AND-OR gate, which drove the tree's root at 55 to 90 ps with up to
# 93 ps of slew; the gate that passes the functional clock takes the double drive in SLVT and is kept from repair
set block [ord::get_db_block]
set sized_muxes 0
foreach inst [$block getInsts] {
  if {![regexp {^u_\w*mux/} [$inst getName]] || ![string match AO21x1_* [[$inst getMaster] getName]]} continue
  $inst swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_SL]
  set_dont_touch [get_cells [$inst getName]]
  incr sized_muxes
}
if {$sized_muxes == 0} {
  error "no clock mux gate found"
}
puts "clock mux gates sized: $sized_muxes"

# memory clock pins
# the tree builder would put the SRAMs on a macro tree of their own, clocked apart from the registers,
# so their clock pins stay off the net while the trees are built and join the nearest register leaf afterwards,
# or at the top the tap of their band
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ni $macros} continue
  set pin [$inst findITerm clk]
  lappend memory_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

# trees
# small leaf clusters keep every leaf buffer lightly loaded, since the default clusters left leaf delays from 36 to 62 ps;
# a level may set its own clusters in tree_clusters
set cluster_size 12
set cluster_diameter 25
if {[info exists tree_clusters]} {
  lassign $tree_clusters cluster_size cluster_diameter
}
# the top builds its own trunks and runs the tree builder below their taps only
if {[info exists clock_trunks]} {
  source flow/top_clock.tcl
} else {
  # a level that rebuilds its gated branches below keeps the builder from padding the free branches to its own gated
  # ones, and repairs the clock nets itself after the rebuild, with the parasitics estimated again first, since the
  # later repair_design failed otherwise on the buffers taken out (ORD-2018, EST-0104)
  set tree_options {-repair_clock_nets}
  if {[info exists gated_branches]} {
    set tree_options {-no_insertion_delay}
  }
  clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    {*}$tree_options

  # gated branches
  # below every clock gate the tree builder adds a tree of two or three levels and then pads each free branch with
  # delay buffers to match it, which took the partition's core_clk to 312 ps. Where a level sets gated_branches, each
  # gate takes a stronger size and drives its registers itself, or through one level of leaf buffers when it has more
  # than a leaf's worth, and then hangs on the tree net that brings its registers nearest the free registers' mean.
  proc gate_parts {registers size} {
    set count [llength $registers]
    set parts [expr {($count + $size - 1) / $size}]
    if {$parts <= 1} {
      return [list $registers]
    }
    set xs [lmap register $registers {lindex $register 1}]
    set ys [lmap register $registers {lindex $register 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $registers]
    set cut [expr {$count * ($parts / 2) / $parts}]
    return [concat [gate_parts [lrange $sorted 0 [expr {$cut - 1}]] $size] [gate_parts [lrange $sorted $cut end] $size]]
  }

  proc net_arrival {net} {
    set driver [$net getFirstOutput]
    return [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
  }

  proc pin_mean {iterms} {
    set sum 0.0
    foreach iterm $iterms {
      set sum [expr {$sum + [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $iterms]}]
  }

  if {[info exists gated_branches]} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set gate_master [$db findMaster [dict get $gated_branches cell]]
    set leaf_master [$db findMaster [lindex $clock_buffers end]]
    set core [$block getCoreArea]

    # registers below each gate, with the builder's buffers and dummy loads between them taken out
    set gates {}
    set gated {}
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm GCLK] getNet]
      set registers {}
      set buffers {}
      set pending [list $output]
      while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] ne "INPUT"} continue
          set load [$iterm getInst]
          if {[string match BUF* [[$load getMaster] getName]]} {
            lappend buffers $load
            set next [[$load findITerm Y] getNet]
            if {$next ne "NULL"} {
              lappend pending $next
            }
          } else {
            set box [$load getBBox]
            lappend registers [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
        }
      }
      foreach register $registers {
        [lindex $register 0] disconnect
        lappend gated [lindex $register 0]
      }
      foreach buffer $buffers {
        set next [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if {$next ne "NULL"} {
          odb::dbNet_destroy $next
        }
      }
      $inst swapMaster $gate_master

      set loads {}
      if {[llength $registers] <= [dict get $gated_branches direct]} {
        foreach register $registers {
          [lindex $register 0] connect $output
          lappend loads [lindex $register 0]
        }
      } else {
        foreach part [gate_parts $registers [dict get $gated_branches leaf]] {
          set sx 0
          set sy 0
          foreach register $part {
            incr sx [lindex $register 1]
            incr sy [lindex $register 2]
          }
          set x [expr {min(max($sx / [llength $part] - [$leaf_master getWidth] / 2, [$core xMin]), [$core xMax] - [$leaf_master getWidth])}]
          set y [expr {min(max($sy / [llength $part] - [$leaf_master getHeight] / 2, [$core yMin]), [$core yMax] - [$leaf_master getHeight])}]
          set name gated_leaf_[llength $gates]_[llength $loads]
          set buffer [odb::dbInst_create $block $leaf_master $name]
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          [$buffer findITerm A] connect $output
          set net [odb::dbNet_create $block $name]
          $net setSigType CLOCK
          [$buffer findITerm Y] connect $net
          foreach register $part {
            [lindex $register 0] connect $net
          }
          lappend loads [$buffer findITerm A]
        }
      }
      lappend gates [list $inst $registers]
      puts "clock gate [$inst getName]: [llength $registers] registers on [llength $loads] loads"
    }
    estimate_parasitics -placement
    repair_clock_nets
  }

  foreach entry $memory_clocks {
    lassign $entry pin root
    lassign [$pin getAvgXY] -> x y
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set name [[[$iterm getInst] getMaster] getName]
        if {[string match SDFH* $name]} {
          incr registers
        } elseif {[string match BUF* $name]} {
          # the tree builder's dummy loads drive nothing
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend pending $output
          }
        }
      }
      if {$registers} {
        lappend leaves $net
      }
    }
    set nearest {}
    foreach net $leaves {
      lassign [[$net getFirstOutput] getAvgXY] -> leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $net]
      }
    }
    if {$nearest eq ""} {
      error "no register leaf below [$root getName] for [[$pin getInst] getName]"
    }
    $pin connect [lindex $nearest 1]
  }
}

# constraints against the built tree
# the port delays now count from a register at the mean arrival of each clock
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# gated branches, hung on the tree
if {[info exists gated_branches]} {
  # hanging: each gate moves to the net, from its leaf up through the tree, whose arrival brings the mean of its
  # registers nearest the mean of the free registers, on the delay that it and its leaves add at the leaf; a second
  # pass follows, since each move loads the net it joins
  set gated_ids [lmap iterm $gated {$iterm getId}]
  for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    set means [dict create]
    set moved 0
    foreach entry $gates {
      lassign $entry inst registers
      set clock_pin [$inst findITerm CLK]
      set clock [get_name [lindex [get_property [get_pins "[$inst getName]/CLK"] clocks] 0]]
      if {![dict exists $means $clock]} {
        set free {}
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
          set iterm [sta::sta_to_db_pin $pin]
          if {$iterm eq "NULL" || [$iterm getId] in $gated_ids} continue
          if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
          lappend free $iterm
        }
        dict set means $clock [pin_mean $free]
      }
      set target [dict get $means $clock]
      set leaf [$clock_pin getNet]
      set offset [expr {[pin_mean [lmap register $registers {lindex $register 0}]] - [net_arrival $leaf]}]
      set best $leaf
      set net $leaf
      while {1} {
        if {abs([net_arrival $net] + $offset - $target) < abs([net_arrival $best] + $offset - $target)} {
          set best $net
        }
        set driver [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
      }
      if {$best ne $leaf} {
        $clock_pin disconnect
        $clock_pin connect $best
        incr moved
      }
    }
    puts "gate pass $pass: $moved gates moved"
    if {!$moved} break
  }
  estimate_parasitics -placement
}

# the balanced trees, kept for a look at the tree before offsets and repair
write_db $build/cts_tree.odb

# scheduled offsets on the named sinks, from the committed schedule, ahead of timing repair
# the constraints are read once more, because the offsets move each clock's mean arrival a little
source flow/offsets.tcl
# a level may give the series buffers a stronger cell, since a series buffer drives the whole share of its leaf
if {[info exists offset_series]} {
  set offset_series_cell $offset_series
}
build_offsets constraints/${top}_skew_schedule.csv $build/offsets.csv
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# repair
repair_design
repair_timing -setup -repair_tns 100
repair_hold $hold_margin $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build/cts.odb

# reports
set report $build/cts_report.txt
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
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [lindex [split [$inst getName] /] end]]} continue
  incr hold_buffers
}
puts $channel "hold buffers $hold_buffers"
close $channel

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 -scenes ss > $build/cts_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 -scenes ff >> $build/cts_paths.txt
set sample_port [lindex [get_ports -quiet {lane_data[0] lane_data0[0]}] 0]
if {$sample_port ne ""} {
  report_checks -path_delay min -through $sample_port -digits 1 -scenes ff >> $build/cts_paths.txt
}
set channel [open $report]
puts [read $channel]
close $channel
