create_clock -name lane_clk -period 1000 [get_ports lane_clk]
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name acq_clk -period 800 [get_ports acq_clk]
set_clock_uncertainty -setup 30 [get_clocks {lane_clk core_clk}]
set_clock_uncertainty -setup 24 [get_clocks acq_clk]
set_clock_uncertainty -hold 8 [get_clocks {lane_clk core_clk acq_clk}]

# test_mode low selects the functional clocks at the scan clock muxes
set_case_analysis 0 [get_ports test_mode]
# scan_en low makes every scan flop take D
set_case_analysis 0 [get_ports scan_en]
# the tester holds scan_clk and scan_in low outside shift
set_case_analysis 0 [get_ports {scan_clk scan_in[*]}]

# ocv
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# samples, lane_clk
# the digitizer launches the samples from the lane_clk edge that it forwards, so they are timed from the clock at the
# port; the top's strip gives data and clock one buffer each ahead of this partition, and the budget takes their
# difference in delay (data less clock), which is 0 until the routed top measures it
set strip_skew 0
set samples [get_ports {lane_data[*] lane_valid}]
set_input_delay -clock lane_clk -max [expr {350 + $strip_skew}] $samples
set_input_delay -clock lane_clk -min 0 $samples

# lane reset, asynchronous to every clock
set lane [at_mean_arrival lane_clk]
set_input_delay {*}$lane 0 [get_ports lane_rst_n]
# the lane reset is asserted asynchronously and meets lane_clk only in its synchronizer, so it is bounded instead of timed
set_max_delay 1000 -ignore_clock_latency -from [get_ports lane_rst_n]
# the synchronizer absorbs any hold miss of the asynchronous reset
set_false_path -hold -from [get_ports lane_rst_n]

# pass-through stage, acq_clk
set acq [at_mean_arrival acq_clk]
set_input_delay {*}$acq -max 400 [get_ports {acq_in[*]}]
# the top drives acq_in straight from its own ports, with no buffer on the abutting nets, and its acq_clk reaches
# this pin about when it reaches the top's registers, so hold counts from the pin and the insertion is taken out
lassign [::clock_arrival::measure acq_clk] name pins means
set acq_insertion [expr {[dict size $means] ? [sta::time_sta_ui [tcl::mathfunc::min {*}[dict values $means]]] : 0.0}]
set_input_delay {*}$acq -min [expr {-$acq_insertion}] [get_ports {acq_in[*]}]
set_output_delay {*}$acq -max 480 [get_ports {acq_out[*]}]
set_output_delay {*}$acq -min 0 [get_ports {acq_out[*]}]
set_input_delay {*}$acq -max 520 [get_ports acq_rst_n]
set_input_delay {*}$acq -min 0 [get_ports acq_rst_n]

# core interface, core_clk
set core [at_mean_arrival core_clk]
set broadcast [get_ports {lag_data[*] own_data[*] lag_valid mac_clear mac_dump}]
set_input_delay {*}$core -max 650 $broadcast
set_input_delay {*}$core -min 0 $broadcast
# core_rst_n arrives synchronized and is timed like the configuration
set config [get_ports {cfg_data[*] cfg_write core_rst_n}]
set_input_delay {*}$core -max 650 $config
set_input_delay {*}$core -min 0 $config
set results [get_ports {err_data[*] err_valid eb_level[*] dump_data[*] dump_valid stat_*}]
set_output_delay {*}$core -max 600 $results
set_output_delay {*}$core -min 0 $results

# lane_clk and core_clk
# the elastic buffer pointers, both handshakes and the reset bridges cross between these asynchronous clocks, so each path is bounded to one period and has no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]

# scan_out, each bit against the clock of its chain
# flow/scan.tcl splits the chains by domain from the flop counts (bits 0 to 2 lane_clk, 3 to 6 core_clk, 7 acq_clk),
# and in func the last flop of each chain drives its bit, which the top passes straight to its own port
# every bit takes the 480 ps output delay of acq_out, which leaves the acq_clk chain its 320 ps and the others more
set_output_delay {*}$lane -max 480 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$lane -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -max 480 [get_ports {scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$acq -max 480 [get_ports {scan_out[7]}]
set_output_delay {*}$acq -min 0 [get_ports {scan_out[7]}]
