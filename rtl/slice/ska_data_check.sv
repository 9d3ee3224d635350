// Syndrome and error class of a data word.
module ska_data_check
  import ska_slice_pkg::*;
(
  input  logic [119:0] code,          // {check, keys}
  output logic [7:0]   syndrome,
  output logic         corrected,
  output logic         uncorrectable
);

  logic [7:0] expected;
  logic [7:0] inverse;

  ska_data_encoder u_encoder (
    .keys (code[111:0]),
    .check(expected)
  );

  assign syndrome = code[119:112] ^ expected;

  // Weights 1, 3 and 5 are all in use, so only an even weight or weight 7
  // is uncorrectable.
  assign inverse       = ~syndrome;
  assign uncorrectable = (syndrome != '0) &&
                         (!(^syndrome) || ((inverse & (inverse - 8'd1)) == '0));
  assign corrected     = (syndrome != '0) && !uncorrectable;

endmodule
