include = "signoff/ska_top.limits.toml"
design = "designs/ska_top.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "ska_slice"
lef = "build/ska_slice/ska_slice.lef"
gds = "build/ska_slice/ska_slice.gds"
lib = { slow = "build/ska_slice/ska_slice_slow.lib", typical = "build/ska_slice/ska_slice_typical.lib", fast = "build/ska_slice/ska_slice_fast.lib" }
