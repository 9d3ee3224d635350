include = "signoff/ska_slice.limits.toml"
design = "designs/ska_slice.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
