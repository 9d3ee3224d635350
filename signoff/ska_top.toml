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

# POWER
# The mesh is fed at the bumps only. The feed points are written by
# flow/scripts/bumps.tcl from the top's grid (make bumps), up to END BUMPS.
[power]
# BEGIN BUMPS
sources.VDD = [
  ["M9", 9.560, 17.820],
  ["M9", 9.560, 21.820],
  ["M9", 9.560, 25.820],
  ["M9", 9.560, 29.820],
  ["M9", 9.560, 33.820],
  ["M9", 89.560, 17.820],
  ["M9", 89.560, 21.820],
  ["M9", 89.560, 25.820],
  ["M9", 89.560, 29.820],
  ["M9", 89.560, 33.820],
  ["M9", 169.560, 17.820],
  ["M9", 169.560, 21.820],
  ["M9", 169.560, 25.820],
  ["M9", 169.560, 29.820],
  ["M9", 169.560, 33.820],
  ["M9", 249.560, 17.820],
  ["M9", 249.560, 21.820],
  ["M9", 249.560, 25.820],
  ["M9", 249.560, 29.820],
  ["M9", 249.560, 33.820],
  ["M9", 329.560, 17.820],
  ["M9", 329.560, 21.820],
  ["M9", 329.560, 25.820],
  ["M9", 329.560, 29.820],
  ["M9", 329.560, 33.820],
  ["M9", 409.560, 17.820],
  ["M9", 409.560, 21.820],
  ["M9", 409.560, 25.820],
  ["M9", 409.560, 29.820],
  ["M9", 409.560, 33.820],
  ["M9", 489.560, 17.820],
  ["M9", 489.560, 21.820],
  ["M9", 489.560, 25.820],
  ["M9", 489.560, 29.820],
  ["M9", 489.560, 33.820],
  ["M9", 569.560, 17.820],
  ["M9", 569.560, 21.820],
  ["M9", 569.560, 25.820],
  ["M9", 569.560, 29.820],
  ["M9", 569.560, 33.820],
  ["M9", 649.560, 17.820],
  ["M9", 649.560, 21.820],
  ["M9", 649.560, 25.820],
  ["M9", 649.560, 29.820],
  ["M9", 649.560, 33.820],
  ["M9", 729.560, 17.820],
  ["M9", 729.560, 21.820],
  ["M9", 729.560, 25.820],
  ["M9", 729.560, 29.820],
  ["M9", 729.560, 33.820],
  ["M9", 49.560, 57.820],
  ["M9", 49.560, 61.820],
  ["M9", 49.560, 65.820],
  ["M9", 49.560, 69.820],
  ["M9", 49.560, 73.820],
  ["M9", 129.560, 57.820],
  ["M9", 129.560, 61.820],
  ["M9", 129.560, 65.820],
  ["M9", 129.560, 69.820],
  ["M9", 129.560, 73.820],
  ["M9", 209.560, 57.820],
  ["M9", 209.560, 61.820],
  ["M9", 209.560, 65.820],
  ["M9", 209.560, 69.820],
  ["M9", 209.560, 73.820],
  ["M9", 289.560, 57.820],
  ["M9", 289.560, 61.820],
  ["M9", 289.560, 65.820],
  ["M9", 289.560, 69.820],
  ["M9", 289.560, 73.820],
  ["M9", 369.560, 57.820],
  ["M9", 369.560, 61.820],
  ["M9", 369.560, 65.820],
  ["M9", 369.560, 69.820],
  ["M9", 369.560, 73.820],
  ["M9", 449.560, 57.820],
  ["M9", 449.560, 61.820],
  ["M9", 449.560, 65.820],
  ["M9", 449.560, 69.820],
  ["M9", 449.560, 73.820],
  ["M9", 529.560, 57.820],
  ["M9", 529.560, 61.820],
  ["M9", 529.560, 65.820],
  ["M9", 529.560, 69.820],
  ["M9", 529.560, 73.820],
  ["M9", 609.560, 57.820],
  ["M9", 609.560, 61.820],
  ["M9", 609.560, 65.820],
  ["M9", 609.560, 69.820],
  ["M9", 609.560, 73.820],
  ["M9", 689.560, 57.820],
  ["M9", 689.560, 61.820],
  ["M9", 689.560, 65.820],
  ["M9", 689.560, 69.820],
  ["M9", 689.560, 73.820],
  ["M9", 769.560, 57.820],
  ["M9", 769.560, 61.820],
  ["M9", 769.560, 65.820],
  ["M9", 769.560, 69.820],
  ["M9", 769.560, 73.820],
  ["M9", 9.560, 97.820],
  ["M9", 9.560, 101.820],
  ["M9", 9.560, 105.820],
  ["M9", 9.560, 109.820],
  ["M9", 9.560, 113.820],
  ["M9", 89.560, 97.820],
  ["M9", 89.560, 101.820],
  ["M9", 89.560, 105.820],
  ["M9", 89.560, 109.820],
  ["M9", 89.560, 113.820],
  ["M9", 169.560, 97.820],
  ["M9", 169.560, 101.820],
  ["M9", 169.560, 105.820],
  ["M9", 169.560, 109.820],
  ["M9", 169.560, 113.820],
  ["M9", 249.560, 97.820],
  ["M9", 249.560, 101.820],
  ["M9", 249.560, 105.820],
  ["M9", 249.560, 109.820],
  ["M9", 249.560, 113.820],
  ["M9", 329.560, 97.820],
  ["M9", 329.560, 101.820],
  ["M9", 329.560, 105.820],
  ["M9", 329.560, 109.820],
  ["M9", 329.560, 113.820],
  ["M9", 409.560, 97.820],
  ["M9", 409.560, 101.820],
  ["M9", 409.560, 105.820],
  ["M9", 409.560, 109.820],
  ["M9", 409.560, 113.820],
  ["M9", 489.560, 97.820],
  ["M9", 489.560, 101.820],
  ["M9", 489.560, 105.820],
  ["M9", 489.560, 109.820],
  ["M9", 489.560, 113.820],
  ["M9", 569.560, 97.820],
  ["M9", 569.560, 101.820],
  ["M9", 569.560, 105.820],
  ["M9", 569.560, 109.820],
  ["M9", 569.560, 113.820],
  ["M9", 649.560, 97.820],
  ["M9", 649.560, 101.820],
  ["M9", 649.560, 105.820],
  ["M9", 649.560, 109.820],
  ["M9", 649.560, 113.820],
  ["M9", 729.560, 97.820],
  ["M9", 729.560, 101.820],
  ["M9", 729.560, 105.820],
  ["M9", 729.560, 109.820],
  ["M9", 729.560, 113.820],
  ["M9", 49.560, 137.820],
  ["M9", 49.560, 141.820],
  ["M9", 49.560, 145.820],
  ["M9", 49.560, 149.820],
  ["M9", 49.560, 153.820],
  ["M9", 129.560, 137.820],
  ["M9", 129.560, 141.820],
  ["M9", 129.560, 145.820],
  ["M9", 129.560, 149.820],
  ["M9", 129.560, 153.820],
  ["M9", 209.560, 137.820],
  ["M9", 209.560, 141.820],
  ["M9", 209.560, 145.820],
  ["M9", 209.560, 149.820],
  ["M9", 209.560, 153.820],
  ["M9", 289.560, 137.820],
  ["M9", 289.560, 141.820],
  ["M9", 289.560, 145.820],
  ["M9", 289.560, 149.820],
  ["M9", 289.560, 153.820],
  ["M9", 369.560, 137.820],
  ["M9", 369.560, 141.820],
  ["M9", 369.560, 145.820],
  ["M9", 369.560, 149.820],
  ["M9", 369.560, 153.820],
  ["M9", 449.560, 137.820],
  ["M9", 449.560, 141.820],
  ["M9", 449.560, 145.820],
  ["M9", 449.560, 149.820],
  ["M9", 449.560, 153.820],
  ["M9", 529.560, 137.820],
  ["M9", 529.560, 141.820],
  ["M9", 529.560, 145.820],
  ["M9", 529.560, 149.820],
  ["M9", 529.560, 153.820],
  ["M9", 609.560, 137.820],
  ["M9", 609.560, 141.820],
  ["M9", 609.560, 145.820],
  ["M9", 609.560, 149.820],
  ["M9", 609.560, 153.820],
  ["M9", 689.560, 137.820],
  ["M9", 689.560, 141.820],
  ["M9", 689.560, 145.820],
  ["M9", 689.560, 149.820],
  ["M9", 689.560, 153.820],
  ["M9", 769.560, 137.820],
  ["M9", 769.560, 141.820],
  ["M9", 769.560, 145.820],
  ["M9", 769.560, 149.820],
  ["M9", 769.560, 153.820],
  ["M9", 9.560, 177.820],
  ["M9", 9.560, 181.820],
  ["M9", 9.560, 185.820],
  ["M9", 9.560, 189.820],
  ["M9", 9.560, 193.820],
  ["M9", 89.560, 177.820],
  ["M9", 89.560, 181.820],
  ["M9", 89.560, 185.820],
  ["M9", 89.560, 189.820],
  ["M9", 89.560, 193.820],
  ["M9", 169.560, 177.820],
  ["M9", 169.560, 181.820],
  ["M9", 169.560, 185.820],
  ["M9", 169.560, 189.820],
  ["M9", 169.560, 193.820],
  ["M9", 249.560, 177.820],
  ["M9", 249.560, 181.820],
  ["M9", 249.560, 185.820],
  ["M9", 249.560, 189.820],
  ["M9", 249.560, 193.820],
  ["M9", 329.560, 177.820],
  ["M9", 329.560, 181.820],
  ["M9", 329.560, 185.820],
  ["M9", 329.560, 189.820],
  ["M9", 329.560, 193.820],
  ["M9", 409.560, 177.820],
  ["M9", 409.560, 181.820],
  ["M9", 409.560, 185.820],
  ["M9", 409.560, 189.820],
  ["M9", 409.560, 193.820],
  ["M9", 489.560, 177.820],
  ["M9", 489.560, 181.820],
  ["M9", 489.560, 185.820],
  ["M9", 489.560, 189.820],
  ["M9", 489.560, 193.820],
  ["M9", 569.560, 177.820],
  ["M9", 569.560, 181.820],
  ["M9", 569.560, 185.820],
  ["M9", 569.560, 189.820],
  ["M9", 569.560, 193.820],
  ["M9", 649.560, 177.820],
  ["M9", 649.560, 181.820],
  ["M9", 649.560, 185.820],
  ["M9", 649.560, 189.820],
  ["M9", 649.560, 193.820],
  ["M9", 729.560, 177.820],
  ["M9", 729.560, 181.820],
  ["M9", 729.560, 185.820],
  ["M9", 729.560, 189.820],
  ["M9", 729.560, 193.820],
  ["M9", 49.560, 217.820],
  ["M9", 49.560, 221.820],
  ["M9", 49.560, 225.820],
  ["M9", 49.560, 229.820],
  ["M9", 49.560, 233.820],
  ["M9", 129.560, 217.820],
  ["M9", 129.560, 221.820],
  ["M9", 129.560, 225.820],
  ["M9", 129.560, 229.820],
  ["M9", 129.560, 233.820],
  ["M9", 209.560, 217.820],
  ["M9", 209.560, 221.820],
  ["M9", 209.560, 225.820],
  ["M9", 209.560, 229.820],
  ["M9", 209.560, 233.820],
  ["M9", 289.560, 217.820],
  ["M9", 289.560, 221.820],
  ["M9", 289.560, 225.820],
  ["M9", 289.560, 229.820],
  ["M9", 289.560, 233.820],
  ["M9", 369.560, 217.820],
  ["M9", 369.560, 221.820],
  ["M9", 369.560, 225.820],
  ["M9", 369.560, 229.820],
  ["M9", 369.560, 233.820],
  ["M9", 449.560, 217.820],
  ["M9", 449.560, 221.820],
  ["M9", 449.560, 225.820],
  ["M9", 449.560, 229.820],
  ["M9", 449.560, 233.820],
  ["M9", 529.560, 217.820],
  ["M9", 529.560, 221.820],
  ["M9", 529.560, 225.820],
  ["M9", 529.560, 229.820],
  ["M9", 529.560, 233.820],
  ["M9", 609.560, 217.820],
  ["M9", 609.560, 221.820],
  ["M9", 609.560, 225.820],
  ["M9", 609.560, 229.820],
  ["M9", 609.560, 233.820],
  ["M9", 689.560, 217.820],
  ["M9", 689.560, 221.820],
  ["M9", 689.560, 225.820],
  ["M9", 689.560, 229.820],
  ["M9", 689.560, 233.820],
  ["M9", 769.560, 217.820],
  ["M9", 769.560, 221.820],
  ["M9", 769.560, 225.820],
  ["M9", 769.560, 229.820],
  ["M9", 769.560, 233.820],
]
sources.VSS = [
  ["M9", 47.160, 17.820],
  ["M9", 47.160, 21.820],
  ["M9", 47.160, 25.820],
  ["M9", 47.160, 29.820],
  ["M9", 47.160, 33.820],
  ["M9", 127.160, 17.820],
  ["M9", 127.160, 21.820],
  ["M9", 127.160, 25.820],
  ["M9", 127.160, 29.820],
  ["M9", 127.160, 33.820],
  ["M9", 207.160, 17.820],
  ["M9", 207.160, 21.820],
  ["M9", 207.160, 25.820],
  ["M9", 207.160, 29.820],
  ["M9", 207.160, 33.820],
  ["M9", 287.160, 17.820],
  ["M9", 287.160, 21.820],
  ["M9", 287.160, 25.820],
  ["M9", 287.160, 29.820],
  ["M9", 287.160, 33.820],
  ["M9", 367.160, 17.820],
  ["M9", 367.160, 21.820],
  ["M9", 367.160, 25.820],
  ["M9", 367.160, 29.820],
  ["M9", 367.160, 33.820],
  ["M9", 447.160, 17.820],
  ["M9", 447.160, 21.820],
  ["M9", 447.160, 25.820],
  ["M9", 447.160, 29.820],
  ["M9", 447.160, 33.820],
  ["M9", 527.160, 17.820],
  ["M9", 527.160, 21.820],
  ["M9", 527.160, 25.820],
  ["M9", 527.160, 29.820],
  ["M9", 527.160, 33.820],
  ["M9", 607.160, 17.820],
  ["M9", 607.160, 21.820],
  ["M9", 607.160, 25.820],
  ["M9", 607.160, 29.820],
  ["M9", 607.160, 33.820],
  ["M9", 687.160, 17.820],
  ["M9", 687.160, 21.820],
  ["M9", 687.160, 25.820],
  ["M9", 687.160, 29.820],
  ["M9", 687.160, 33.820],
  ["M9", 767.160, 17.820],
  ["M9", 767.160, 21.820],
  ["M9", 767.160, 25.820],
  ["M9", 767.160, 29.820],
  ["M9", 767.160, 33.820],
  ["M9", 7.160, 57.820],
  ["M9", 7.160, 61.820],
  ["M9", 7.160, 65.820],
  ["M9", 7.160, 69.820],
  ["M9", 7.160, 73.820],
  ["M9", 87.160, 57.820],
  ["M9", 87.160, 61.820],
  ["M9", 87.160, 65.820],
  ["M9", 87.160, 69.820],
  ["M9", 87.160, 73.820],
  ["M9", 167.160, 57.820],
  ["M9", 167.160, 61.820],
  ["M9", 167.160, 65.820],
  ["M9", 167.160, 69.820],
  ["M9", 167.160, 73.820],
  ["M9", 247.160, 57.820],
  ["M9", 247.160, 61.820],
  ["M9", 247.160, 65.820],
  ["M9", 247.160, 69.820],
  ["M9", 247.160, 73.820],
  ["M9", 327.160, 57.820],
  ["M9", 327.160, 61.820],
  ["M9", 327.160, 65.820],
  ["M9", 327.160, 69.820],
  ["M9", 327.160, 73.820],
  ["M9", 407.160, 57.820],
  ["M9", 407.160, 61.820],
  ["M9", 407.160, 65.820],
  ["M9", 407.160, 69.820],
  ["M9", 407.160, 73.820],
  ["M9", 487.160, 57.820],
  ["M9", 487.160, 61.820],
  ["M9", 487.160, 65.820],
  ["M9", 487.160, 69.820],
  ["M9", 487.160, 73.820],
  ["M9", 567.160, 57.820],
  ["M9", 567.160, 61.820],
  ["M9", 567.160, 65.820],
  ["M9", 567.160, 69.820],
  ["M9", 567.160, 73.820],
  ["M9", 647.160, 57.820],
  ["M9", 647.160, 61.820],
  ["M9", 647.160, 65.820],
  ["M9", 647.160, 69.820],
  ["M9", 647.160, 73.820],
  ["M9", 727.160, 57.820],
  ["M9", 727.160, 61.820],
  ["M9", 727.160, 65.820],
  ["M9", 727.160, 69.820],
  ["M9", 727.160, 73.820],
  ["M9", 47.160, 97.820],
  ["M9", 47.160, 101.820],
  ["M9", 47.160, 105.820],
  ["M9", 47.160, 109.820],
  ["M9", 47.160, 113.820],
  ["M9", 127.160, 97.820],
  ["M9", 127.160, 101.820],
  ["M9", 127.160, 105.820],
  ["M9", 127.160, 109.820],
  ["M9", 127.160, 113.820],
  ["M9", 207.160, 97.820],
  ["M9", 207.160, 101.820],
  ["M9", 207.160, 105.820],
  ["M9", 207.160, 109.820],
  ["M9", 207.160, 113.820],
  ["M9", 287.160, 97.820],
  ["M9", 287.160, 101.820],
  ["M9", 287.160, 105.820],
  ["M9", 287.160, 109.820],
  ["M9", 287.160, 113.820],
  ["M9", 367.160, 97.820],
  ["M9", 367.160, 101.820],
  ["M9", 367.160, 105.820],
  ["M9", 367.160, 109.820],
  ["M9", 367.160, 113.820],
  ["M9", 447.160, 97.820],
  ["M9", 447.160, 101.820],
  ["M9", 447.160, 105.820],
  ["M9", 447.160, 109.820],
  ["M9", 447.160, 113.820],
  ["M9", 527.160, 97.820],
  ["M9", 527.160, 101.820],
  ["M9", 527.160, 105.820],
  ["M9", 527.160, 109.820],
  ["M9", 527.160, 113.820],
  ["M9", 607.160, 97.820],
  ["M9", 607.160, 101.820],
  ["M9", 607.160, 105.820],
  ["M9", 607.160, 109.820],
  ["M9", 607.160, 113.820],
  ["M9", 687.160, 97.820],
  ["M9", 687.160, 101.820],
  ["M9", 687.160, 105.820],
  ["M9", 687.160, 109.820],
  ["M9", 687.160, 113.820],
  ["M9", 767.160, 97.820],
  ["M9", 767.160, 101.820],
  ["M9", 767.160, 105.820],
  ["M9", 767.160, 109.820],
  ["M9", 767.160, 113.820],
  ["M9", 7.160, 137.820],
  ["M9", 7.160, 141.820],
  ["M9", 7.160, 145.820],
  ["M9", 7.160, 149.820],
  ["M9", 7.160, 153.820],
  ["M9", 87.160, 137.820],
  ["M9", 87.160, 141.820],
  ["M9", 87.160, 145.820],
  ["M9", 87.160, 149.820],
  ["M9", 87.160, 153.820],
  ["M9", 167.160, 137.820],
  ["M9", 167.160, 141.820],
  ["M9", 167.160, 145.820],
  ["M9", 167.160, 149.820],
  ["M9", 167.160, 153.820],
  ["M9", 247.160, 137.820],
  ["M9", 247.160, 141.820],
  ["M9", 247.160, 145.820],
  ["M9", 247.160, 149.820],
  ["M9", 247.160, 153.820],
  ["M9", 327.160, 137.820],
  ["M9", 327.160, 141.820],
  ["M9", 327.160, 145.820],
  ["M9", 327.160, 149.820],
  ["M9", 327.160, 153.820],
  ["M9", 407.160, 137.820],
  ["M9", 407.160, 141.820],
  ["M9", 407.160, 145.820],
  ["M9", 407.160, 149.820],
  ["M9", 407.160, 153.820],
  ["M9", 487.160, 137.820],
  ["M9", 487.160, 141.820],
  ["M9", 487.160, 145.820],
  ["M9", 487.160, 149.820],
  ["M9", 487.160, 153.820],
  ["M9", 567.160, 137.820],
  ["M9", 567.160, 141.820],
  ["M9", 567.160, 145.820],
  ["M9", 567.160, 149.820],
  ["M9", 567.160, 153.820],
  ["M9", 647.160, 137.820],
  ["M9", 647.160, 141.820],
  ["M9", 647.160, 145.820],
  ["M9", 647.160, 149.820],
  ["M9", 647.160, 153.820],
  ["M9", 727.160, 137.820],
  ["M9", 727.160, 141.820],
  ["M9", 727.160, 145.820],
  ["M9", 727.160, 149.820],
  ["M9", 727.160, 153.820],
  ["M9", 47.160, 177.820],
  ["M9", 47.160, 181.820],
  ["M9", 47.160, 185.820],
  ["M9", 47.160, 189.820],
  ["M9", 47.160, 193.820],
  ["M9", 127.160, 177.820],
  ["M9", 127.160, 181.820],
  ["M9", 127.160, 185.820],
  ["M9", 127.160, 189.820],
  ["M9", 127.160, 193.820],
  ["M9", 207.160, 177.820],
  ["M9", 207.160, 181.820],
  ["M9", 207.160, 185.820],
  ["M9", 207.160, 189.820],
  ["M9", 207.160, 193.820],
  ["M9", 287.160, 177.820],
  ["M9", 287.160, 181.820],
  ["M9", 287.160, 185.820],
  ["M9", 287.160, 189.820],
  ["M9", 287.160, 193.820],
  ["M9", 367.160, 177.820],
  ["M9", 367.160, 181.820],
  ["M9", 367.160, 185.820],
  ["M9", 367.160, 189.820],
  ["M9", 367.160, 193.820],
  ["M9", 447.160, 177.820],
  ["M9", 447.160, 181.820],
  ["M9", 447.160, 185.820],
  ["M9", 447.160, 189.820],
  ["M9", 447.160, 193.820],
  ["M9", 527.160, 177.820],
  ["M9", 527.160, 181.820],
  ["M9", 527.160, 185.820],
  ["M9", 527.160, 189.820],
  ["M9", 527.160, 193.820],
  ["M9", 607.160, 177.820],
  ["M9", 607.160, 181.820],
  ["M9", 607.160, 185.820],
  ["M9", 607.160, 189.820],
  ["M9", 607.160, 193.820],
  ["M9", 687.160, 177.820],
  ["M9", 687.160, 181.820],
  ["M9", 687.160, 185.820],
  ["M9", 687.160, 189.820],
  ["M9", 687.160, 193.820],
  ["M9", 767.160, 177.820],
  ["M9", 767.160, 181.820],
  ["M9", 767.160, 185.820],
  ["M9", 767.160, 189.820],
  ["M9", 767.160, 193.820],
  ["M9", 7.160, 217.820],
  ["M9", 7.160, 221.820],
  ["M9", 7.160, 225.820],
  ["M9", 7.160, 229.820],
  ["M9", 7.160, 233.820],
  ["M9", 87.160, 217.820],
  ["M9", 87.160, 221.820],
  ["M9", 87.160, 225.820],
  ["M9", 87.160, 229.820],
  ["M9", 87.160, 233.820],
  ["M9", 167.160, 217.820],
  ["M9", 167.160, 221.820],
  ["M9", 167.160, 225.820],
  ["M9", 167.160, 229.820],
  ["M9", 167.160, 233.820],
  ["M9", 247.160, 217.820],
  ["M9", 247.160, 221.820],
  ["M9", 247.160, 225.820],
  ["M9", 247.160, 229.820],
  ["M9", 247.160, 233.820],
  ["M9", 327.160, 217.820],
  ["M9", 327.160, 221.820],
  ["M9", 327.160, 225.820],
  ["M9", 327.160, 229.820],
  ["M9", 327.160, 233.820],
  ["M9", 407.160, 217.820],
  ["M9", 407.160, 221.820],
  ["M9", 407.160, 225.820],
  ["M9", 407.160, 229.820],
  ["M9", 407.160, 233.820],
  ["M9", 487.160, 217.820],
  ["M9", 487.160, 221.820],
  ["M9", 487.160, 225.820],
  ["M9", 487.160, 229.820],
  ["M9", 487.160, 233.820],
  ["M9", 567.160, 217.820],
  ["M9", 567.160, 221.820],
  ["M9", 567.160, 225.820],
  ["M9", 567.160, 229.820],
  ["M9", 567.160, 233.820],
  ["M9", 647.160, 217.820],
  ["M9", 647.160, 221.820],
  ["M9", 647.160, 225.820],
  ["M9", 647.160, 229.820],
  ["M9", 647.160, 233.820],
  ["M9", 727.160, 217.820],
  ["M9", 727.160, 221.820],
  ["M9", 727.160, 225.820],
  ["M9", 727.160, 229.820],
  ["M9", 727.160, 233.820],
]
# END BUMPS
