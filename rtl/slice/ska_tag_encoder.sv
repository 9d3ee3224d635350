// Check bits of the (26,20) Hsiao code of a tag field.
module ska_tag_encoder
  import ska_slice_pkg::*;
(
  input  logic [19:0] data,     // {dirty, valid, tag}
  output logic [5:0]  check
);

  for (genvar j = 0; j < 6; j++) begin : g_check
    localparam logic [19:0] MASK = tag_mask(j);
    assign check[j] = ^(data & MASK);
  end

endmodule
