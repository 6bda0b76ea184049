set top saloum
set macros {fakeram7_128x64 fakeram_256x64}
set partition saloum_lane
set blackboxes [list $partition]

# synthesis
set hierarchical 1
set abc_delay 750

# partition views
set partition_build [file dirname $build]/$partition
set partition_lef $partition_build/$partition.lef
set partition_lib [dict create ss $partition_build/${partition}_ss.lib ff $partition_build/${partition}_ff.lib tt $partition_build/${partition}_tt.lib]

# floorplan
set floorplan_script flow/top_floorplan.tcl
# routed cell area of the first full build (record saloum_top_2), as the utilization check counts it
set routed_cell_area 7580.0
set utilization 0.52
set west_ports {^lane_ ^acq_in_}
set pin_layers {M4 M6}
set max_layer M7
set partition_channel_max 12.0
set spine_width 12.0
set macro_channel 8.0
set macro_halo 1.08
set macro_pin_halo 3.24

# west strip
# every west port gets one buffer in a strip between the die edge and the partitions, the lane clocks a clock buffer
set strip_buffer BUFx2_ASAP7_75t_L
set strip_clock_buffer BUFx4f_ASAP7_75t_L
# room between the buffer rows and the partitions' west pins for the wires into them
set strip_gap 0.54

# power grid
set pdn_script flow/top_pdn.tcl
set strap_pitch 5.4
set m5_strap {0.12 0.072 0.300}
set m6_strap {0.288 0.096 0.513}
set m7_strap {0.544 0.544 1.0}
set m7_pitch 10.8
set memory_strap_offset 1.0
# the top's M5 and M6 straps stop this far east of the partitions' east pins, which the nets reach on M4 and M6
set east_strap_gap 3.0
# the strip has no M5 or M6, so a narrow M7 pair over its rows feeds its rails
set strip_m7_strap {0.16 0.072}

# placement
set place_density 0.60
# scan_clk meets the test muxes at the east entry and the partitions' scan_clk pins
set case_clock_ports {scan_clk BUFx4f_ASAP7_75t_L}

# scan
# bits 0 to 63 belong to the partitions' own chains
set scan_domains {core_clk acq_clk}
set scan_bits {}
for {set bit 64} {$bit < 88} {incr bit} {
  lappend scan_bits $bit
}

# clock tree
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# planned trunks of the top
set clock_trunks {core_clk acq_clk}
set trunk_cell BUFx16f_ASAP7_75t_L
# a tap drives its band's local tree over the band's width: as a BUFx12f it had 77 ps of slew on the estimate
set trunk_tap_cell BUFx16f_ASAP7_75t_L
set trunk_entry_inset 2.0
set trunk_entry_step 2.0
set trunk_repeater_spacing 80.0
# the trunks stand east of the first whole M5 strap pair past the partitions: the strap gap cut the VSS strap of the pair
# at 3.0 um, so that the rails from the partition edge to 8.4 um east of it are fed from the east alone, and the four
# trunk buffers that stood there at 2.0 um steps dropped VSS by 2.19% (record saloum_top_3); half a strap pitch apart,
# the four trunks share two strap pairs
set trunk_spine_offset 8.4
set trunk_spine_step 2.7
# the top's registers are balanced to the partition's registers, which lie behind its clock pins by the mean insertion
# of the routed partition at SS with the late derate; the partition's build writes it (scripts/write_clock_lag.sh)
set register_clock_lag_file $partition_build/clock_lag.tcl
set trunk_delay_cell BUFx4_ASAP7_75t_R
set trunk_delay_tolerance 10.0
set trunk_max_delay_buffers 24
set clock_gate_bands 2
set clock_net_fanout 8
# the clock slew limit is 60 ps at TT; the placement estimate at SS read 54 ps where the routed TT slew was 81 ps on the
# last top's worst leaf, so leaf registers are held to 40 ps at SS on the estimate, and a repeater serves the registers
# within 20 um of the slowest
set clock_leaf_slew 40.0
set clock_leaf_reach 20.0
# each clock gate and each band's plain buffer drives up to 8 registers within 25 um itself, and others through leaf
# buffers of up to 28 registers within 25 um, and takes a copy of itself for each further 4 leaves (flow/top_clock.tcl,
# register roots); leaves of 36 registers within 30 um, as in the partition, left 15 leaves over 40 ps of clock slew
set register_roots {cell ICGx5_ASAP7_75t_L leaf_cell BUFx16f_ASAP7_75t_L direct 8 leaf 28 diameter 25.0 root_leaves 4}
# the builder's trees below the taps cluster up to 30 sinks within 30 um
set tree_clusters {30 30}
set branch_delay_cell BUFx2_ASAP7_75t_R
set branch_delay_estimate 30.0
set branch_passes 3
# each branch's earliest register is padded to within branch_spread of the latest register, and no branch past it
set branch_spread 50.0
# padded at each net that drives registers (flow/top_clock.tcl, branches)
set branch_padding leaf

set hold_margin 6
# repair_design keeps this share of the slew limit free at global route and in shift, in percent: the routed top read
# up to 380 ps of slew at SS against 320 on lag bus nets that repair on the global routes had left under the limit
set repair_slew_margin 20
set hold_buffer_percent 20

# routing
set layer_adjustment 0.25
set route_threads 14
# the first top's router stalled at 99 markers from its eighth iteration on (76 of them M6 shorts at the partition edge,
# since cleared from the straps); the resized top had 27 markers after its fourth iteration and one from its fifth on,
# each later iteration taking seconds, so the router gets 20 iterations. A level with an iteration limit goes on with
# the markers that are left, and sign-off's DRC and routing checks read them
set route_end_iteration 20
# a gap takes fill of its neighbours' implant, so every flavour is offered
set fill_cells {}
foreach flavour $flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
