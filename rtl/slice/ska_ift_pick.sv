// Round-robin pick of one request, searching upward from the one after last.
module ska_ift_pick #(
  parameter int N = 32,
  parameter int W = 6
) (
  input  logic [N-1:0] request,
  input  logic [W-1:0] last,
  output logic         found,
  output logic [W-1:0] index
);

  logic [N-1:0] upper;
  logic [N-1:0] masked;
  logic [N-1:0] search;
  logic [N-1:0] below;
  logic [N-1:0] first;

  // REQUESTS AFTER LAST
  always_comb begin
    for (int i = 0; i < N; i++) begin
      upper[i] = i > int'(last);
    end
  end

  assign masked = request & upper;
  assign search = (|masked) ? masked : request;

  // LOWEST SET BIT, LOG DEPTH
  always_comb begin
    below = search << 1;
    for (int step = 1; step < N; step = step * 2) begin
      below = below | (below << step);
    end
  end

  assign first = search & ~below;
  assign found = |request;

  // ENCODE
  always_comb begin
    index = '0;
    for (int i = 0; i < N; i++) begin
      index = index | ({W{first[i]}} & W'(i));
    end
  end

endmodule
