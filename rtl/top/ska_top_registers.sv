// Top register block behind ring node 0.
module ska_top_registers (
  input  logic            clk,
  input  logic            config_rst,

  // RING NODE ACCESS
  input  logic            cfg_valid,
  input  logic            cfg_write,
  input  logic [7:0]      cfg_addr,
  input  logic [7:0]      cfg_wdata,
  output logic [7:0]      cfg_rdata,

  // STATUS
  input  logic            all_initialised,
  input  logic            range_busy,
  input  logic            copy_busy,
  input  logic            copy_start,      // the last SPARE_CMD write starts a copy
  input  logic [7:0]      scrub_passes,
  input  logic [1:0][7:0] bank_status,
  input  logic [4:0]      dram_credits,

  // CONFIGURATION
  output logic            ctrl_enable,
  output logic            ctrl_scrub_enable,
  output logic [7:0]      scrub_interval,
  output logic [31:0]     base,
  output logic            spare_command_write,
  output logic            spare_command_spare,
  output logic [1:0]      spare_command_slice,
  output logic [2:0]      spare_command_macro
);

  localparam logic [7:0] ADDR_CTRL           = 8'h00;
  localparam logic [7:0] ADDR_SCRUB_INTERVAL = 8'h01;
  localparam logic [7:0] ADDR_STATUS         = 8'h02;
  localparam logic [7:0] ADDR_SCRUB_PASSES   = 8'h03;
  localparam logic [7:0] ADDR_BASE0          = 8'h04;
  localparam logic [7:0] ADDR_BASE1          = 8'h05;
  localparam logic [7:0] ADDR_BASE2          = 8'h06;
  localparam logic [7:0] ADDR_BASE3          = 8'h07;
  localparam logic [7:0] ADDR_SPARE_CMD      = 8'h08;
  localparam logic [7:0] ADDR_SPARE0         = 8'h09;
  localparam logic [7:0] ADDR_SPARE1         = 8'h0A;
  localparam logic [7:0] ADDR_DRAM_CREDITS   = 8'h0B;

  logic       write;
  logic [6:0] spare_command;

  assign write = cfg_valid & cfg_write;

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (config_rst) begin
      ctrl_enable       <= 1'b0;
      ctrl_scrub_enable <= 1'b0;
      scrub_interval    <= 8'd0;
      base              <= 32'd0;
      spare_command     <= 7'd0;
    end else if (write) begin
      case (cfg_addr)
        ADDR_CTRL: begin
          ctrl_enable       <= cfg_wdata[0];
          ctrl_scrub_enable <= cfg_wdata[1];
        end
        ADDR_SCRUB_INTERVAL: scrub_interval <= cfg_wdata;
        ADDR_BASE0:          base[7:0]      <= cfg_wdata;
        ADDR_BASE1:          base[15:8]     <= cfg_wdata;
        ADDR_BASE2:          base[23:16]    <= cfg_wdata;
        ADDR_BASE3:          base[31:24]    <= cfg_wdata;
        ADDR_SPARE_CMD:      spare_command  <= cfg_wdata[6:0];
        default: ;
      endcase
    end
  end

  // The start pulse follows the write by a cycle to meet the stored command.
  always_ff @(posedge clk) begin
    if (config_rst)
      spare_command_write <= 1'b0;
    else
      spare_command_write <= write & (cfg_addr == ADDR_SPARE_CMD) & cfg_wdata[7];
  end

  // READ
  // Bit 7 of SPARE_CMD shows whether the spare named by the last write is copying
  // for the slice it names.
  logic [2:0] named_status;    // {copying, slice} of the named spare
  logic       command_running;

  assign named_status    = spare_command[6] ? bank_status[1][6:4] : bank_status[0][6:4];
  // The spare starts copying a cycle after the start pulse, so an accepted start
  // sets bit 7 itself to have it in the write's answer.
  assign command_running = (named_status[2] & (named_status[1:0] == spare_command[5:4]))
                         | copy_start;

  assign spare_command_spare = spare_command[6];
  assign spare_command_slice = spare_command[5:4];
  assign spare_command_macro = spare_command[2:0];

  always_comb begin
    case (cfg_addr)
      ADDR_CTRL:           cfg_rdata = {6'd0, ctrl_scrub_enable, ctrl_enable};
      ADDR_SCRUB_INTERVAL: cfg_rdata = scrub_interval;
      ADDR_STATUS:         cfg_rdata = {5'd0, copy_busy, range_busy, all_initialised};
      ADDR_SCRUB_PASSES:   cfg_rdata = scrub_passes;
      ADDR_BASE0:          cfg_rdata = base[7:0];
      ADDR_BASE1:          cfg_rdata = base[15:8];
      ADDR_BASE2:          cfg_rdata = base[23:16];
      ADDR_BASE3:          cfg_rdata = base[31:24];
      ADDR_SPARE_CMD:      cfg_rdata = {command_running, spare_command};
      ADDR_SPARE0:         cfg_rdata = bank_status[0];
      ADDR_SPARE1:         cfg_rdata = bank_status[1];
      ADDR_DRAM_CREDITS:   cfg_rdata = {3'd0, dram_credits};
      default:             cfg_rdata = 8'd0;
    endcase
  end

endmodule
