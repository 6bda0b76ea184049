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
against = "pin"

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

# scan flops replace the plain ones at the floorplan and the chains are stitched after placement, so scan_out is rewired
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched in placement order after detailed placement; the RTL ties scan_out low"

# crossings between lane_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge", "u_config.request", "u_elastic_buffer.read_gray", "u_elastic_buffer.write_gray", "u_status.acknowledge", "u_status.request"]
reason = "Gray pointers of the elastic buffer and the toggles of the configuration and status handshakes, each into a sync_2ff"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
to = ["u_lane_reset_sync.stage_meta"]
reason = "the lane reset is an outside pin, asynchronous to every clock"

[[crossing]]
scheme = "reset"
from = ["core_reset_n", "lane_reset_n"]
reason = "each domain's reset is bridged into the other one through a reset_sync, which clears the elastic buffer and the handshakes as a unit"

[[crossing]]
scheme = "qualified"
from = ["u_status.held"]
to = ["u_status.stat_edges", "u_status.stat_lock", "u_status.stat_overflow"]
reason = "status words held in lane_clk and taken into core_clk when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.storage"]
to = ["u_elastic_buffer.read_data"]
reason = "buffer words read only at entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "qualified"
from = ["u_config.held"]
to = ["u_config.lane_cfg"]
reason = "configuration word held in core_clk and loaded into lane_clk when the synchronized request toggles"

# scan_out in func, against the clock of each chain's last flop
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.48]
