// Single-error correction and double-error detection of a data word.
module ska_data_decoder
  import ska_slice_pkg::*;
(
  input  logic [119:0] code,          // {check, keys}
  output logic [119:0] word,
  output logic         corrected,
  output logic         uncorrectable
);

  logic [7:0]   expected;
  logic [7:0]   syndrome;
  logic [7:0]   inverse;
  logic [111:0] flip;
  logic         check_error;

  ska_data_encoder u_encoder (
    .keys (code[111:0]),
    .check(expected)
  );

  assign syndrome = code[119:112] ^ expected;

  for (genvar i = 0; i < 112; i++) begin : g_flip
    assign flip[i] = syndrome == DATA_COLUMNS[i];
  end

  // A one-hot syndrome is an error in the check bits, which are kept right
  // here because later updates of the word are incremental.
  assign check_error = (syndrome != '0) && ((syndrome & (syndrome - 8'd1)) == '0);
  assign word        = {code[119:112] ^ (check_error ? syndrome : 8'd0), code[111:0] ^ flip};

  // Weights 1, 3 and 5 are all in use, so only an even weight or weight 7
  // is uncorrectable.
  assign inverse       = ~syndrome;
  assign uncorrectable = (syndrome != '0) &&
                         (!(^syndrome) || ((inverse & (inverse - 8'd1)) == '0));
  assign corrected     = (syndrome != '0) && !uncorrectable;

endmodule
