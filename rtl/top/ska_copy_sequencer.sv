// Spare copy sequencer with the spare bank maps and the slices' spare mode.
module ska_copy_sequencer
  import ska_pkg::*;
(
  input  logic            clk,
  input  logic            core_rst,
  input  logic            config_rst,

  // COMMAND
  input  logic            command_write,
  input  logic            command_spare,
  input  logic [1:0]      command_slice,
  input  logic [2:0]      command_macro,
  output logic            command_accept,

  // COPY OPS
  output logic [3:0]      copy_valid,
  output logic [3:0][7:0] copy_set,
  input  logic [3:0]      copy_take,
  input  logic [3:0]      copy_done,

  // MAPS
  output logic [3:0][1:0] spare_mode,
  output logic [3:0][2:0] spare_macro,
  output logic [1:0]      bank_active,
  output logic [1:0][1:0] bank_slice,
  output logic [1:0][7:0] bank_status,
  output logic            copy_busy
);

  logic [1:0]      mapped;
  logic [1:0]      copying;
  logic [1:0][2:0] macro;
  logic [1:0][8:0] issued;
  logic [1:0][7:0] completed;

  // COMMAND CHECK
  logic slice_in_use;
  logic accept;

  assign slice_in_use = (bank_active[0] & (bank_slice[0] == command_slice))
                      | (bank_active[1] & (bank_slice[1] == command_slice));

  // Macro codes above 4 name no macro and are ignored like a busy spare.
  assign accept = command_write & ~bank_active[command_spare] & ~slice_in_use
                & (command_macro <= 3'd4);

  assign command_accept = accept;

  // BANK STATE
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (config_rst) begin
        mapped[k]     <= 1'b0;
        copying[k]    <= 1'b0;
        bank_slice[k] <= 2'd0;
        macro[k]      <= 3'd0;
      end else if (core_rst) begin
        copying[k] <= 1'b0;
      end else if (accept && command_spare == 1'(k)) begin
        copying[k]    <= 1'b1;
        bank_slice[k] <= command_slice;
        macro[k]      <= command_macro;
      end else if (copying[k] && copy_done[bank_slice[k]] && completed[k] == 8'd255) begin
        copying[k] <= 1'b0;
        mapped[k]  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (accept && command_spare == 1'(k)) begin
        issued[k]    <= 9'd0;
        completed[k] <= 8'd0;
      end else begin
        if (copy_take[bank_slice[k]])
          issued[k] <= issued[k] + 9'd1;
        if (copy_done[bank_slice[k]])
          completed[k] <= completed[k] + 8'd1;
      end
    end
  end

  assign bank_active = copying | mapped;
  assign copy_busy   = |copying;

  for (genvar k = 0; k < 2; k++) begin : g_status
    assign bank_status[k] = {mapped[k], copying[k], bank_slice[k], 1'b0, macro[k]};
  end

  // SLICE VIEW
  for (genvar g = 0; g < 4; g++) begin : g_slice
    logic       from_bank0;
    logic       from_bank1;
    logic [1:0] mode_next;

    assign from_bank0 = bank_active[0] & (bank_slice[0] == 2'(g));
    assign from_bank1 = bank_active[1] & (bank_slice[1] == 2'(g));

    assign copy_valid[g] = (from_bank0 & copying[0] & ~issued[0][8])
                         | (from_bank1 & copying[1] & ~issued[1][8]);
    assign copy_set[g]   = from_bank1 ? issued[1][7:0] : issued[0][7:0];

    always_comb begin
      if ((from_bank0 & mapped[0]) | (from_bank1 & mapped[1]))
        mode_next = SPARE_MAPPED;
      else if (((from_bank0 & copying[0]) | (from_bank1 & copying[1])) & ~core_rst)
        mode_next = SPARE_MIRROR;
      else
        mode_next = SPARE_NONE;
    end

    always_ff @(posedge clk) begin
      if (config_rst) begin
        spare_mode[g]  <= SPARE_NONE;
        spare_macro[g] <= 3'd0;
      end else begin
        spare_mode[g]  <= mode_next;
        spare_macro[g] <= from_bank1 ? macro[1] : macro[0];
      end
    end
  end

endmodule
