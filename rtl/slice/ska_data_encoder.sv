// Check bits of the (120,112) Hsiao code of a data word.
module ska_data_encoder
  import ska_slice_pkg::*;
(
  input  logic [111:0] keys,
  output logic [7:0]   check
);

  for (genvar j = 0; j < 8; j++) begin : g_check
    localparam logic [111:0] MASK = data_mask(j);
    assign check[j] = ^(keys & MASK);
  end

endmodule
