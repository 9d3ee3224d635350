// Types and SEC-DED columns used inside the slice.
package ska_slice_pkg;

  // OP IN THE PIPELINE
  typedef struct packed {
    logic                           fill;         // fill write of entry, into way
    logic                           replay;
    logic [ska_pkg::ENTRY_BITS-1:0] entry;
    logic [3:0]                     op;
    logic [5:0]                     tag;
    logic [6:0]                     key;
    logic [25:0]                    line;
    logic [3:0]                     index;
    logic [1:0]                     way;
    logic [1:0]                     spare_mode;
    logic [2:0]                     spare_macro;
  } op_t;

  // DECODED TAG FIELD
  typedef struct packed {
    logic        bad;
    logic        dirty;
    logic        valid;
    logic [17:0] tag;
  } field_t;

  // WRITE HISTORY ENTRY
  typedef struct packed {
    logic             tag_written;
    logic             data_written;
    logic [7:0]       set;
    field_t [3:0]     fields;
    logic [1:0]       way;
    logic [119:0]     word;
  } history_t;

  // MACRO WRITE OF CYCLE 10
  typedef struct packed {
    logic         tag_write;
    logic         data_write;
    logic         spare_only;
    logic [7:0]   set;
    logic [1:0]   way;
    logic [1:0]   spare_mode;
    logic [2:0]   spare_macro;
    logic [127:0] tag_word;
    logic [127:0] data_word;
  } write_t;

  // IFT DECISIONS
  localparam logic [2:0] ACT_APPEND     = 3'd0;
  localparam logic [2:0] ACT_POP        = 3'd1;
  localparam logic [2:0] ACT_ALLOC_FILL = 3'd2;
  localparam logic [2:0] ACT_ALLOC_WAIT = 3'd3;
  localparam logic [2:0] ACT_REUSE_FILL = 3'd4;
  localparam logic [2:0] ACT_REUSE_WAIT = 3'd5;
  localparam logic [2:0] ACT_FILL_DONE  = 3'd6;
  localparam logic [2:0] ACT_INSTALL    = 3'd7;

  // SEC-DED COLUMNS
  function automatic int bit_count(int value);
    int count;
    count = 0;
    for (int b = 0; b < 8; b++) begin
      count += (value >> b) & 1;
    end
    return count;
  endfunction

  // Weight-3 six-bit values in increasing order.
  function automatic logic [19:0][5:0] tag_columns();
    logic [19:0][5:0] columns;
    int found;
    found = 0;
    for (int value = 0; value < 64; value++) begin
      if (bit_count(value) == 3) begin
        columns[found] = 6'(value);
        found++;
      end
    end
    return columns;
  endfunction

  // Weight-3 eight-bit values in increasing order, then those of weight 5.
  function automatic logic [111:0][7:0] data_columns();
    logic [111:0][7:0] columns;
    int low;
    int high;
    low  = 0;
    high = 56;
    for (int value = 0; value < 256; value++) begin
      if (bit_count(value) == 3) begin
        columns[low] = 8'(value);
        low++;
      end else if (bit_count(value) == 5) begin
        columns[high] = 8'(value);
        high++;
      end
    end
    return columns;
  endfunction

  localparam logic [19:0][5:0]  TAG_COLUMNS  = tag_columns();
  localparam logic [111:0][7:0] DATA_COLUMNS = data_columns();

  function automatic logic [19:0] tag_mask(logic [2:0] check);
    logic [19:0] mask;
    for (int i = 0; i < 20; i++) begin
      mask[i] = TAG_COLUMNS[i][check];
    end
    return mask;
  endfunction

  function automatic logic [111:0] data_mask(logic [2:0] check);
    logic [111:0] mask;
    for (int i = 0; i < 112; i++) begin
      mask[i] = DATA_COLUMNS[i][check];
    end
    return mask;
  endfunction

endpackage
