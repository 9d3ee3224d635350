// Spare banks and the read data registers above the slices.
module ska_spare_banks (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [1:0]        bank_active,
  input  logic [1:0][1:0]   bank_slice,
  input  logic [3:0]        spare_ce,
  input  logic [3:0]        spare_we,
  input  logic [3:0][7:0]   spare_addr,
  input  logic [3:0][127:0] spare_wdata,
  output logic [3:0][127:0] spare_rdata
);

  // BANKS
  logic [1:0][127:0] bank_rdata;

  for (genvar k = 0; k < 2; k++) begin : g_bank
    ska_sram u_bank (
      .clk  (clk),
      .ce   (bank_active[k] & spare_ce[bank_slice[k]]),
      .we   (spare_we[bank_slice[k]]),
      .addr (spare_addr[bank_slice[k]]),
      .wdata(spare_wdata[bank_slice[k]]),
      .rdata(bank_rdata[k])
    );
  end

  // READ DATA REGISTERS
  // A register loads in the cycle after its slice's read reached the bank.
  for (genvar g = 0; g < 4; g++) begin : g_read
    logic         from_bank0;
    logic         from_bank1;
    logic         read_issued;
    logic         read_clk;
    logic [127:0] read_data;

    assign from_bank0 = bank_active[0] & (bank_slice[0] == 2'(g));
    assign from_bank1 = bank_active[1] & (bank_slice[1] == 2'(g));

    always_ff @(posedge clk) begin
      if (rst)
        read_issued <= 1'b0;
      else
        read_issued <= (from_bank0 | from_bank1) & spare_ce[g] & ~spare_we[g];
    end

    ska_clock_gate u_read_gate (
      .clk      (clk),
      .enable   (read_issued),
      .scan_en  (scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data <= from_bank1 ? bank_rdata[1] : bank_rdata[0];
    end

    assign spare_rdata[g] = read_data;
  end

endmodule
