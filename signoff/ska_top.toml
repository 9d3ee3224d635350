include = "signoff/ska_top.limits.toml"
design = "designs/ska_top.json"

[files]
synth = "build/ska_top/synth.v"
odb = "build/ska_top/final.odb"
gds = "build/ska_top/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "ska_slice"
lef = "build/ska_slice/views/ska_slice.lef"
gds = "build/ska_slice/final.gds"
lib = { slow = "build/ska_slice/views/ska_slice_SS.lib", typical = "build/ska_slice/views/ska_slice_TT.lib", fast = "build/ska_slice/views/ska_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ska_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ska_top.shift.sdc"]
