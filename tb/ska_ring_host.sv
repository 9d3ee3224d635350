module ska_ring_host (
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] ring_in,
  input  logic [7:0] ring_out
);

  import ska_ref_pkg::*;

  bit [23:0] packets [$];
  bit [23:0] partial = 24'h0;
  int        count = 0;
  int        settle = 0;
  bit        waiting = 0;
  bit        busy = 0;
  bit        abort = 0;
  int        timeout_cycles = 4000;
  int        last_cycles = 0;     // ring cycles of the last transaction
  longint    cycle = 0;
  longint    abort_cycle = -100;
  ska_rng    rng = new(64'd5003);
  bit        trace = 0;

  initial ring_in = 8'h00;

  // MONITOR
  always @(posedge clk) begin
    cycle++;
    if (abort)
      abort_cycle = cycle;
    if (!rst_n) begin
      count = 0;
      settle = 0;
      packets.delete();
    end else if (settle < 4) begin
      settle++;
    end else if (count == 0) begin
      if (ring_out[7]) begin
        partial[23:16] = ring_out;
        count = 1;
      end
    end else if (count == 1) begin
      partial[15:8] = ring_out;
      count = 2;
    end else begin
      partial[7:0] = ring_out;
      count = 0;
      if (trace)
        $display("ring %0d: packet %06h", cycle, partial);
      // A response that completes while its transaction is being given up, before
      // the ring reset has passed its synchroniser, belongs to that transaction.
      if (!waiting && cycle - abort_cycle > 12)
        fail($sformatf("ring packet %06h with no transaction outstanding", partial));
      if (waiting)
        packets.push_back(partial);
    end
  end

  // TRANSACTIONS
  task automatic transact(input bit [7:0] b0, input bit [7:0] b1, input bit [7:0] b2,
                          output bit [23:0] response, output bit ok);
    bit [7:0] bytes [3];
    int n;
    while (busy)
      @(posedge clk);
    busy = 1;
    ok = 0;
    response = 24'h0;
    if (packets.size() != 0)
      fail("stale ring packet before a transaction");
    packets.delete();
    waiting = 1;
    if (trace)
      $display("ring %0d: send %02h %02h %02h", cycle, b0, b1, b2);
    bytes[0] = b0;
    bytes[1] = b1;
    bytes[2] = b2;
    for (int i = 0; i < 3; i++) begin
      @(posedge clk);
      ring_in <= (rst_n && !abort) ? bytes[i] : 8'h00;
    end
    @(posedge clk);
    ring_in <= 8'h00;
    n = 0;
    while (packets.size() == 0 && !abort && n < timeout_cycles) begin
      @(posedge clk);
      n++;
    end
    last_cycles = n;
    if (packets.size() != 0) begin
      response = packets.pop_front();
      ok = 1;
    end else if (!abort) begin
      fail($sformatf("ring transaction %02h %02h %02h got no response", b0, b1, b2));
    end
    waiting = 0;
    busy = 0;
  endtask

  task automatic read(input int node, input bit [7:0] addr, output bit [7:0] data);
    bit [23:0] response;
    bit ok;
    transact(8'h80 | 8'(node << 2), addr, rng.next(), response, ok);
    data = response[7:0];
    if (ok && (response[23:16] != 8'hC0 || response[15:8] != addr))
      fail($sformatf("ring read node %0d addr %02h: response %06h", node, addr, response));
  endtask

  task automatic write(input int node, input bit [7:0] addr, input bit [7:0] value, output bit [7:0] data);
    bit [23:0] response;
    bit ok;
    transact(8'hA0 | 8'(node << 2), addr, value, response, ok);
    data = response[7:0];
    if (ok && (response[23:16] != 8'hE0 || response[15:8] != addr))
      fail($sformatf("ring write node %0d addr %02h: response %06h", node, addr, response));
  endtask

endmodule
