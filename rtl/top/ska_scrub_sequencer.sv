// Scrub sequencer walking slices, then ways, then sets.
module ska_scrub_sequencer
  import ska_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scrub_enable,
  input  logic [7:0] scrub_interval,
  output logic [3:0] scrub_valid,
  output logic [7:0] scrub_set,
  output logic [1:0] scrub_way,
  input  logic       scrub_take,
  input  logic [3:0] scrub_done,
  output logic [7:0] scrub_passes
);

  logic [7:0]  timer;
  logic        expire;
  logic [1:0]  owed;
  logic        pending;
  logic [11:0] walk;         // {set, way, slice}
  logic [11:0] done_count;
  logic [2:0]  done_add;
  logic [12:0] done_sum;

  // INTERVAL TIMER
  assign expire = scrub_enable & (timer == scrub_interval);

  always_ff @(posedge clk) begin
    if (rst || !scrub_enable || expire)
      timer <= 8'd0;
    else
      timer <= timer + 8'd1;
  end

  // Ticks are owed until taken, up to two, so the rate holds whichever phase the
  // timer has against the dispatch cycles. Faster than one op in two cycles it
  // saturates.
  always_ff @(posedge clk) begin
    if (rst)
      owed <= 2'd0;
    else if (expire && !scrub_take && owed != 2'd2)
      owed <= owed + 2'd1;
    else if (!expire && scrub_take)
      owed <= owed - 2'd1;
  end

  assign pending = owed != 2'd0;

  // WALK
  always_ff @(posedge clk) begin
    if (rst)
      walk <= 12'd0;
    else if (scrub_take)
      walk <= walk + 12'd1;
  end

  for (genvar g = 0; g < 4; g++) begin : g_valid
    assign scrub_valid[g] = pending & (walk[1:0] == 2'(g));
  end

  assign scrub_way = walk[3:2];
  assign scrub_set = walk[11:4];

  // PASSES
  // Every wrap of the completion count is one pass of 4096 ops.
  always_comb begin
    done_add = 3'd0;
    for (int i = 0; i < 4; i++)
      done_add = done_add + {2'd0, scrub_done[i]};
  end

  assign done_sum = {1'b0, done_count} + {10'd0, done_add};

  always_ff @(posedge clk) begin
    if (rst) begin
      done_count   <= 12'd0;
      scrub_passes <= 8'd0;
    end else begin
      done_count <= done_sum[11:0];
      if (done_sum[12])
        scrub_passes <= scrub_passes + 8'd1;
    end
  end

endmodule
