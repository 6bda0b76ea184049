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
