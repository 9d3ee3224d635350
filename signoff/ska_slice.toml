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

# SCAN
# The chains are stitched after placement; the RTL holds the scan ports, with
# the outputs tied low. Functional mode holds the scan enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "scan flops and chains are added by the flow after placement; the shift simulation of make check-scan-shift tests shift mode"

# CLOCK-DOMAIN CROSSINGS
# The ring node's four-phase handshake (plan, Clocks, resets and modes).
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ack", "u_ring_node.request"]
reason = "request and acknowledge of the four-phase handshake, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_write", "u_ring_node.cfg_addr", "u_ring_node.cfg_wdata"]
reason = "command held by the ring side from before the request rises until the acknowledge falls; the core side reads it only under cfg_valid, which follows the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_data"]
to = ["u_ring_node.response_data"]
reason = "read data held by the core side from its sample until the request falls; the ring side captures it only when the synchronised acknowledge is seen"

# STRUCTURE
# Key lanes are bytes that carry 7-bit keys (specification, Key-region port).
[[allow]]
what = "constant_output"
names = ["mem_cmd_data[7]", "mem_cmd_data[15]", "mem_cmd_data[23]", "mem_cmd_data[31]", "mem_cmd_data[39]", "mem_cmd_data[47]", "mem_cmd_data[55]", "mem_cmd_data[63]", "mem_cmd_data[71]", "mem_cmd_data[79]", "mem_cmd_data[87]", "mem_cmd_data[95]", "mem_cmd_data[103]", "mem_cmd_data[111]", "mem_cmd_data[119]", "mem_cmd_data[127]"]
reason = "bit 7 of each byte lane of a written-back line is zero: a lane carries a 7-bit key"

[[allow]]
what = "constant_output"
names = ["mem_cmd_entry[4]", "mem_cmd_entry[5]"]
reason = "the port's entry field is 6 bits wide for the top; a slice has 16 in-flight entries, so its upper two bits are zero"

[[allow]]
what = "constant_output"
names = ["rsp_data[2]"]
reason = "the top bit of the 3-bit response status: the slice answers with status 0 to 3 only"

[[allow]]
what = "unread_input"
names = ["mem_fill_data[7]", "mem_fill_data[15]", "mem_fill_data[23]", "mem_fill_data[31]", "mem_fill_data[39]", "mem_fill_data[47]", "mem_fill_data[55]", "mem_fill_data[63]", "mem_fill_data[71]", "mem_fill_data[79]", "mem_fill_data[87]", "mem_fill_data[95]", "mem_fill_data[103]", "mem_fill_data[111]", "mem_fill_data[119]", "mem_fill_data[127]"]
reason = "bit 7 of each byte lane of a fill line: a lane carries a 7-bit key"

[[allow]]
what = "unread_input"
names = ["spare_rdata[122]", "spare_rdata[123]", "spare_rdata[124]", "spare_rdata[125]", "spare_rdata[126]", "spare_rdata[127]"]
reason = "a spare bank word holds 120 bits of data and 26-bit tag fields; its top six bits are not used"
