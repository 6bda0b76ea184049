set lanes {0 1 2 3 4 5 6 7}

create_clock -name core_clk -period 1000 [get_ports core_clk]
foreach lane $lanes {
  create_clock -name lane_clk$lane -period 1000 [get_ports lane_clk$lane]
}
create_clock -name acq_clk -period 800 [get_ports acq_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk lane_clk*}]
set_clock_uncertainty -setup 24 [get_clocks acq_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# test_mode low selects the functional clocks at the scan clock muxes
set_case_analysis 0 [get_ports test_mode]
# scan_en low makes every scan flop take D
set_case_analysis 0 [get_ports scan_en]
# the tester holds scan_clk and scan_in low outside shift
set_case_analysis 0 [get_ports {scan_clk scan_in[*]}]

# ocv
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# the SRAM views are typical only, so their cells carry 10% instead of 5%
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# samples, lane_clk0 to lane_clk7
# each digitizer launches its samples from the lane_clkN edge that it forwards, so they are timed from the clock at the port
foreach lane $lanes {
  set samples [get_ports "lane_data$lane\[*\] lane_valid$lane"]
  set_input_delay -clock lane_clk$lane -max 350 $samples
  set_input_delay -clock lane_clk$lane -min 0 $samples
}

# lane resets, asynchronous to every clock
foreach lane $lanes {
  set_input_delay -clock lane_clk$lane 0 [get_ports lane_rst_n$lane]
}
# each lane reset goes straight to its partition's synchronizer, so it is bounded instead of timed
set_max_delay 1000 -ignore_clock_latency -from [get_ports lane_rst_n*]
# the synchronizers absorb any hold miss of the asynchronous resets
set_false_path -hold -from [get_ports lane_rst_n*]

# pass-through bus, acq_clk
set acq [at_mean_arrival acq_clk]
set_input_delay {*}$acq -max 400 [get_ports {acq_in_data[*] acq_in_ctrl[*]}]
set_input_delay {*}$acq -min 0 [get_ports {acq_in_data[*] acq_in_ctrl[*]}]
set_output_delay {*}$acq -max 360 [get_ports {acq_out_data[*] acq_out_ctrl[*]}]
set_output_delay {*}$acq -min 0 [get_ports {acq_out_data[*] acq_out_ctrl[*]}]

# streams, core_clk
set core [at_mean_arrival core_clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core -max 450 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 450 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# core and acq resets, asynchronous to every clock
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock acq_clk 0 [get_ports acq_rst_n]
# both resets meet their clocks only in the synchronizers at the top, so they are bounded instead of timed
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n acq_rst_n}]
# the synchronizers absorb any hold miss of the asynchronous resets
set_false_path -hold -from [get_ports {core_rst_n acq_rst_n}]

# scan_out in func, each bit against the clock of its chain
# the tester reads scan_out only in shift, and in func each bit carries its chain's last flop under the 360 ps budget of
# the other east-edge outputs of the acq stages, which fits the 800 ps acq_clk as well

# the top's own chains
# flow/scan.tcl gives the chains to the domains by their flop counts, 23 to core_clk (bits 64 to 86) and 1 to acq_clk (bit 87)
set top_core_names {}
for {set bit 64} {$bit <= 86} {incr bit} {
  lappend top_core_names "scan_out\[$bit\]"
}
set top_core_bits [get_ports $top_core_names]
set_output_delay {*}$core -max 360 $top_core_bits
set_output_delay {*}$core -min 0 $top_core_bits
set_output_delay {*}$acq -max 360 [get_ports {scan_out[87]}]
set_output_delay {*}$acq -min 0 [get_ports {scan_out[87]}]

# the partitions' chains
# each partition's chains 0 to 2 are lane_clk, 3 to 6 core_clk and 7 acq_clk, and pass straight to bits 8N to 8N+7
foreach lane $lanes {
  set base [expr {8 * $lane}]
  set lane_bits [get_ports [lmap bit {0 1 2} {format "scan_out\[%d\]" [expr {$base + $bit}]}]]
  set core_bits [get_ports [lmap bit {3 4 5 6} {format "scan_out\[%d\]" [expr {$base + $bit}]}]]
  set acq_bits [get_ports [format "scan_out\[%d\]" [expr {$base + 7}]]]
  set_output_delay {*}[at_mean_arrival lane_clk$lane] -max 360 $lane_bits
  set_output_delay {*}[at_mean_arrival lane_clk$lane] -min 0 $lane_bits
  set_output_delay {*}$core -max 360 $core_bits
  set_output_delay {*}$core -min 0 $core_bits
  set_output_delay {*}$acq -max 360 $acq_bits
  set_output_delay {*}$acq -min 0 $acq_bits
}
