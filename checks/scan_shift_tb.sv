`timescale 1ns/1ps

module scan_shift_tb;

  // Chains 0 to 7 are scan_in[7:0], chain 8 is scan_ring_in.
  localparam int CHAINS  = 9;
  localparam int PATTERN = 200;

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic       scan_ring_in = 1'b0;
  logic       scan_ring_out;

  // Both clocks shift at 100 MHz from one source. Functional inputs are left
  // open, since with scan_en high no flop takes its D input.
  always #5 clk = ~clk;

  `DUT dut (
    .core_clk     (clk),
    .ring_clk     (clk),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_ring_in (scan_ring_in),
    .scan_ring_out(scan_ring_out)
  );

  int length [CHAINS];
  int invert [CHAINS];
  int errors [CHAINS];

  function automatic logic pattern(int chain, int index);
    logic [31:0] hash;
    hash = index * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b3c6d;
    return hash[17];
  endfunction

  function automatic string chain_name(int chain);
    if (chain < 8)
      return $sformatf("scan_in[%0d]", chain);
    return "scan_ring_in";
  endfunction

  // SHIFT
  // Bit n of a pattern enters at the n-th rising edge and must be at the
  // chain output after another chain length of edges.
  initial begin
    int cycles;
    int failed;
    int given_length;
    int given_invert;
    logic [CHAINS-1:0] outputs;
    logic expected;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), given_invert)) begin
        $display("SCAN-SHIFT ERROR: no length or inversion given for chain %s", chain_name(chain));
        $finish;
      end
      length[chain] = given_length;
      invert[chain] = given_invert;
      if (length[chain] + PATTERN > cycles)
        cycles = length[chain] + PATTERN;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      outputs = {scan_ring_out, scan_out};
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN) begin
          expected = pattern(chain, cycle - length[chain]) ^ invert[chain][0];
          if (outputs[chain] !== expected) begin
            if (errors[chain] == 0)
              $display("SCAN-SHIFT FAIL: chain %s gives %b for bit %0d, expected %b", chain_name(chain),
                       outputs[chain], cycle - length[chain], expected);
            errors[chain]++;
          end
        end
      end
      for (int chain = 0; chain < 8; chain++)
        scan_in[chain] = pattern(chain, cycle);
      scan_ring_in = pattern(8, cycle);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %s: %0d flops, %0d of %0d bits wrong", chain_name(chain), length[chain], errors[chain], PATTERN);
      if (errors[chain] != 0)
        failed++;
    end
    if (failed == 0)
      $display("SCAN-SHIFT PASS");
    else
      $display("SCAN-SHIFT FAIL: %0d chains", failed);
    $finish;
  end

endmodule
