include = "signoff/saloum_lane.limits.toml"
design = "designs/saloum_lane.json"

[files]
synth = "build/saloum_lane/synth.v"
odb = "build/saloum_lane/final.odb"
gds = "build/saloum_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/saloum_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saloum_lane_shift.sdc"]

# partition port budgets, derived in the specification's section on port budgets
[[timing.port]]
name = ["lane_data*", "lane_valid"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["acq_in*"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["acq_out*"]
modes = ["func"]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["acq_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.52]

[[timing.port]]
name = ["lag_data*", "own_data*", "lag_valid", "mac_*", "cfg_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["err_*", "eb_level*", "dump_*", "stat_*"]
modes = ["func"]
output_ns = [0.0, 0.60]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
