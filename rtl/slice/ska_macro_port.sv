// Address, enables and write data of the five local macros and the spare port register.
module ska_macro_port
  import ska_pkg::*;
  import ska_slice_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // READS, CYCLE 3
  input  logic               slot,
  input  logic               grant_valid,
  input  logic [7:0]         grant_set,
  input  logic [1:0]         spare_mode,

  // RESET SWEEP
  input  logic               sweep_active,
  input  logic               sweep_spare,
  input  logic [7:0]         sweep_set,

  // WRITES, CYCLE 10
  input  logic               write_valid,
  input  write_t             write,

  // INJECTION
  input  logic               inject_arm,
  input  logic               inject_double,
  input  logic [2:0]         inject_macro,
  input  logic [7:0]         inject_bit0,
  input  logic [7:0]         inject_bit1,
  output logic               inject_done,

  // LOCAL MACROS
  output logic [7:0]         macro_addr,
  output logic               tag_ce,
  output logic               tag_we,
  output logic [127:0]       tag_wdata,
  output logic [3:0]         data_ce,
  output logic [3:0]         data_we,
  output logic [127:0]       data_wdata,

  // SPARE PORT
  output logic               spare_ce,
  output logic               spare_we,
  output logic [7:0]         spare_addr,
  output logic [127:0]       spare_wdata
);

  logic         mapped;
  logic         mirrored;
  logic         tag_local;
  logic [3:0]   data_local;
  logic         spare_tag;
  logic         spare_data;
  logic         spare_write;
  logic         inject_tag;
  logic         inject_data;
  logic [127:0] inject_mask;
  logic [127:0] tag_word;
  logic [127:0] data_word;

  // WRITE TARGETS
  assign mapped   = write.spare_mode == SPARE_MAPPED;
  assign mirrored = write.spare_only || write.spare_mode != SPARE_NONE;

  assign tag_local = write_valid && write.tag_write && !write.spare_only &&
                     !(mapped && write.spare_macro == 3'd0);

  for (genvar d = 0; d < 4; d++) begin : g_data_local
    assign data_local[d] = write_valid && write.data_write && !write.spare_only &&
                           write.way == 2'(d) && !(mapped && write.spare_macro == 3'(d + 1));
  end

  assign spare_tag   = write.tag_write && write.spare_macro == 3'd0;
  assign spare_data  = write.data_write && write.spare_macro == {1'b0, write.way} + 3'd1;
  assign spare_write = write_valid && mirrored && (spare_tag || spare_data);

  // INJECTION
  // The flip goes into every copy of the macro word this write makes, local
  // and spare alike.
  assign inject_tag  = inject_arm && write_valid && write.tag_write && inject_macro == 3'd0;
  assign inject_data = inject_arm && write_valid && write.data_write &&
                       inject_macro == {1'b0, write.way} + 3'd1;
  assign inject_done = inject_tag || inject_data;

  always_comb begin
    inject_mask = '0;
    for (int b = 0; b < 128; b++) begin
      if ((inject_bit0 == 8'(b)) || (inject_double && inject_bit1 == 8'(b))) begin
        inject_mask[b] = 1'b1;
      end
    end
  end

  assign tag_word  = write.tag_word ^ (inject_tag ? inject_mask : '0);
  assign data_word = write.data_word ^ (inject_data ? inject_mask : '0);

  // LOCAL MACROS
  // Reads fall in slot cycles and writes seven cycles later, in the others.
  always_comb begin
    if (sweep_active) begin
      macro_addr = sweep_set;
    end else if (slot) begin
      macro_addr = grant_set;
    end else begin
      macro_addr = write.set;
    end
  end

  assign tag_ce     = sweep_active || grant_valid || tag_local;
  assign tag_we     = sweep_active || tag_local;
  assign tag_wdata  = sweep_active ? '0 : tag_word;
  assign data_ce    = {4{sweep_active || grant_valid}} | data_local;
  assign data_we    = {4{sweep_active}} | data_local;
  assign data_wdata = sweep_active ? '0 : data_word;

  // SPARE PORT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      spare_ce <= 1'b0;
      spare_we <= 1'b0;
    end else if (sweep_active) begin
      spare_ce <= sweep_spare;
      spare_we <= sweep_spare;
    end else if (slot) begin
      spare_ce <= grant_valid && spare_mode == SPARE_MAPPED;
      spare_we <= 1'b0;
    end else begin
      spare_ce <= spare_write;
      spare_we <= spare_write;
    end
  end

  always_ff @(posedge clk) begin
    spare_addr  <= macro_addr;
    spare_wdata <= sweep_active ? '0 : (write.spare_macro == 3'd0 ? tag_word : data_word);
  end

endmodule
