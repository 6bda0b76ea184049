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
# small leaf clusters keep every leaf buffer lightly loaded, since the default clusters left leaf delays from 36 to 62 ps
set cluster_size 12
set cluster_diameter 25
# the top builds its own trunks and runs the tree builder below their taps only
if {[info exists clock_trunks]} {
  source flow/top_clock.tcl
} else {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -balance_levels -repair_clock_nets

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

# the balanced trees, kept for a look at the tree before offsets and repair
write_db $build/cts_tree.odb

# scheduled offsets on the named sinks, from the committed schedule, ahead of timing repair
# the constraints are read once more, because the offsets move each clock's mean arrival a little
source flow/offsets.tcl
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
