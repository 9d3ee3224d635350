// In-flight frame table: entries, parked request lists, fill and write-back buffers.
module ska_ift
  import ska_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // LOOKUP, CYCLE 7 (combinational)
  input  logic [25:0]           lookup_line,
  output logic                  lookup_match,
  output logic [ENTRY_BITS-1:0] lookup_entry,
  output logic [3:0]            lookup_reserved,    // ways of lookup_line[7:0] reserved by any entry
  output logic [3:0]            lookup_own_way,     // one-hot way reserved by lookup_entry, else 0
  output logic                  lookup_wb_free,     // a write-back buffer is free

  // DECISION, CYCLE 8 (registered effect at the end of the cycle)
  input  logic                  decide_valid,
  input  logic [2:0]            decide_action,
  input  logic [ENTRY_BITS-1:0] decide_entry,
  input  logic [25:0]           decide_line,
  input  logic [1:0]            decide_way,
  input  logic [3:0]            decide_op,
  input  logic [5:0]            decide_tag,
  input  logic [6:0]            decide_key,
  input  logic [3:0]            decide_index,
  input  logic                  decide_wb_valid,
  input  logic [25:0]           decide_wb_line,
  input  logic [127:0]          decide_wb_data,

  // FILL WRITE SOURCE FOR THE ARBITER
  output logic                  fill_ready,
  output logic [ENTRY_BITS-1:0] fill_entry,
  output logic [25:0]           fill_line,
  output logic [1:0]            fill_way,
  output logic [127:0]          fill_data,
  input  logic                  fill_grant,
  input  logic [ENTRY_BITS-1:0] fill_read_entry,    // cycle 8 read of a granted fill's buffer
  output logic [127:0]          fill_read_data,

  // REPLAY SOURCE FOR THE ARBITER
  output logic                  replay_ready,
  output logic [ENTRY_BITS-1:0] replay_entry,
  output logic [3:0]            replay_op,
  output logic [5:0]            replay_tag,
  output logic [6:0]            replay_key,
  output logic [25:0]           replay_line,
  output logic [3:0]            replay_index,
  input  logic                  replay_grant,

  // MEM PORT
  output logic                  mem_cmd_valid,
  output logic                  mem_cmd_write,
  output logic [25:0]           mem_cmd_line,
  output logic [ENTRY_BITS-1:0] mem_cmd_entry,
  output logic [127:0]          mem_cmd_data,
  input  logic                  mem_cmd_ack,
  input  logic                  mem_fill_valid,
  input  logic [ENTRY_BITS-1:0] mem_fill_entry,
  input  logic [127:0]          mem_fill_data,

  output logic [7:0]            used_count
);

endmodule
