// Range set sequencer handing sixteen line sets to the slices.
module ska_range_sequencer
  import ska_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // START
  input  logic             range_start,
  input  logic [5:0]       range_tag,
  input  logic [6:0]       range_key,
  input  logic [23:0]      range_block,
  input  logic             queues_empty,
  output logic             range_busy,

  // LINE SETS
  output logic [3:0]       lineset_valid,
  output logic [3:0][25:0] lineset_line,
  output logic [6:0]       lineset_key,
  input  logic [3:0]       lineset_take,
  input  logic [3:0]       lineset_done,
  input  logic [3:0]       lineset_uncorrectable,

  // RESPONSE
  output logic             range_write,
  output logic [15:0]      range_response,
  input  logic             range_sent
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,     // older requests still queued
    LINES,     // line sets handed out and counted back
    ANSWER,    // response written into the merge
    SENDING    // response waits in the merge
  } state_t;

  localparam int LINES_TOTAL = 4 * LINESET_OPS;

  state_t          state;
  logic [5:0]      tag;
  logic [6:0]      key;
  logic [23:0]     block;
  logic [3:0][2:0] issued;
  logic [4:0]      completed;
  logic [4:0]      completed_next;
  logic            uncorrectable;

  always_comb begin
    completed_next = completed;
    for (int i = 0; i < 4; i++)
      completed_next = completed_next + {4'd0, lineset_done[i]};
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (range_start)
            state <= DRAIN;
        end
        DRAIN: begin
          if (queues_empty)
            state <= LINES;
        end
        LINES: begin
          if (completed_next == 5'(LINES_TOTAL))
            state <= ANSWER;
        end
        ANSWER: begin
          state <= SENDING;
        end
        default: begin
          if (range_sent)
            state <= IDLE;
        end
      endcase
    end
  end

  // CAPTURE AND COUNT
  always_ff @(posedge clk) begin
    if (state == IDLE && range_start) begin
      tag   <= range_tag;
      key   <= range_key;
      block <= range_block;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == IDLE) begin
      issued        <= '0;
      completed     <= 5'd0;
      uncorrectable <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++)
        issued[i] <= issued[i] + {2'd0, lineset_take[i]};
      completed <= completed_next;
      if (|(lineset_done & lineset_uncorrectable))
        uncorrectable <= 1'b1;
    end
  end

  // OUTPUTS
  assign range_busy = (state != IDLE);

  for (genvar g = 0; g < 4; g++) begin : g_lineset
    assign lineset_valid[g] = (state == LINES) & (issued[g] != 3'(LINESET_OPS));
    assign lineset_line[g]  = {block, issued[g][1:0]};
  end

  assign lineset_key    = key;
  assign range_write    = (state == ANSWER);
  assign range_response = uncorrectable ? {tag, 7'd0, ST_UNCORR} : {tag, key, ST_OK};

endmodule
