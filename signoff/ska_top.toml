include = "signoff/ska_top.limits.toml"
design = "designs/ska_top.json"

[files]
synth = "build/ska_top/1_synth.v"
odb = "build/ska_top/6_final.odb"
gds = "build/ska_top/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "ska_slice"
lef = "build/ska_slice/ska_slice.lef"
gds = "build/ska_slice/6_final.gds"
lib = { slow = "build/ska_slice/ska_slice_SS.lib", typical = "build/ska_slice/ska_slice_TT.lib", fast = "build/ska_slice/ska_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ska_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ska_top.shift.sdc"]

# PORTS THE SPECIFICATION LEAVES TO THE PROJECT
[[timing.port]]
name = ["scan_*", "core_clk", "ring_clk", "core_rst_n", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
