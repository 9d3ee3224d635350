// Key-cache slice: four ways of 256 sets with its in-flight table and ring node.
module ska_slice
  import ska_pkg::*;
  import ska_slice_pkg::*;
(
  // REQUEST
  input  logic                  req_valid,
  input  logic [3:0]            req_op,
  input  logic [5:0]            req_tag,
  input  logic [6:0]            req_key,
  input  logic [25:0]           req_line,
  input  logic [3:0]            req_index,
  output logic                  req_ready,

  // RESPONSE
  output logic                  rsp_valid,
  output logic                  rsp_seq,
  output logic [15:0]           rsp_data,

  // CLOCK AND RESET
  input  logic                  core_clk,
  input  logic                  core_rst,

  // MEM PORT
  output logic                  mem_cmd_valid,
  output logic                  mem_cmd_write,
  output logic [25:0]           mem_cmd_line,
  output logic [ENTRY_BITS-1:0] mem_cmd_entry,
  output logic [127:0]          mem_cmd_data,
  input  logic                  mem_cmd_ack,
  input  logic                  mem_fill_valid,
  input  logic [ENTRY_BITS-1:0] mem_fill_entry,
  input  logic [127:0]          mem_fill_data,

  // SPARE PORT
  output logic                  spare_ce,
  output logic                  spare_we,
  output logic [7:0]            spare_addr,
  output logic [127:0]          spare_wdata,
  input  logic [127:0]          spare_rdata,
  input  logic [1:0]            spare_mode,
  input  logic [2:0]            spare_macro,

  output logic                  init_done,

  // SCAN
  input  logic                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]            scan_out,

  // RING
  input  logic                  ring_clk,
  input  logic                  ring_rst,
  input  logic [7:0]            ring_in,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  scan_ring_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]            ring_out,
  output logic                  scan_ring_out
);

  // Scan chains are stitched by the flow.
  assign scan_out      = '0;
  assign scan_ring_out = 1'b0;

  // PIN REGISTERS
  logic                  rst;
  logic [1:0]            spare_mode_pin;
  logic [2:0]            spare_macro_pin;
  logic                  mem_cmd_ack_pin;
  logic                  mem_fill_valid_pin;
  logic [ENTRY_BITS-1:0] mem_fill_entry_pin;
  logic [127:0]          mem_fill_data_pin;

  always_ff @(posedge core_clk) begin
    rst                <= core_rst;
    spare_mode_pin     <= spare_mode;
    spare_macro_pin    <= spare_macro;
    mem_cmd_ack_pin    <= mem_cmd_ack;
    mem_fill_valid_pin <= mem_fill_valid;
    mem_fill_entry_pin <= mem_fill_entry;
    mem_fill_data_pin  <= mem_fill_data;
  end

  // RESET SWEEP
  logic       sweep_active;
  logic       sweep_spare;
  logic [7:0] sweep_set;

  ska_reset_sweep u_reset_sweep (
    .clk         (core_clk),
    .rst         (rst),
    .spare_mapped(spare_mode_pin == SPARE_MAPPED),
    .sweep_active(sweep_active),
    .sweep_spare (sweep_spare),
    .sweep_set   (sweep_set),
    .init_done   (init_done)
  );

  // OP ARBITER
  logic                  fill_ready;
  logic [ENTRY_BITS-1:0] fill_entry;
  logic [25:0]           fill_line;
  logic [1:0]            fill_way;
  logic                  fill_grant;
  logic                  replay_ready;
  logic [ENTRY_BITS-1:0] replay_entry;
  logic [3:0]            replay_op;
  logic [5:0]            replay_tag;
  logic [6:0]            replay_key;
  logic [25:0]           replay_line;
  logic [3:0]            replay_index;
  logic                  replay_grant;
  logic                  slot;
  logic                  grant_valid;
  op_t                   grant_op;

  ska_op_arbiter u_op_arbiter (
    .clk         (core_clk),
    .rst         (rst),
    .init_done   (init_done),
    .req_valid   (req_valid),
    .req_op      (req_op),
    .req_tag     (req_tag),
    .req_key     (req_key),
    .req_line    (req_line),
    .req_index   (req_index),
    .req_ready   (req_ready),
    .fill_ready  (fill_ready),
    .fill_entry  (fill_entry),
    .fill_line   (fill_line),
    .fill_way    (fill_way),
    .fill_grant  (fill_grant),
    .replay_ready(replay_ready),
    .replay_entry(replay_entry),
    .replay_op   (replay_op),
    .replay_tag  (replay_tag),
    .replay_key  (replay_key),
    .replay_line (replay_line),
    .replay_index(replay_index),
    .replay_grant(replay_grant),
    .spare_mode  (spare_mode_pin),
    .spare_macro (spare_macro_pin),
    .slot        (slot),
    .grant_valid (grant_valid),
    .grant_op    (grant_op)
  );

  // MACROS
  logic [7:0]        macro_addr;
  logic              tag_ce;
  logic              tag_we;
  logic [127:0]      tag_wdata;
  logic [127:0]      tag_rdata;
  logic [3:0]        data_ce;
  logic [3:0]        data_we;
  logic [127:0]      data_wdata;
  logic [3:0][127:0] data_rdata;

  ska_sram u_tag_macro (
    .clk  (core_clk),
    .ce   (tag_ce),
    .we   (tag_we),
    .addr (macro_addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata)
  );

  for (genvar d = 0; d < 4; d++) begin : g_data_macro
    ska_sram u_data_macro (
      .clk  (core_clk),
      .ce   (data_ce[d]),
      .we   (data_we[d]),
      .addr (macro_addr),
      .wdata(data_wdata),
      .rdata(data_rdata[d])
    );
  end

  // READ STAGES 3 TO 6
  logic              read_valid;
  op_t               read_op;
  logic [103:0]      local_tag;
  logic [3:0][119:0] local_data;

  ska_read_stages u_read_stages (
    .clk        (core_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .grant_valid(grant_valid),
    .grant_op   (grant_op),
    .tag_rdata  (tag_rdata),
    .data_rdata (data_rdata),
    .spare_rdata(spare_rdata),
    .op_valid   (read_valid),
    .op         (read_op),
    .local_tag  (local_tag),
    .local_data (local_data)
  );

  // CYCLES 7 TO 9
  logic [25:0]           lookup_line;
  logic                  lookup_match;
  logic [ENTRY_BITS-1:0] lookup_entry;
  logic [3:0]            lookup_reserved;
  logic [3:0]            lookup_own_way;
  logic                  lookup_wb_free;
  logic                  decide_valid;
  logic [2:0]            decide_action;
  logic [ENTRY_BITS-1:0] decide_entry;
  logic [25:0]           decide_line;
  logic [1:0]            decide_way;
  logic [3:0]            decide_op;
  logic [5:0]            decide_tag;
  logic [6:0]            decide_key;
  logic [3:0]            decide_index;
  logic                  decide_wb_valid;
  logic [25:0]           decide_wb_line;
  logic [127:0]          decide_wb_data;
  logic [ENTRY_BITS-1:0] fill_read_entry;
  logic [127:0]          fill_read_data;
  history_t [2:0]        history;
  history_t              history_entry;
  logic                  write_valid;
  write_t                write;
  logic                  tag_corrected;
  logic                  tag_uncorrectable;
  logic                  data_corrected;
  logic                  data_uncorrectable;

  ska_slice_pipeline u_pipeline (
    .clk               (core_clk),
    .rst               (rst),
    .op_valid          (read_valid),
    .op                (read_op),
    .local_tag         (local_tag),
    .local_data        (local_data),
    .lookup_line       (lookup_line),
    .lookup_match      (lookup_match),
    .lookup_entry      (lookup_entry),
    .lookup_reserved   (lookup_reserved),
    .lookup_own_way    (lookup_own_way),
    .lookup_wb_free    (lookup_wb_free),
    .decide_valid      (decide_valid),
    .decide_action     (decide_action),
    .decide_entry      (decide_entry),
    .decide_line       (decide_line),
    .decide_way        (decide_way),
    .decide_op         (decide_op),
    .decide_tag        (decide_tag),
    .decide_key        (decide_key),
    .decide_index      (decide_index),
    .decide_wb_valid   (decide_wb_valid),
    .decide_wb_line    (decide_wb_line),
    .decide_wb_data    (decide_wb_data),
    .fill_read_entry   (fill_read_entry),
    .fill_read_data    (fill_read_data),
    .history           (history),
    .history_entry     (history_entry),
    .write_valid       (write_valid),
    .write             (write),
    .rsp_valid         (rsp_valid),
    .rsp_seq           (rsp_seq),
    .rsp_data          (rsp_data),
    .tag_corrected     (tag_corrected),
    .tag_uncorrectable (tag_uncorrectable),
    .data_corrected    (data_corrected),
    .data_uncorrectable(data_uncorrectable)
  );

  ska_write_history u_write_history (
    .clk    (core_clk),
    .rst    (rst),
    .scan_en(scan_en),
    .shift  (slot),
    .entry  (history_entry),
    .history(history)
  );

  // IN-FLIGHT TABLE
  logic [7:0] ift_used;

  ska_ift u_ift (
    .clk            (core_clk),
    .rst            (rst),
    .lookup_line    (lookup_line),
    .lookup_match   (lookup_match),
    .lookup_entry   (lookup_entry),
    .lookup_reserved(lookup_reserved),
    .lookup_own_way (lookup_own_way),
    .lookup_wb_free (lookup_wb_free),
    .decide_valid   (decide_valid),
    .decide_action  (decide_action),
    .decide_entry   (decide_entry),
    .decide_line    (decide_line),
    .decide_way     (decide_way),
    .decide_op      (decide_op),
    .decide_tag     (decide_tag),
    .decide_key     (decide_key),
    .decide_index   (decide_index),
    .decide_wb_valid(decide_wb_valid),
    .decide_wb_line (decide_wb_line),
    .decide_wb_data (decide_wb_data),
    .fill_ready     (fill_ready),
    .fill_entry     (fill_entry),
    .fill_line      (fill_line),
    .fill_way       (fill_way),
    // verilator lint_off PINCONNECTEMPTY
    .fill_data      (),
    // verilator lint_on PINCONNECTEMPTY
    .fill_grant     (fill_grant),
    .fill_read_entry(fill_read_entry),
    .fill_read_data (fill_read_data),
    .replay_ready   (replay_ready),
    .replay_entry   (replay_entry),
    .replay_op      (replay_op),
    .replay_tag     (replay_tag),
    .replay_key     (replay_key),
    .replay_line    (replay_line),
    .replay_index   (replay_index),
    .replay_grant   (replay_grant),
    .mem_cmd_valid  (mem_cmd_valid),
    .mem_cmd_write  (mem_cmd_write),
    .mem_cmd_line   (mem_cmd_line),
    .mem_cmd_entry  (mem_cmd_entry),
    .mem_cmd_data   (mem_cmd_data),
    .mem_cmd_ack    (mem_cmd_ack_pin),
    .mem_fill_valid (mem_fill_valid_pin),
    .mem_fill_entry (mem_fill_entry_pin),
    .mem_fill_data  (mem_fill_data_pin),
    .used_count     (ift_used)
  );

  // MACRO PORTS AND SPARE REGISTER
  logic       inject_arm;
  logic       inject_double;
  logic [2:0] inject_macro;
  logic [7:0] inject_bit0;
  logic [7:0] inject_bit1;
  logic       inject_done;

  ska_macro_port u_macro_port (
    .clk          (core_clk),
    .rst          (rst),
    .slot         (slot),
    .grant_valid  (grant_valid),
    .grant_set    (grant_op.line[7:0]),
    .spare_mode   (spare_mode_pin),
    .sweep_active (sweep_active),
    .sweep_spare  (sweep_spare),
    .sweep_set    (sweep_set),
    .write_valid  (write_valid),
    .write        (write),
    .inject_arm   (inject_arm),
    .inject_double(inject_double),
    .inject_macro (inject_macro),
    .inject_bit0  (inject_bit0),
    .inject_bit1  (inject_bit1),
    .inject_done  (inject_done),
    .macro_addr   (macro_addr),
    .tag_ce       (tag_ce),
    .tag_we       (tag_we),
    .tag_wdata    (tag_wdata),
    .data_ce      (data_ce),
    .data_we      (data_we),
    .data_wdata   (data_wdata),
    .spare_ce     (spare_ce),
    .spare_we     (spare_we),
    .spare_addr   (spare_addr),
    .spare_wdata  (spare_wdata)
  );

  // RING NODE AND SLICE REGISTERS
  logic       cfg_valid;
  logic       cfg_write;
  logic [7:0] cfg_addr;
  logic [7:0] cfg_wdata;
  logic [7:0] cfg_rdata;

  ska_ring_node u_ring_node (
    .ring_clk (ring_clk),
    .ring_rst (ring_rst),
    .ring_in  (ring_in),
    .ring_out (ring_out),
    .core_clk (core_clk),
    .core_rst (rst),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata)
  );

  ska_slice_registers u_registers (
    .clk               (core_clk),
    .rst               (rst),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .tag_corrected     (tag_corrected),
    .tag_uncorrectable (tag_uncorrectable),
    .data_corrected    (data_corrected),
    .data_uncorrectable(data_uncorrectable),
    .init_done         (init_done),
    .spare_mode        (spare_mode_pin),
    .ift_used          (ift_used),
    .inject_done       (inject_done),
    .inject_arm        (inject_arm),
    .inject_double     (inject_double),
    .inject_macro      (inject_macro),
    .inject_bit0       (inject_bit0),
    .inject_bit1       (inject_bit1)
  );

endmodule
