// Slice registers of the ring: error counters, injection, status and IFT use.
module ska_slice_registers
  import ska_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  // CONFIG PORT
  input  logic       cfg_valid,
  input  logic       cfg_write,
  input  logic [7:0] cfg_addr,
  input  logic [7:0] cfg_wdata,
  output logic [7:0] cfg_rdata,

  // ERROR EVENTS
  input  logic       tag_corrected,
  input  logic       tag_uncorrectable,
  input  logic       data_corrected,
  input  logic       data_uncorrectable,

  // STATUS
  input  logic       init_done,
  input  logic [1:0] spare_mode,
  input  logic [7:0] ift_used,

  // INJECTION
  input  logic       inject_done,
  output logic       inject_arm,
  output logic       inject_double,
  output logic [2:0] inject_macro,
  output logic [7:0] inject_bit0,
  output logic [7:0] inject_bit1
);

  localparam logic [7:0] ADDR_TAG_CORR    = 8'h00;
  localparam logic [7:0] ADDR_TAG_UNCORR  = 8'h01;
  localparam logic [7:0] ADDR_DATA_CORR   = 8'h02;
  localparam logic [7:0] ADDR_DATA_UNCORR = 8'h03;
  localparam logic [7:0] ADDR_INJ_CTRL    = 8'h04;
  localparam logic [7:0] ADDR_INJ_BIT0    = 8'h05;
  localparam logic [7:0] ADDR_INJ_BIT1    = 8'h06;
  localparam logic [7:0] ADDR_STATUS      = 8'h07;
  localparam logic [7:0] ADDR_IFT_USED    = 8'h08;

  logic            write;
  logic [3:0]      event_count;
  logic [3:0]      count_clear;
  logic [3:0][7:0] count;

  assign write = cfg_valid && cfg_write;

  // ERROR COUNTERS
  assign event_count = {data_uncorrectable, data_corrected, tag_uncorrectable, tag_corrected};

  for (genvar n = 0; n < 4; n++) begin : g_counter
    assign count_clear[n] = write && cfg_addr == 8'(n);

    always_ff @(posedge clk) begin
      if (rst || count_clear[n]) begin
        count[n] <= '0;
      end else if (event_count[n] && count[n] != 8'hff) begin
        count[n] <= count[n] + 8'd1;
      end
    end
  end

  // INJECTION
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_arm    <= 1'b0;
      inject_double <= 1'b0;
      inject_macro  <= '0;
      inject_bit0   <= '0;
      inject_bit1   <= '0;
    end else begin
      if (write && cfg_addr == ADDR_INJ_CTRL) begin
        inject_arm    <= cfg_wdata[7];
        inject_double <= cfg_wdata[6];
        inject_macro  <= cfg_wdata[2:0];
      end else if (inject_done) begin
        inject_arm <= 1'b0;
      end
      if (write && cfg_addr == ADDR_INJ_BIT0) begin
        inject_bit0 <= cfg_wdata;
      end
      if (write && cfg_addr == ADDR_INJ_BIT1) begin
        inject_bit1 <= cfg_wdata;
      end
    end
  end

  // READ MUX
  // The node samples cfg_rdata in the cycle after the access, so a plain
  // mux on the held address returns the value after a write.
  always_comb begin
    case (cfg_addr)
      ADDR_TAG_CORR:    cfg_rdata = count[0];
      ADDR_TAG_UNCORR:  cfg_rdata = count[1];
      ADDR_DATA_CORR:   cfg_rdata = count[2];
      ADDR_DATA_UNCORR: cfg_rdata = count[3];
      ADDR_INJ_CTRL:    cfg_rdata = {inject_arm, inject_double, 3'b000, inject_macro};
      ADDR_INJ_BIT0:    cfg_rdata = inject_bit0;
      ADDR_INJ_BIT1:    cfg_rdata = inject_bit1;
      ADDR_STATUS:      cfg_rdata = {5'b00000, spare_mode == SPARE_MIRROR,
                                     spare_mode == SPARE_MAPPED, init_done};
      ADDR_IFT_USED:    cfg_rdata = ift_used;
      default:          cfg_rdata = '0;
    endcase
  end

endmodule
