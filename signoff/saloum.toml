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
