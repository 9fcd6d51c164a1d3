include = "signoff/hzc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/hzc/synth.v"
odb = "build/hzc/final.odb"
gds = "build/hzc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
