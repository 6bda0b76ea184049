create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test_mode high selects scan_clk at every scan clock mux
set_case_analysis 1 [get_ports test_mode]
# scan_en high makes every scan flop take SI
set_case_analysis 1 [get_ports scan_en]
# the lane clocks reach only the partitions' lane_clk pins, whose own test muxes pass scan_clk in test mode, so no
# shift path uses them; held low here, so that the pins that the partition's view marks as clocks are not unclocked
set_case_analysis 0 [get_ports {lane_clk*}]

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

# every port, scan_clk
# the functional clock ports are plain inputs here, stopped at the clock muxes
set scan [at_mean_arrival scan_clk]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {test_mode scan_en}} {
    lappend inputs $port
  }
}
set_input_delay {*}$scan -max 4000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 4000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
