set top saloum_lane
set macros {}
set blackboxes {}

# synthesis
set hierarchical 1
set abc_delay 750

# floorplan
set floorplan_script flow/lane_floorplan.tcl
# routed cell area of the first full build (record saloum_lane_signoff_3), as the utilization check counts it
set routed_cell_area 3468.0
set utilization 0.58
set aspect [expr {131.0 / 45.6}]
set core_margin {0.54 0.27}
set west_ports {^lane_ ^acq_in}
set pin_layers {M4 M6}
set max_layer M6
set macro_halo 2.0

# power grid
set pdn_script flow/lane_pdn.tcl
set strap_pitch 5.4
set m5_strap {0.12 0.072 0.300}
set m6_strap {0.288 0.096 0.513}

# placement
set place_density 0.68
# scan_clk meets the three scan clock muxes beside its pin
set case_clock_ports {scan_clk BUFx4f_ASAP7_75t_L}

# scan
set scan_domains {lane_clk core_clk acq_clk}
set scan_bits {0 1 2 3 4 5 6 7}

# clock tree
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# leaves of up to 30 registers within 30 um, one level fewer than the builder's clusters of 12
set tree_clusters {30 30}
# every clock gate is an ICGx5 that drives up to 8 registers itself, or leaf buffers of up to 36 registers each
set gated_branches {cell ICGx5_ASAP7_75t_L direct 8 leaf 36}
# a series buffer of an offset drives up to 30 registers, which took a BUFx2 to 69 ps of clock slew at TT
set offset_series BUFx4_ASAP7_75t_SL
set hold_margin 6
set hold_buffer_percent 20

# routing
# the port buffers along the east edge overflowed M2 and M4 by one track in 17 gcells at 0.25
set layer_adjustment 0.20
# detailed routing of the partition runs alone on the machine's 15 cores, with three left for the rest
set route_threads 12
# a gap takes fill of its neighbours' implant, so every flavour is offered
set fill_cells {}
foreach flavour $flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
