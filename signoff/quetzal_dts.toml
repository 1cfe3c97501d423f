include = "signoff/quetzal_dts.limits.toml"
design = "design.json"

[files]
synth = "build/quetzal_dts/synth.v"
def = "build/quetzal_dts/final.def"
gds = "build/quetzal_dts/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]
