`timescale 1ns/1ps

module four_state_tb;

  // Reset synchroniser and registered reset at the top (3), the slice's own
  // reset register (1), the sweep of 256 sets, then the 12-cycle hit latency
  // limit for the pipelines to drain.
  localparam int RESET_CYCLES = 40;
  localparam int CHECK_FROM   = 3 + 1 + 256 + 12;
  localparam int RUN_CYCLES   = CHECK_FROM + 400;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic         req_ready;
  logic         rsp_valid;
  logic [15:0]  rsp_data;
  logic         dram_cmd_valid;
  logic         dram_cmd_write;
  logic [31:0]  dram_cmd_addr;
  logic [7:0]   dram_cmd_tag;
  logic [127:0] dram_cmd_data;
  logic [7:0]   scan_out;
  logic [7:0]   ring_out;
  logic         scan_ring_out;

  always #0.5 core_clk = ~core_clk;

  // Ring clock starts off the core clock's grid, since the two are asynchronous.
  initial begin
    #0.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  ska_top dut (
    .req_valid      (1'b0),
    .req_ready      (req_ready),
    .req_data       (48'd0),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .dram_cmd_valid (dram_cmd_valid),
    .dram_cmd_write (dram_cmd_write),
    .dram_cmd_addr  (dram_cmd_addr),
    .dram_cmd_tag   (dram_cmd_tag),
    .dram_cmd_data  (dram_cmd_data),
    .dram_cmd_credit(1'b0),
    .dram_fill_valid(1'b0),
    .dram_fill_tag  (8'd0),
    .dram_fill_data (128'd0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (8'h00),
    .scan_ring_in   (1'b0),
    .ring_out       (ring_out),
    .scan_ring_out  (scan_ring_out)
  );

  // SAMPLING
  // Outputs are sampled on the falling core_clk edge, clear of both clocks'
  // rising edges. The first unknown sample of each output is shown.
  localparam int OUTPUTS = 11;
  string names [OUTPUTS] = '{"req_ready", "rsp_valid", "dram_cmd_valid", "dram_cmd_write", "ring_out", "scan_out",
                             "scan_ring_out", "rsp_data", "dram_cmd_addr", "dram_cmd_tag", "dram_cmd_data"};

  int cycle = -RESET_CYCLES;
  int checked = 0;
  int unknowns [OUTPUTS];

  // Narrower values are zero-extended, so only their own bits can be unknown.
  task automatic sample(input int index, input logic [127:0] value);
    if ($isunknown(value)) begin
      if (unknowns[index] == 0)
        $display("FOUR-STATE FAIL: %s is %0h in cycle %0d after release", names[index], value, cycle);
      unknowns[index]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (cycle >= CHECK_FROM) begin
      checked++;
      sample(0, req_ready);
      sample(1, rsp_valid);
      sample(2, dram_cmd_valid);
      sample(3, dram_cmd_write);
      sample(4, ring_out);
      sample(5, scan_out);
      sample(6, scan_ring_out);
      if (rsp_valid === 1'b1)
        sample(7, rsp_data);
      if (dram_cmd_valid === 1'b1) begin
        sample(8, dram_cmd_addr);
        sample(9, dram_cmd_tag);
        sample(10, dram_cmd_data);
      end
    end
  end

  // RESET AND RUN
  initial begin
    int failed;
    repeat (RESET_CYCLES) begin
      @(posedge core_clk);
      cycle++;
    end
    #0.2;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (RUN_CYCLES) begin
      @(posedge core_clk);
      cycle++;
    end
    #0.75;
    $display("checked %0d cycles from cycle %0d after release", checked, CHECK_FROM);
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknowns[index] != 0) begin
        $display("%s unknown in %0d of %0d cycles", names[index], unknowns[index], checked);
        failed++;
      end
    end
    if (failed == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d outputs unknown", failed);
    $finish;
  end

endmodule
