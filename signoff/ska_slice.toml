include = "signoff/ska_slice.limits.toml"
design = "designs/ska_slice.json"

[files]
synth = "build/ska_slice/1_synth.v"
odb = "build/ska_slice/6_final.odb"
gds = "build/ska_slice/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ska_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ska_slice.shift.sdc"]

# SLICE PORT BUDGETS
# The first budget gives the outside 60% of the period on every port.
[[timing.port]]
name = ["ring_in*", "ring_out*", "scan_ring_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
