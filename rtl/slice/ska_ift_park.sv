// Parked request slots of the in-flight frame table, linked into one list per entry.
module ska_ift_park #(
  parameter int SLOTS = 28,
  parameter int SLOT_BITS = 5
) (
  input  logic                 clk,
  input  logic                 rst,

  // TAKE A FREE SLOT
  input  logic                 park,
  input  logic [20:0]          park_payload,   // {op, tag, key, index}
  input  logic                 link,           // list was not empty, chain behind its tail
  input  logic [SLOT_BITS-1:0] link_slot,
  output logic                 free_found,
  output logic [SLOT_BITS-1:0] free_slot,

  // RETURN A SLOT
  input  logic                 release_valid,
  input  logic [SLOT_BITS-1:0] release_slot,

  // READ PORTS
  input  logic [SLOT_BITS-1:0] read_slot,
  output logic [20:0]          read_payload,
  input  logic [SLOT_BITS-1:0] next_slot,
  output logic [SLOT_BITS-1:0] next_of
);

  logic [SLOTS-1:0]     used;
  logic [20:0]          payload [SLOTS];
  logic [SLOT_BITS-1:0] next    [SLOTS];
  logic                 lowest_found;
  logic [SLOT_BITS-1:0] lowest;

  // FREE SLOT
  // The free slot is picked a cycle ahead. Parks come at most every other cycle, so the pick is never stale when used.
  ska_ift_pick #(
    .N(SLOTS),
    .W(SLOT_BITS)
  ) u_free (
    .request(~used),
    .last   (SLOT_BITS'(SLOTS - 1)),
    .found  (lowest_found),
    .index  (lowest)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      free_found <= 1'b0;
    end else begin
      free_found <= lowest_found;
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= lowest;
  end

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (park && free_slot == SLOT_BITS'(s)) begin
          used[s] <= 1'b1;
        end else if (release_valid && release_slot == SLOT_BITS'(s)) begin
          used[s] <= 1'b0;
        end
      end
    end
  end

  // PAYLOAD AND LINKS
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (park && free_slot == SLOT_BITS'(s)) begin
        payload[s] <= park_payload;
      end
      if (park && link && link_slot == SLOT_BITS'(s)) begin
        next[s] <= free_slot;
      end
    end
  end

  assign read_payload = payload[read_slot];
  assign next_of      = next[next_slot];

  // CHECKS
  // The checks are armed once the reset has been held for eight cycles in a
  // row. At a gate-level start, state and the registered reset hold any value
  // for as many cycles as the reset takes to reach this level (four from the
  // top's reset input), so an early high cycle of it proves nothing.
  logic [3:0] reset_run    = 4'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_run <= 4'd0;
    end else if (reset_run != 4'd8) begin
      reset_run <= reset_run + 4'd1;
    end
    if (rst && reset_run == 4'd7) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!park || (free_found && !used[free_slot]));
      assert (!release_valid || used[release_slot]);
      assert (!(park && link) || used[link_slot]);
    end
  end

endmodule
