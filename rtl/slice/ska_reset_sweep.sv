// Zero sweep of the macros after core reset.
module ska_reset_sweep (
  input  logic       clk,
  input  logic       rst,
  input  logic       spare_mapped,
  output logic       sweep_active,
  output logic       sweep_spare,
  output logic [7:0] sweep_set,
  output logic       init_done
);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_set    <= '0;
      init_done    <= 1'b0;
    end else if (sweep_active) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_set == 8'hff) begin
        sweep_active <= 1'b0;
        init_done    <= 1'b1;
      end
    end
  end

  assign sweep_spare = sweep_active && spare_mapped;

endmodule
