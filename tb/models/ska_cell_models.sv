module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

// The clock stage sizes clock gates up (ICGx2 to ICGx5); each behaves as
// ICGx1.
`define SKA_ICG_SIZE(name) \
  module name (input logic CLK, ENA, SE, output logic GCLK); \
    ICGx1_ASAP7_75t_R u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK)); \
  endmodule
`SKA_ICG_SIZE(ICGx2_ASAP7_75t_R)
`SKA_ICG_SIZE(ICGx3_ASAP7_75t_R)
`SKA_ICG_SIZE(ICGx4_ASAP7_75t_R)
`SKA_ICG_SIZE(ICGx5_ASAP7_75t_R)
`undef SKA_ICG_SIZE
