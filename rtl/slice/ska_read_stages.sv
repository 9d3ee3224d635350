// Op stages 3 to 6 with the local read, delay and aligned registers.
module ska_read_stages
  import ska_pkg::*;
  import ska_slice_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // GRANTED OP, CYCLE 3
  input  logic                  grant_valid,
  input  op_t                   grant_op,

  // READ DATA
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]          tag_rdata,
  input  logic [3:0][127:0]     data_rdata,
  input  logic [127:0]          spare_rdata,    // pin
  // verilator lint_on UNUSEDSIGNAL

  // CYCLE 7
  output logic                  op_valid,
  output op_t                   op,
  output logic [103:0]          local_tag,
  output logic [3:0][119:0]     local_data
);

  logic [6:3]          stage_valid;
  op_t  [6:3]          stage_op;

  logic                read_clk;
  logic                delay_clk;
  logic                aligned_clk;
  logic [103:0]        read_tag;
  logic [3:0][119:0]   read_data;
  logic [103:0]        delay_tag;
  logic [3:0][119:0]   delay_data;
  logic [103:0]        tag_fields;
  logic [103:0]        spare_fields;
  logic                tag_mapped;
  logic [3:0]          data_mapped;

  // OP STAGES
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:3], grant_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_op <= {stage_op[5:3], grant_op};
  end

  assign op_valid = stage_valid[6];
  assign op       = stage_op[6];

  // Only the code bits of the macro words are kept: the low 26 bits of every
  // tag field and the low 120 bits of a data word.
  for (genvar w = 0; w < 4; w++) begin : g_fields
    assign tag_fields[26*w +: 26]   = tag_rdata[32*w +: 26];
    assign spare_fields[26*w +: 26] = spare_rdata[32*w +: 26];
  end

  // READ DATA REGISTERS
  ska_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (stage_valid[3]),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_tag <= tag_fields;
    for (int w = 0; w < 4; w++) begin
      read_data[w] <= data_rdata[w][119:0];
    end
  end

  // DELAY REGISTERS
  ska_clock_gate u_delay_gate (
    .clk      (clk),
    .enable   (stage_valid[4]),
    .scan_en  (scan_en),
    .gated_clk(delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_tag  <= read_tag;
    delay_data <= read_data;
  end

  // ALIGNED REGISTERS
  ska_clock_gate u_aligned_gate (
    .clk      (clk),
    .enable   (stage_valid[5]),
    .scan_en  (scan_en),
    .gated_clk(aligned_clk)
  );

  // The aligned registers are also the spare pin registers: the word of a macro
  // mapped to the spare is taken from the pin here, so that cycle 7 starts from
  // one word for each macro and carries no map mux.
  assign tag_mapped = stage_op[5].spare_mode == SPARE_MAPPED && stage_op[5].spare_macro == 3'd0;

  for (genvar w = 0; w < 4; w++) begin : g_mapped
    assign data_mapped[w] = stage_op[5].spare_mode == SPARE_MAPPED &&
                            stage_op[5].spare_macro == 3'(w + 1);
  end

  always_ff @(posedge aligned_clk) begin
    local_tag <= tag_mapped ? spare_fields : delay_tag;
    for (int w = 0; w < 4; w++) begin
      local_data[w] <= data_mapped[w] ? spare_rdata[119:0] : delay_data[w];
    end
  end

endmodule
