include = "signoff/ska_top.limits.toml"
design = "designs/ska_top.json"


[[mode]]
name = "func"
sdc = ["constraints/ska_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ska_top.shift.sdc"]

# Ports that the locked budgets leave out: scan, clocks and the asynchronous
# resets, with the budgets of the specification (Timing budgets).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[files]
synth = "build/ska_top/1_synth.v"
odb = "build/ska_top/6_1_final.odb"
gds = "build/ska_top/ska_top.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "ska_slice"
lef = "build/ska_slice/ska_slice.lef"
gds = "build/ska_slice/ska_slice.gds"
lib = { slow = "build/ska_slice/ska_slice_SS.lib", typical = "build/ska_slice/ska_slice_TT.lib", fast = "build/ska_slice/ska_slice_FF.lib" }

[[coverage.exclude]]
module = "ska_slice_pipeline"
text = ["end else if (s7_op.spare_macro <= 3'd4) begin"]
reason = "the copy sequencer ignores a SPARE_CMD whose macro code is above 4, so no copy op reaches a slice with such a code"

# SCAN
# The chains are stitched after placement, through the top's own segment and
# the slices in ring order; the RTL holds the scan ports, with the outputs
# tied low. Functional mode holds the scan enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "scan flops and chains are added by the flow after placement; the shift simulation of make check-scan-shift tests shift mode"

# CLOCK-DOMAIN CROSSINGS
# The top's ring node, as in the slice: its four-phase handshake
# (plan, Clocks, resets and modes).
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

# Resets: each asynchronous reset input reaches only its synchronisers
# (plan, Clocks, resets and modes).
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_control.u_ring_core_sync.meta", "u_reset_control.u_ring_sync.meta"]
reason = "the ring reset is asserted asynchronously and released through a two-stage synchroniser in each clock domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_control.u_core_sync.meta"]
reason = "the core reset is asserted asynchronously and released through a two-stage synchroniser"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["dram_cmd_data[7]", "dram_cmd_data[15]", "dram_cmd_data[23]", "dram_cmd_data[31]", "dram_cmd_data[39]", "dram_cmd_data[47]", "dram_cmd_data[55]", "dram_cmd_data[63]", "dram_cmd_data[71]", "dram_cmd_data[79]", "dram_cmd_data[87]", "dram_cmd_data[95]", "dram_cmd_data[103]", "dram_cmd_data[111]", "dram_cmd_data[119]", "dram_cmd_data[127]"]
reason = "bit 7 of each byte lane of a written-back line is zero: a lane carries a 7-bit key"

[[allow]]
what = "constant_output"
names = ["dram_cmd_tag[4]", "dram_cmd_tag[5]"]
reason = "the tag is the slice number over the slice's 6-bit entry field; a slice has 16 in-flight entries, so the field's upper two bits are zero"

[[allow]]
what = "constant_output"
names = ["rsp_data[2]"]
reason = "the top bit of the 3-bit response status: statuses run from 0 to 3 only (interface note, Response status)"
