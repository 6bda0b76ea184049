# Saloum-LJC top, from the specification
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram7_128x64 = 1.0
fakeram_256x64 = 1.5

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["lane_clk*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["acq_clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["lane_data*", "lane_valid*"]
modes = ["func"]
input_ns = [0.0, 0.35]
against = "pin"

[[timing.port]]
name = ["acq_in_*"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["acq_out_*"]
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_search_cycles"
max = 17408

[[goal]]
figure = "die_area_um2"
max = 80000
