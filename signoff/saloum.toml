include = "signoff/saloum.limits.toml"
design = "design.json"

[files]
synth = "build/saloum/synth.v"
odb = "build/saloum/final.odb"
gds = "build/saloum/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/saloum_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saloum_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "saloum_lane"
lef = "build/saloum_lane/saloum_lane.lef"
gds = "build/saloum_lane/final.gds"
lib = { slow = "build/saloum_lane/saloum_lane_ss.lib", fast = "build/saloum_lane/saloum_lane_ff.lib", typical = "build/saloum_lane/saloum_lane_tt.lib" }

# scan flops replace the plain ones at the floorplan and the chains are stitched after placement, so scan_out is rewired
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched in placement order after detailed placement; the RTL ties scan_out low"

# shift mode port budgets, against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan_out in func, against the clock of each chain's last flop
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.36]

# reset inputs
# func only, because shift mode holds scan_en high and only moves the chains
# a lane reset meets no flip-flop at the top, so it is listed as other and its synchronizer is judged at the partition
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage_meta"]
modes = ["func"]
reason = "the core reset is an outside pin, asynchronous to every clock, synchronized once at the top beside the core_clk root and sent to the partitions as a timed signal"

[[crossing]]
scheme = "reset"
from = ["acq_rst_n"]
to = ["u_acq_reset.stage_meta"]
modes = ["func"]
reason = "the acq reset is an outside pin, asynchronous to every clock, synchronized once at the top beside the acq_clk root and sent to the partitions as a timed signal"

[[crossing]]
scheme = "other"
from = ["lane_rst_n0"]
to = ["u_lane0.lane_rst_n"]
modes = ["func"]
reason = "lane reset 0 is an outside pin, asynchronous to every clock, that the top wires straight to the lane_rst_n pin of partition 0, and the synchronizer inside the hardened partition is held to the reset scheme by the partition's own crossings check"

[[crossing]]
scheme = "other"
from = ["lane_rst_n1"]
to = ["u_lane1.lane_rst_n"]
modes = ["func"]
reason = "lane reset 1 is an outside pin, asynchronous to every clock, that the top wires straight to the lane_rst_n pin of partition 1, and the synchronizer inside the hardened partition is held to the reset scheme by the partition's own crossings check"

[[crossing]]
scheme = "other"
from = ["lane_rst_n2"]
to = ["u_lane2.lane_rst_n"]
modes = ["func"]
reason = "lane reset 2 is an outside pin, asynchronous to every clock, that the top wires straight to the lane_rst_n pin of partition 2, and the synchronizer inside the hardened partition is held to the reset scheme by the partition's own crossings check"

[[crossing]]
scheme = "other"
from = ["lane_rst_n3"]
to = ["u_lane3.lane_rst_n"]
modes = ["func"]
reason = "lane reset 3 is an outside pin, asynchronous to every clock, that the top wires straight to the lane_rst_n pin of partition 3, and the synchronizer inside the hardened partition is held to the reset scheme by the partition's own crossings check"

[[crossing]]
scheme = "other"
from = ["lane_rst_n4"]
to = ["u_lane4.lane_rst_n"]
modes = ["func"]
reason = "lane reset 4 is an outside pin, asynchronous to every clock, that the top wires straight to the lane_rst_n pin of partition 4, and the synchronizer inside the hardened partition is held to the reset scheme by the partition's own crossings check"

[[crossing]]
scheme = "other"
from = ["lane_rst_n5"]
to = ["u_lane5.lane_rst_n"]
modes = ["func"]
reason = "lane reset 5 is an outside pin, asynchronous to every clock, that the top wires straight to the lane_rst_n pin of partition 5, and the synchronizer inside the hardened partition is held to the reset scheme by the partition's own crossings check"

[[crossing]]
scheme = "other"
from = ["lane_rst_n6"]
to = ["u_lane6.lane_rst_n"]
modes = ["func"]
reason = "lane reset 6 is an outside pin, asynchronous to every clock, that the top wires straight to the lane_rst_n pin of partition 6, and the synchronizer inside the hardened partition is held to the reset scheme by the partition's own crossings check"

[[crossing]]
scheme = "other"
from = ["lane_rst_n7"]
to = ["u_lane7.lane_rst_n"]
modes = ["func"]
reason = "lane reset 7 is an outside pin, asynchronous to every clock, that the top wires straight to the lane_rst_n pin of partition 7, and the synchronizer inside the hardened partition is held to the reset scheme by the partition's own crossings check"
