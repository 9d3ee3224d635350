// Response merge with five writers, one reader, the response port register and reservations.
module ska_response_merge
  import ska_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // SLICE RESPONSES
  input  logic [3:0]       slice_rsp_valid,
  input  logic [3:0]       slice_rsp_seq,
  input  logic [3:0][15:0] slice_rsp_data,

  // RANGE SET RESPONSE
  input  logic             range_write,
  input  logic [15:0]      range_response,
  output logic             range_sent,

  // RESERVATIONS
  input  logic [3:0]       request_take,
  output logic             reserve_ok,

  // RESPONSE PORT
  output logic             rsp_valid,
  output logic [15:0]      rsp_data,

  // SEQUENCER COMPLETIONS
  output logic [3:0]       lineset_done,
  output logic [3:0]       lineset_uncorrectable,
  output logic [3:0]       scrub_done,
  output logic [3:0]       copy_done
);

  // A word is the 16-bit response and a flag marking the range set's own response.
  // Pointers are five bits wide and wrap freely, which needs MERGE_DEPTH at 32.
  localparam int SOURCES = 5;

  // ARRIVALS
  logic [SOURCES-1:0]       arrive_valid;
  logic [SOURCES-1:0][16:0] arrive_word;
  logic [SOURCES-1:0]       arrive_pick;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      arrive_valid[i] = slice_rsp_valid[i] & ~slice_rsp_seq[i];
      arrive_word[i]  = {1'b0, slice_rsp_data[i]};
    end
    arrive_valid[4] = range_write;
    arrive_word[4]  = {1'b1, range_response};
  end

  assign arrive_pick = arrive_valid & (~arrive_valid + 5'd1);

  // STAGE
  logic [SOURCES-1:0]       stage_valid;
  logic [SOURCES-1:0][16:0] stage_word;
  logic [SOURCES-1:0]       stage_pick;

  assign stage_pick = stage_valid & (~stage_valid + 5'd1);

  // BUFFER STATE
  logic [16:0] buffer [MERGE_DEPTH];
  logic [4:0]  write_slot;
  logic [4:0]  read_slot;
  logic [5:0]  buffer_count;
  logic        buffer_empty;

  assign buffer_empty = (buffer_count == 6'd0);

  // READER
  // The buffer holds the oldest words, the stage the next ones and the arrivals the
  // newest. The reader takes from the first of these that is not empty.
  logic        read_buffer;
  logic        read_stage;
  logic        read_arrive;
  logic        out_valid;
  logic [16:0] out_word;
  logic [16:0] stage_choice;
  logic [16:0] arrive_choice;

  assign read_buffer = ~buffer_empty;
  assign read_stage  = buffer_empty & (|stage_valid);
  assign read_arrive = buffer_empty & ~(|stage_valid) & (|arrive_valid);
  assign out_valid   = read_buffer | read_stage | read_arrive;

  always_comb begin
    stage_choice  = 17'd0;
    arrive_choice = 17'd0;
    for (int k = 0; k < SOURCES; k++) begin
      stage_choice  = stage_choice | ({17{stage_pick[k]}} & stage_word[k]);
      arrive_choice = arrive_choice | ({17{arrive_pick[k]}} & arrive_word[k]);
    end
  end

  always_comb begin
    if (read_buffer)
      out_word = buffer[read_slot];
    else if (read_stage)
      out_word = stage_choice;
    else
      out_word = arrive_choice;
  end

  // BUFFER WRITERS
  logic [SOURCES-1:0]      buffer_write;
  logic [SOURCES-1:0][2:0] write_offset;
  logic [SOURCES-1:0][4:0] target_slot;
  logic [2:0]              write_count;
  logic                    buffer_clk;

  assign buffer_write = stage_valid & ~({SOURCES{read_stage}} & stage_pick);

  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      write_offset[k] = 3'd0;
      for (int j = 0; j < SOURCES; j++) begin
        if (j < k)
          write_offset[k] = write_offset[k] + {2'd0, buffer_write[j]};
      end
      target_slot[k] = write_slot + {2'd0, write_offset[k]};
    end
  end

  always_comb begin
    write_count = 3'd0;
    for (int k = 0; k < SOURCES; k++)
      write_count = write_count + {2'd0, buffer_write[k]};
  end

  ska_clock_gate u_buffer_gate (
    .clk      (clk),
    .enable   (|buffer_write),
    .scan_en  (scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int k = 0; k < SOURCES; k++) begin
      if (buffer_write[k])
        buffer[target_slot[k]] <= stage_word[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot   <= 5'd0;
      read_slot    <= 5'd0;
      buffer_count <= 6'd0;
    end else begin
      write_slot   <= write_slot + {2'd0, write_count};
      read_slot    <= read_slot + {4'd0, read_buffer};
      buffer_count <= buffer_count + {3'd0, write_count} - {5'd0, read_buffer};
    end
  end

  // STAGE LOAD
  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= arrive_valid & ~({SOURCES{read_arrive}} & arrive_pick);
  end

  always_ff @(posedge clk) begin
    stage_word <= arrive_word;
  end

  // RESPONSE PORT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid  <= 1'b0;
      rsp_data   <= 16'd0;
      range_sent <= 1'b0;
    end else begin
      rsp_valid  <= out_valid;
      range_sent <= out_valid & out_word[16];
      if (out_valid)
        rsp_data <= out_word[15:0];
    end
  end

  // RESERVATIONS
  // Ops are handed out only in dispatch cycles, decided one cycle ahead. The limit
  // leaves room for all four slices taking a request in the same cycle.
  logic [5:0] reserved;
  logic [2:0] take_count;

  always_comb begin
    take_count = 3'd0;
    for (int i = 0; i < 4; i++)
      take_count = take_count + {2'd0, request_take[i]};
  end

  always_ff @(posedge clk) begin
    if (rst)
      reserved <= 6'd0;
    else
      reserved <= reserved + {3'd0, take_count} + {5'd0, range_write} - {5'd0, out_valid};
  end

  assign reserve_ok = (reserved <= 6'(MERGE_DEPTH - 4));

  // SEQUENCER COMPLETIONS
  for (genvar g = 0; g < 4; g++) begin : g_completion
    logic seq_valid;
    logic [1:0] kind;

    assign seq_valid = slice_rsp_valid[g] & slice_rsp_seq[g];
    assign kind      = slice_rsp_data[g][11:10];

    always_ff @(posedge clk) begin
      if (rst) begin
        lineset_done[g] <= 1'b0;
        scrub_done[g]   <= 1'b0;
        copy_done[g]    <= 1'b0;
      end else begin
        lineset_done[g] <= seq_valid & (kind == SEQ_LINESET);
        scrub_done[g]   <= seq_valid & (kind == SEQ_SCRUB);
        copy_done[g]    <= seq_valid & (kind == SEQ_COPY);
      end
    end

    always_ff @(posedge clk) begin
      lineset_uncorrectable[g] <= (slice_rsp_data[g][2:0] == ST_UNCORR);
    end
  end

endmodule
