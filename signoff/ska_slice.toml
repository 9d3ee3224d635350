include = "signoff/ska_slice.limits.toml"
design = "designs/ska_slice.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ska_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ska_slice.shift.sdc"]

# Port budgets of the specification (Timing budgets): 60% of the period
# outside the slice on every core_clk port, and 3 ns of the ring_clk period
# on the ring ports.
[[timing.port]]
name = ["ring_*", "scan_ring_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[files]
synth = "build/ska_slice/1_synth.v"
odb = "build/ska_slice/6_1_final.odb"
gds = "build/ska_slice/ska_slice.gds"

[[coverage.exclude]]
module = "ska_slice_pipeline"
text = ["end else if (s7_op.spare_macro <= 3'd4) begin"]
reason = "the copy sequencer ignores a SPARE_CMD whose macro code is above 4, so no copy op reaches a slice with such a code"
