# Flat timing of the top with its partitions in func: the partitions' own clock crossings
# read after constraints/saloum_func.sdc by scripts/flat_timing.tcl, and by nothing else. Flat, the top's SDC is the only
# one read, and it has no path between a lane clock and core_clk of its own, since every such crossing lies inside a
# partition. The partition's SDC (constraints/saloum_lane_func.sdc, section "lane_clk and core_clk") bounds those
# paths to one period and takes them out of hold, because the elastic buffer pointers, both handshakes and the reset
# bridges cross between the two asynchronous clocks through synchronizers; these lines restate it for each lane's clock
for {set lane 0} {$lane < 8} {incr lane} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
  set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
}
