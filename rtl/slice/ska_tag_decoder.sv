// Single-error correction and double-error detection of a tag field.
module ska_tag_decoder
  import ska_slice_pkg::*;
(
  input  logic [25:0] code,           // {check, dirty, valid, tag}
  output logic [19:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [5:0]  expected;
  logic [5:0]  syndrome;
  logic [5:0]  inverse;
  logic [19:0] flip;

  ska_tag_encoder u_encoder (
    .data (code[19:0]),
    .check(expected)
  );

  assign syndrome = code[25:20] ^ expected;

  for (genvar i = 0; i < 20; i++) begin : g_flip
    assign flip[i] = syndrome == TAG_COLUMNS[i];
  end

  assign data = code[19:0] ^ flip;

  // Every column of weight 1 and 3 is in use, so a syndrome is uncorrectable
  // exactly when its weight is even or 5. Parity is faster than a column match.
  assign inverse       = ~syndrome;
  assign uncorrectable = (syndrome != '0) &&
                         (!(^syndrome) || ((inverse & (inverse - 6'd1)) == '0));
  assign corrected     = (syndrome != '0) && !uncorrectable;

endmodule
