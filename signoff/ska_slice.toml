include = "signoff/ska_slice.limits.toml"
design = "designs/ska_slice.json"

[files]
synth = "build/ska_slice/synth.v"
odb = "build/ska_slice/final.odb"
gds = "build/ska_slice/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ska_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ska_slice.shift.sdc"]
