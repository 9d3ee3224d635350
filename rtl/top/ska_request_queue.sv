// Request queue of one slice, its entries on a clock gated by the push.
module ska_request_queue
  import ska_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [45:0] push_entry,
  input  logic        pop,
  output logic [45:0] head,
  output logic [3:0]  count
);

  // Pointers are three bits wide, which limits QUEUE_DEPTH to 8.
  logic [45:0] entry [QUEUE_DEPTH];
  logic [2:0]  write_slot;
  logic [2:0]  read_slot;
  logic        entry_clk;

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 3'd0;
      read_slot  <= 3'd0;
      count      <= 4'd0;
    end else begin
      if (push)
        write_slot <= (write_slot == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : write_slot + 3'd1;
      if (pop)
        read_slot <= (read_slot == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : read_slot + 3'd1;
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // ENTRIES
  ska_clock_gate u_entry_gate (
    .clk      (clk),
    .enable   (push),
    .scan_en  (scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry[write_slot] <= push_entry;
  end

  assign head = entry[read_slot];

endmodule
