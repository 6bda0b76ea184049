create_clock -name core_clock -period 1500 [get_ports clk]
set_propagated_clock [get_clocks core_clock]
set_clock_uncertainty -setup 30 [get_clocks core_clock]
set_clock_uncertainty -hold 8 [get_clocks core_clock]
set_input_delay -max 60 -clock core_clock [get_ports {req_val resp_rdy reset req_msg[*]}]
set_input_delay -min 150 -clock core_clock [get_ports {req_val resp_rdy reset req_msg[*]}]
set_output_delay 60 -clock core_clock [all_outputs]
set_load 4 [all_outputs]

# the clock held at the root of the second block's tree: none of its registers has a clock
set_case_analysis 0 [get_pins u_lane1/clkbuf_0_clk/A]
