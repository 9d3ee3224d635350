// Reset synchronisers, the port holds and the registered resets sent to the slices.
module ska_reset_control (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic core_rst,
  output logic config_rst,      // both resets asserted
  output logic ring_reset_core, // ring reset seen in core_clk
  output logic core_hold,       // core reset input low, not registered
  output logic request_hold,    // either reset input low, not registered
  output logic ring_rst
);

  logic core_rst_n_sync;
  logic ring_rst_n_sync;
  logic ring_rst_n_core;

  // CORE CLOCK DOMAIN
  ska_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rst_n_sync(core_rst_n_sync)
  );

  ska_reset_sync u_ring_core_sync (
    .clk       (core_clk),
    .rst_n     (ring_rst_n),
    .rst_n_sync(ring_rst_n_core)
  );

  always_ff @(posedge core_clk) begin
    core_rst   <= ~core_rst_n_sync;
    config_rst <= ~core_rst_n_sync & ~ring_rst_n_core;
  end

  assign ring_reset_core = ~ring_rst_n_core;

  // The ports are held from the synchroniser outputs, which fall as soon as a
  // reset input does, because the registered resets act an edge later.
  assign core_hold    = ~core_rst_n_sync;
  assign request_hold = ~core_rst_n_sync | ~ring_rst_n_core;

  // RING CLOCK DOMAIN
  ska_reset_sync u_ring_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .rst_n_sync(ring_rst_n_sync)
  );

  always_ff @(posedge ring_clk) begin
    ring_rst <= ~ring_rst_n_sync;
  end

endmodule
