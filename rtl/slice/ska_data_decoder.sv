// Single-error correction of a data word from its syndrome.
module ska_data_decoder
  import ska_slice_pkg::*;
(
  input  logic [119:0] code,          // {check, keys}
  input  logic [7:0]   syndrome,      // of code, registered with it
  output logic [119:0] word
);

  logic [111:0] flip;
  logic         check_error;

  for (genvar i = 0; i < 112; i++) begin : g_flip
    assign flip[i] = syndrome == DATA_COLUMNS[i];
  end

  // A one-hot syndrome is an error in the check bits, which are kept right
  // here because later updates of the word are incremental.
  assign check_error = (syndrome != '0) && ((syndrome & (syndrome - 8'd1)) == '0);
  assign word        = {code[119:112] ^ (check_error ? syndrome : 8'd0), code[111:0] ^ flip};

endmodule
