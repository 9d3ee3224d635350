// Macro writes of the last three slots, for forwarding.
module ska_write_history
  import ska_slice_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             shift,       // slot cycle, when an op may be in cycle 9
  input  history_t         entry,
  output history_t [2:0]   history     // 0 is the newest
);

  logic [2:0] tag_written;
  logic [2:0] data_written;
  logic [2:0][7:0]    set;
  field_t [2:0][3:0]  fields;
  logic [2:0][1:0]    way;
  logic [2:0][119:0]  word;
  logic       history_clk;
  logic       history_load;

  // WRITE FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_written  <= '0;
      data_written <= '0;
    end else if (shift) begin
      tag_written  <= {tag_written[1:0], entry.tag_written};
      data_written <= {data_written[1:0], entry.data_written};
    end
  end

  // ENTRIES
  // The wide entries only move while an entry that moves is written, so an
  // idle slice leaves them still.
  assign history_load = shift && (entry.tag_written || entry.data_written ||
                                  tag_written[1:0] != '0 || data_written[1:0] != '0);

  ska_clock_gate u_history_gate (
    .clk      (clk),
    .enable   (history_load),
    .scan_en  (scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    set    <= {set[1:0], entry.set};
    fields <= {fields[1:0], entry.fields};
    way    <= {way[1:0], entry.way};
    word   <= {word[1:0], entry.word};
  end

  for (genvar i = 0; i < 3; i++) begin : g_history
    assign history[i] = '{
      tag_written:  tag_written[i],
      data_written: data_written[i],
      set:          set[i],
      fields:       fields[i],
      way:          way[i],
      word:         word[i]
    };
  end

endmodule
