// Request register and the two-cycle slot arbiter of the slice.
module ska_op_arbiter
  import ska_pkg::*;
  import ska_slice_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  init_done,

  // REQUEST PINS
  input  logic                  req_valid,
  input  logic [3:0]            req_op,
  input  logic [5:0]            req_tag,
  input  logic [6:0]            req_key,
  input  logic [25:0]           req_line,
  input  logic [3:0]            req_index,
  output logic                  req_ready,

  // FILL WRITES
  input  logic                  fill_ready,
  input  logic [ENTRY_BITS-1:0] fill_entry,
  input  logic [25:0]           fill_line,
  input  logic [1:0]            fill_way,
  output logic                  fill_grant,

  // REPLAYS
  input  logic                  replay_ready,
  input  logic [ENTRY_BITS-1:0] replay_entry,
  input  logic [3:0]            replay_op,
  input  logic [5:0]            replay_tag,
  input  logic [6:0]            replay_key,
  input  logic [25:0]           replay_line,
  input  logic [3:0]            replay_index,
  output logic                  replay_grant,

  // MAP OF THE OP
  input  logic [1:0]            spare_mode,
  input  logic [2:0]            spare_macro,

  // GRANTED OP, CYCLE 3
  output logic                  slot,
  output logic                  grant_valid,
  output op_t                   grant_op
);

  logic        pin_valid;
  logic [3:0]  pin_op;
  logic [5:0]  pin_tag;
  logic [6:0]  pin_key;
  logic [25:0] pin_line;
  logic [3:0]  pin_index;

  logic        held_valid;
  logic [3:0]  held_op;
  logic [5:0]  held_tag;
  logic [6:0]  held_key;
  logic [25:0] held_line;
  logic [3:0]  held_index;
  logic        request_valid;
  op_t         request_op;
  logic        request_grant;
  logic        arbitrate;

  // PIN REGISTER
  always_ff @(posedge clk) begin
    pin_valid <= req_valid;
    pin_op    <= req_op;
    pin_tag   <= req_tag;
    pin_key   <= req_key;
    pin_line  <= req_line;
    pin_index <= req_index;
  end

  // SLOT PARITY
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 1'b0;
    end else begin
      slot <= !slot;
    end
  end

  // REQUEST REGISTER
  // The top offers an op only while req_ready is 1, which means the held
  // register is empty, so the pin register and the held op never collide.
  always_comb begin
    request_op             = '0;
    request_op.op          = held_valid ? held_op : pin_op;
    request_op.tag         = held_valid ? held_tag : pin_tag;
    request_op.key         = held_valid ? held_key : pin_key;
    request_op.line        = held_valid ? held_line : pin_line;
    request_op.index       = held_valid ? held_index : pin_index;
    request_op.spare_mode  = spare_mode;
    request_op.spare_macro = spare_macro;
  end

  assign request_valid = held_valid || pin_valid;

  // ARBITRATION
  assign arbitrate     = slot && init_done;
  assign fill_grant    = arbitrate && fill_ready;
  assign replay_grant  = arbitrate && !fill_ready && replay_ready;
  assign request_grant = arbitrate && !fill_ready && !replay_ready && request_valid;
  assign grant_valid   = fill_grant || replay_grant || request_grant;

  always_comb begin
    grant_op = request_op;
    if (fill_ready) begin
      grant_op.fill  = 1'b1;
      grant_op.entry = fill_entry;
      grant_op.line  = fill_line;
      grant_op.way   = fill_way;
    end else if (replay_ready) begin
      grant_op.replay = 1'b1;
      grant_op.entry  = replay_entry;
      grant_op.op     = replay_op;
      grant_op.tag    = replay_tag;
      grant_op.key    = replay_key;
      grant_op.line   = replay_line;
      grant_op.index  = replay_index;
    end
  end

  // HOLD AND READY
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (slot) begin
      held_valid <= request_valid && !request_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (slot) begin
      held_op    <= request_op.op;
      held_tag   <= request_op.tag;
      held_key   <= request_op.key;
      held_line  <= request_op.line;
      held_index <= request_op.index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= slot && init_done && !(request_valid && !request_grant);
    end
  end

endmodule
