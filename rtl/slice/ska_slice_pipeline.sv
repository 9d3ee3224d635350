// Tag check, key update and word build of pipeline cycles 7 to 9.
module ska_slice_pipeline
  import ska_pkg::*;
  import ska_slice_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // OP AND READ WORDS, CYCLE 7
  input  logic                  op_valid,
  input  op_t                   op,
  input  logic [103:0]          local_tag,
  input  logic [3:0][119:0]     local_data,

  // IFT LOOKUP, CYCLE 7
  output logic [25:0]           lookup_line,
  input  logic                  lookup_match,
  input  logic [ENTRY_BITS-1:0] lookup_entry,
  input  logic [3:0]            lookup_reserved,
  input  logic [3:0]            lookup_own_way,
  input  logic                  lookup_wb_free,

  // IFT DECISION, CYCLE 8
  output logic                  decide_valid,
  output logic [2:0]            decide_action,
  output logic [ENTRY_BITS-1:0] decide_entry,
  output logic [25:0]           decide_line,
  output logic [1:0]            decide_way,
  output logic [3:0]            decide_op,
  output logic [5:0]            decide_tag,
  output logic [6:0]            decide_key,
  output logic [3:0]            decide_index,
  output logic                  decide_wb_valid,
  output logic [25:0]           decide_wb_line,
  output logic [127:0]          decide_wb_data,
  output logic [ENTRY_BITS-1:0] fill_read_entry,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]          fill_read_data,     // bit 7 of every byte is ignored
  // verilator lint_on UNUSEDSIGNAL

  // WRITE HISTORY
  input  history_t [2:0]        history,
  output history_t              history_entry,

  // MACRO WRITE, CYCLE 10
  output logic                  write_valid,
  output write_t                write,

  // RESPONSE REGISTER
  output logic                  rsp_valid,
  output logic                  rsp_seq,
  output logic [15:0]           rsp_data,

  // ERROR EVENTS
  output logic                  tag_corrected,
  output logic                  tag_uncorrectable,
  output logic                  data_corrected,
  output logic                  data_uncorrectable
);

  localparam logic [2:0] FLAGS_INVALID = 3'b000;   // {bad, dirty, valid}
  localparam logic [2:0] FLAGS_CLEAN   = 3'b001;
  localparam logic [2:0] FLAGS_DIRTY   = 3'b011;
  localparam logic [2:0] FLAGS_BAD     = 3'b111;

  localparam logic [1:0] SOURCE_UPDATE  = 2'd0;
  localparam logic [1:0] SOURCE_FILL    = 2'd1;
  localparam logic [1:0] SOURCE_LINESET = 2'd2;
  localparam logic [1:0] SOURCE_ZERO    = 2'd3;

  localparam logic [7:0][111:0] DATA_MASKS = {
    data_mask(7), data_mask(6), data_mask(5), data_mask(4),
    data_mask(3), data_mask(2), data_mask(1), data_mask(0)
  };

  // CYCLE 7

  logic [7:0]        set;
  logic [103:0]      tag_code;
  logic [3:0][119:0] data_code;
  logic [3:0][7:0]   way_syndrome;
  logic [3:0]        way_corrected;
  logic [3:0]        way_uncorrectable;
  logic [3:0][19:0]  decoded;
  logic [3:0]        field_corrected;
  logic [3:0]        field_uncorrectable;
  logic [3:0]        field_bad;
  field_t [3:0]      read_fields;
  field_t [3:0]      fields;
  logic              prior_tag_match;
  logic [2:0]        history_tag_match;
  logic              tag_forwarded;
  logic [3:0]        hit;
  logic [1:0]        hit_way;
  logic              head;
  logic [3:0]        excluded;
  logic [3:0]        usable;
  logic [3:0]        free;
  logic              victim_found;
  logic [1:0]        victim_way;
  logic [1:0]        pointer;
  logic [1:0]        data_way;
  logic              prior_data_match;
  logic [1:0]        history_data_match;
  logic [2:0]        forward_candidates;
  logic [1:0]        forward_select;

  // Stage 8, read in cycle 7 for forwarding
  logic              s8_valid;
  logic              s8_tag_write;
  logic              s8_data_write;
  logic              s8_spare_only;
  logic              s8_unforwarded;
  logic [7:0]        s8_set;
  logic [1:0]        s8_way;
  field_t [3:0]      s8_fields;

  assign set         = op.line[7:0];
  assign lookup_line = op.line;

  assign tag_code = local_tag;

  // The data word of each way is checked a cycle ahead of its correction,
  // so that cycle 8 starts from registered flags.
  for (genvar w = 0; w < 4; w++) begin : g_words
    assign data_code[w] = local_data[w];

    ska_data_check u_check (
      .code         (local_data[w]),
      .syndrome     (way_syndrome[w]),
      .corrected    (way_corrected[w]),
      .uncorrectable(way_uncorrectable[w])
    );
  end

  // TAG DECODE
  for (genvar w = 0; w < 4; w++) begin : g_tag_decode
    ska_tag_decoder u_decoder (
      .code         (tag_code[26*w +: 26]),
      .data         (decoded[w]),
      .corrected    (field_corrected[w]),
      .uncorrectable(field_uncorrectable[w])
    );

    // Dirty with valid clear is the mark of a bad field; no good field holds it.
    assign field_bad[w]   = field_uncorrectable[w] || decoded[w][19:18] == 2'b10;
    assign read_fields[w] = field_bad[w] ? {FLAGS_BAD, decoded[w][17:0]} : {1'b0, decoded[w]};
  end

  // TAG FORWARDING
  // The op of the previous slot is in its cycle 9 and has not been pushed
  // into the history yet, so its fields come from stage 8.
  assign prior_tag_match = s8_valid && s8_tag_write && s8_set == set;

  for (genvar i = 0; i < 3; i++) begin : g_history_tag
    assign history_tag_match[i] = history[i].tag_written && history[i].set == set;
  end

  always_comb begin
    if (prior_tag_match) begin
      fields = s8_fields;
    end else if (history_tag_match[0]) begin
      fields = history[0].fields;
    end else if (history_tag_match[1]) begin
      fields = history[1].fields;
    end else if (history_tag_match[2]) begin
      fields = history[2].fields;
    end else begin
      fields = read_fields;
    end
  end

  assign tag_forwarded     = prior_tag_match || (history_tag_match != '0);
  assign tag_corrected     = op_valid && !tag_forwarded && (field_corrected != '0);

  // COMPARES
  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign hit[w]    = fields[w].valid && !fields[w].bad && fields[w].tag == op.line[25:8];
    assign usable[w] = !excluded[w] && !fields[w].bad;
    assign free[w]   = usable[w] && !fields[w].valid;
  end

  assign head     = op.replay && lookup_match && lookup_entry == op.entry;
  assign excluded = lookup_reserved & ~(head ? lookup_own_way : 4'b0000);

  // HIT AND VICTIM WAY
  always_comb begin
    hit_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (hit[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  always_comb begin
    victim_way = pointer;
    for (int i = 3; i >= 0; i--) begin
      if (usable[2'(pointer + 2'(i))]) begin
        victim_way = 2'(pointer + 2'(i));
      end
    end
    for (int w = 3; w >= 0; w--) begin
      if (free[w]) begin
        victim_way = 2'(w);
      end
    end
  end

  assign victim_found = usable != '0;

  // DATA WAY
  always_comb begin
    if (op.fill) begin
      data_way = op.way;
    end else if (op.op == SOP_SCRUB) begin
      data_way = op.key[1:0];
    end else if (op.op == SOP_COPY) begin
      data_way = 2'(op.spare_macro - 3'd1);
    end else if (hit != '0) begin
      data_way = hit_way;
    end else begin
      data_way = victim_way;
    end
  end

  // DATA FORWARDING SELECT
  // The history moves on at the end of every slot cycle, so in cycle 8 its
  // entry i holds the op of the slot i+1 before this one.
  assign prior_data_match = s8_valid && s8_data_write && !s8_unforwarded &&
                            s8_set == set && s8_way == data_way;

  for (genvar i = 0; i < 2; i++) begin : g_history_data
    assign history_data_match[i] = history[i].data_written && history[i].set == set &&
                                   history[i].way == data_way;
  end

  assign forward_candidates = {history_data_match[1:0], prior_data_match};

  always_comb begin
    forward_select = 2'd0;
    for (int i = 2; i >= 0; i--) begin
      if (forward_candidates[i]) begin
        forward_select = 2'(i);
      end
    end
  end

  // STAGE 7
  logic              s7_valid;
  // verilator lint_off UNUSEDSIGNAL
  op_t               s7_op;          // replay flag is used up in cycle 7
  // verilator lint_on UNUSEDSIGNAL
  field_t [3:0]      s7_fields;
  logic              s7_tag_fixed;
  logic              s7_hit;
  logic [1:0]        s7_hit_way;
  logic              s7_any_bad;
  logic              s7_victim_found;
  logic [1:0]        s7_victim_way;
  logic [1:0]        s7_data_way;
  logic [119:0]      s7_data_code;
  logic [7:0]        s7_data_syndrome;
  logic              s7_data_corrected;
  logic              s7_data_uncorrectable;
  logic              s7_forward;
  logic [1:0]        s7_forward_select;
  logic              s7_match;
  logic [ENTRY_BITS-1:0] s7_entry;
  logic              s7_head;
  logic              s7_wb_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= op_valid;
    end
  end

  // A bad field counts whether it was read or forwarded, so the count is taken
  // from the fields the op used, a cycle after the tag check.
  assign tag_uncorrectable = s7_valid && s7_any_bad;

  always_ff @(posedge clk) begin
    s7_op             <= op;
    s7_fields         <= fields;
    s7_hit            <= hit != '0;
    s7_hit_way        <= hit_way;
    s7_any_bad        <= fields[0].bad || fields[1].bad || fields[2].bad || fields[3].bad;
    s7_victim_found   <= victim_found;
    s7_victim_way     <= victim_way;
    s7_data_way       <= data_way;
    s7_data_code      <= data_code[data_way];
    s7_data_syndrome  <= way_syndrome[data_way];
    s7_data_corrected <= way_corrected[data_way];
    s7_data_uncorrectable <= way_uncorrectable[data_way];
    s7_forward        <= forward_candidates != '0;
    s7_forward_select <= forward_select;
    s7_match          <= lookup_match;
    s7_entry          <= lookup_entry;
    s7_head           <= head;
    s7_wb_free        <= lookup_wb_free;
    s7_tag_fixed      <= tag_corrected;
  end

  // CYCLE 8

  logic [119:0] decoded_word;
  logic         decoded_corrected;
  logic         decoded_uncorrectable;
  logic [119:0] word;
  logic         word_uncorrectable;
  logic         word_corrected;
  logic [6:0]   old_key;
  logic [6:0]   new_key;
  logic         allowed;
  logic         is_key_op;
  logic         is_lineset;
  logic         is_scrub;
  logic         is_copy;
  logic         is_reserved;
  logic         park;
  logic         hit_dirty;
  logic         victim_valid;
  logic         victim_dirty;
  logic [17:0]  victim_tag;
  logic         scrub_bad;
  logic         scrub_dirty;
  logic         scrub_valid;
  logic         victim_write_back;
  logic [111:0] fill_keys;

  logic         tag_write;
  logic         change;
  logic [1:0]   change_way;
  logic [2:0]   change_flags;
  logic         data_write;
  logic [1:0]   data_source;
  logic [6:0]   update_key;
  logic         data_used;
  logic         spare_only;
  logic         evict;
  logic         respond;
  logic         sequencer;
  logic [1:0]   kind;
  logic [2:0]   status;
  logic [6:0]   response_key;
  field_t [3:0] next_fields;
  logic [111:0] next_keys;

  // DATA DECODE AND FORWARDING MUX
  ska_data_decoder u_data_decoder (
    .code    (s7_data_code),
    .syndrome(s7_data_syndrome),
    .word    (decoded_word)
  );

  assign decoded_corrected     = s7_data_corrected;
  assign decoded_uncorrectable = s7_data_uncorrectable;

  assign word               = s7_forward ? history[s7_forward_select].word : decoded_word;
  assign word_uncorrectable = !s7_forward && decoded_uncorrectable;
  assign word_corrected     = !s7_forward && decoded_corrected;

  // KEY MUX AND ACCESS CHECK
  // KEY SELECT
  // The key is selected and put back by a mux over the 16 places, not by a
  // part select at a variable offset, which the synthesis front end built
  // wrongly here.
  always_comb begin
    old_key = '0;
    for (int k = 0; k < 16; k++) begin
      if (s7_op.index == 4'(k)) begin
        old_key = word[7*k +: 7];
      end
    end
  end

  assign is_key_op   = !s7_op.fill && (s7_op.op == SOP_FETCH || s7_op.op == SOP_STORE ||
                                       s7_op.op == SOP_SETKEY);
  assign is_lineset  = !s7_op.fill && s7_op.op == SOP_LINESET;
  assign is_scrub    = !s7_op.fill && s7_op.op == SOP_SCRUB;
  assign is_copy     = !s7_op.fill && s7_op.op == SOP_COPY;
  assign is_reserved = !s7_op.fill && !is_key_op && !is_lineset && !is_scrub && !is_copy;

  assign allowed = s7_op.op == SOP_SETKEY || s7_op.key[6:3] == 4'd0 ||
                   s7_op.key[6:3] == old_key[6:3] || (s7_op.op == SOP_FETCH && !old_key[2]);

  always_comb begin
    if (s7_op.op == SOP_SETKEY) begin
      new_key = s7_op.key;
    end else begin
      new_key = old_key | {5'b00000, 1'b1, s7_op.op == SOP_STORE};
    end
  end

  // A line with an entry parks every op but the replayed head of that entry.
  assign park = (is_key_op || is_lineset || is_reserved) && s7_match && !s7_head;

  assign hit_dirty         = s7_fields[s7_hit_way].dirty;
  assign victim_valid      = s7_fields[s7_victim_way].valid;
  assign victim_dirty      = s7_fields[s7_victim_way].dirty;
  assign victim_tag        = s7_fields[s7_victim_way].tag;
  assign scrub_bad         = s7_fields[s7_data_way].bad;
  assign scrub_dirty       = s7_fields[s7_data_way].dirty;
  assign scrub_valid       = s7_fields[s7_data_way].valid;
  assign victim_write_back = victim_valid && victim_dirty;

  // OUTCOME
  always_comb begin
    tag_write     = 1'b0;
    change        = 1'b0;
    change_way    = s7_hit_way;
    change_flags  = FLAGS_INVALID;
    data_write    = 1'b0;
    data_source   = SOURCE_UPDATE;
    update_key    = old_key;
    data_used     = 1'b0;
    spare_only    = 1'b0;
    evict         = 1'b0;
    respond       = 1'b0;
    sequencer     = 1'b0;
    kind          = SEQ_LINESET;
    status        = ST_OK;
    response_key  = 7'd0;
    decide_valid  = 1'b0;
    decide_action = ACT_APPEND;
    decide_wb_valid = 1'b0;

    if (s7_op.fill) begin
      tag_write     = 1'b1;
      change        = 1'b1;
      change_way    = s7_op.way;
      change_flags  = FLAGS_CLEAN;
      data_write    = 1'b1;
      data_source   = SOURCE_FILL;
      decide_valid  = 1'b1;
      decide_action = ACT_FILL_DONE;
    end else if (is_scrub) begin
      // Scrub writes back only what it corrects or marks. An uncorrectable word
      // of an invalid way is rewritten as zero keys, of a good valid way handled
      // as on a hit, of a bad way left alone.
      tag_write  = s7_tag_fixed;
      data_used  = 1'b1;
      respond    = 1'b1;
      sequencer  = 1'b1;
      kind       = SEQ_SCRUB;
      change_way = s7_data_way;
      if (!word_uncorrectable) begin
        data_write = word_corrected;
      end else if (!scrub_valid) begin
        data_write  = 1'b1;
        data_source = SOURCE_ZERO;
      end else if (!scrub_bad) begin
        tag_write    = 1'b1;
        change       = 1'b1;
        change_flags = scrub_dirty ? FLAGS_BAD : FLAGS_INVALID;
      end
    end else if (is_copy) begin
      respond    = 1'b1;
      sequencer  = 1'b1;
      kind       = SEQ_COPY;
      spare_only = 1'b1;
      if (s7_op.spare_macro == 3'd0) begin
        tag_write = 1'b1;
      end else if (s7_op.spare_macro <= 3'd4) begin
        data_write = 1'b1;
        data_used  = 1'b1;
      end
    end else if (park) begin
      decide_valid  = 1'b1;
      decide_action = ACT_APPEND;
    end else if (is_reserved) begin
      respond       = 1'b1;
      status        = ST_BADOP;
      decide_valid  = s7_head;
      decide_action = ACT_POP;
    end else if (s7_hit) begin
      respond       = 1'b1;
      decide_valid  = s7_head;
      decide_action = ACT_POP;
      if (is_lineset) begin
        sequencer    = 1'b1;
        tag_write    = 1'b1;
        change       = 1'b1;
        change_flags = FLAGS_DIRTY;
        data_write   = 1'b1;
        data_source  = SOURCE_LINESET;
      end else begin
        data_used = 1'b1;
        if (word_uncorrectable) begin
          status       = ST_UNCORR;
          tag_write    = 1'b1;
          change       = 1'b1;
          change_flags = hit_dirty ? FLAGS_BAD : FLAGS_INVALID;
        end else if (allowed) begin
          response_key = new_key;
          tag_write    = 1'b1;
          change       = 1'b1;
          change_flags = FLAGS_DIRTY;
          data_write   = 1'b1;
          update_key   = new_key;
        end else begin
          status       = ST_PROT;
          response_key = old_key;
        end
      end
    end else if (s7_any_bad) begin
      respond       = 1'b1;
      sequencer     = is_lineset;
      status        = ST_UNCORR;
      decide_valid  = s7_head;
      decide_action = ACT_POP;
    end else if (!s7_victim_found ||
                 (victim_write_back && !word_uncorrectable && !s7_wb_free)) begin
      data_used     = victim_write_back && s7_victim_found;
      decide_valid  = 1'b1;
      decide_action = s7_head ? ACT_REUSE_WAIT : ACT_ALLOC_WAIT;
    end else if (victim_write_back && word_uncorrectable) begin
      // The dirty keys of the victim are lost, so its field is marked bad.
      data_used     = 1'b1;
      respond       = 1'b1;
      sequencer     = is_lineset;
      status        = ST_UNCORR;
      tag_write     = 1'b1;
      change        = 1'b1;
      change_way    = s7_victim_way;
      change_flags  = FLAGS_BAD;
      decide_valid  = s7_head;
      decide_action = ACT_POP;
    end else begin
      data_used       = victim_write_back;
      decide_wb_valid = victim_write_back;
      evict           = victim_valid;
      change_way      = s7_victim_way;
      if (is_lineset) begin
        respond       = 1'b1;
        sequencer     = 1'b1;
        tag_write     = 1'b1;
        change        = 1'b1;
        change_flags  = FLAGS_DIRTY;
        data_write    = 1'b1;
        data_source   = SOURCE_LINESET;
        decide_valid  = s7_head;
        decide_action = ACT_INSTALL;
      end else begin
        tag_write     = victim_valid;
        change        = victim_valid;
        change_flags  = FLAGS_INVALID;
        decide_valid  = 1'b1;
        decide_action = s7_head ? ACT_REUSE_FILL : ACT_ALLOC_FILL;
      end
    end

    if (!s7_valid) begin
      decide_valid    = 1'b0;
      decide_wb_valid = 1'b0;
    end
  end

  // IFT DECISION
  assign decide_entry = park ? s7_entry : s7_op.entry;
  assign decide_line  = s7_op.line;
  assign decide_way   = s7_op.fill ? s7_op.way : s7_victim_way;
  assign decide_op    = s7_op.op;
  assign decide_tag   = s7_op.tag;
  assign decide_key   = s7_op.key;
  assign decide_index = s7_op.index;

  assign decide_wb_line = {victim_tag, s7_op.line[7:0]};
  for (genvar k = 0; k < 16; k++) begin : g_write_back
    assign decide_wb_data[8*k +: 8] = {1'b0, word[7*k +: 7]};
  end

  // FILL DATA
  assign fill_read_entry = s7_op.entry;
  for (genvar k = 0; k < 16; k++) begin : g_fill_keys
    assign fill_keys[7*k +: 7] = fill_read_data[8*k +: 7];
  end

  // TAG CHANGE
  always_comb begin
    next_fields = s7_fields;
    if (change) begin
      next_fields[change_way] = {change_flags, s7_op.line[25:8]};
    end
  end

  always_comb begin
    case (data_source)
      SOURCE_FILL:    next_keys = fill_keys;
      SOURCE_LINESET: next_keys = {16{s7_op.key}};
      SOURCE_ZERO:    next_keys = '0;
      default:        next_keys = word[111:0];
    endcase
  end

  assign data_corrected     = s7_valid && data_used && !s7_forward && decoded_corrected;
  assign data_uncorrectable = s7_valid && data_used && word_uncorrectable;

  // VICTIM POINTER
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else if (s7_valid && evict) begin
      pointer <= pointer + 2'd1;
    end
  end

  // STAGE 8
  logic [111:0] s8_keys;
  logic [7:0]   s8_check;
  logic         s8_full;
  logic [3:0]   s8_index;
  logic [6:0]   s8_update_key;
  logic [1:0]   s8_spare_mode;
  logic [2:0]   s8_spare_macro;
  logic         s8_respond;
  logic         s8_sequencer;
  logic [15:0]  s8_response;

  always_ff @(posedge clk) begin
    if (rst) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
    end
  end

  always_ff @(posedge clk) begin
    s8_tag_write   <= s7_valid && tag_write;
    s8_data_write  <= s7_valid && data_write;
    s8_spare_only  <= spare_only;
    s8_unforwarded <= spare_only && data_write && word_uncorrectable;
    s8_set         <= s7_op.line[7:0];
    s8_way         <= s7_data_way;
    s8_fields      <= next_fields;
    s8_keys        <= next_keys;
    s8_check       <= word[119:112];
    s8_full        <= data_source != SOURCE_UPDATE;
    s8_index       <= s7_op.index;
    s8_update_key  <= update_key;
    s8_spare_mode  <= s7_op.spare_mode;
    s8_spare_macro <= s7_op.spare_macro;
    s8_respond     <= s7_valid && respond;
    s8_sequencer   <= sequencer;
    s8_response    <= sequencer ? {4'b0000, kind, 7'd0, status} :
                                  {s7_op.tag, response_key, status};
  end

  // CYCLE 9

  logic [6:0]   current_key;
  logic [6:0]   key_change;
  logic [7:0]   check_change;
  logic [7:0]   full_check;
  logic [111:0] keys;
  logic [7:0]   check;
  logic [127:0] tag_word;

  // INCREMENTAL CHECK UPDATE
  // Only the bits of the changed key move the check bits, by their columns.
  always_comb begin
    current_key = '0;
    for (int k = 0; k < 16; k++) begin
      if (s8_index == 4'(k)) begin
        current_key = s8_keys[7*k +: 7];
      end
    end
  end

  assign key_change = current_key ^ s8_update_key;

  always_comb begin
    check_change = '0;
    for (int k = 0; k < 16; k++) begin
      for (int b = 0; b < 7; b++) begin
        for (int j = 0; j < 8; j++) begin
          check_change[j] = check_change[j] ^
                            (s8_index == 4'(k) && key_change[b] && DATA_MASKS[j][7*k + b]);
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      keys[7*k +: 7] = (s8_index == 4'(k)) ? s8_update_key : s8_keys[7*k +: 7];
    end
  end

  // WHOLE WORD ENCODE
  ska_data_encoder u_data_encoder (
    .keys (s8_keys),
    .check(full_check)
  );

  assign check = s8_full ? full_check : s8_check ^ check_change;

  // TAG WORD ENCODE
  // A bad field is written as a codeword of dirty with valid clear, so that it
  // still reads as bad after one more flipped bit.
  for (genvar w = 0; w < 4; w++) begin : g_tag_encode
    logic [19:0] field_data;
    logic [5:0]  field_check;

    assign field_data = s8_fields[w].bad ? {2'b10, s8_fields[w].tag} :
                                           {s8_fields[w].dirty, s8_fields[w].valid, s8_fields[w].tag};

    ska_tag_encoder u_encoder (
      .data (field_data),
      .check(field_check)
    );

    assign tag_word[32*w +: 32] = {6'b000000, field_check, field_data};
  end

  // HISTORY ENTRY
  // A copy enters the history too, so that an op mapped to the spare right after
  // the copy still sees the word before the copy's spare write lands. An
  // uncorrectable copied word is left out, since forwarded words are taken as clean.
  assign history_entry = '{
    tag_written:  s8_valid && s8_tag_write,
    data_written: s8_valid && s8_data_write && !s8_unforwarded,
    set:          s8_set,
    fields:       s8_fields,
    way:          s8_way,
    word:         {check, s8_full ? s8_keys : keys}
  };

  // STAGE 9
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      rsp_valid   <= 1'b0;
    end else begin
      write_valid <= s8_valid && (s8_tag_write || s8_data_write);
      rsp_valid   <= s8_respond;
    end
  end

  always_ff @(posedge clk) begin
    write.tag_write   <= s8_tag_write;
    write.data_write  <= s8_data_write;
    write.spare_only  <= s8_spare_only;
    write.set         <= s8_set;
    write.way         <= s8_way;
    write.spare_mode  <= s8_spare_mode;
    write.spare_macro <= s8_spare_macro;
    write.tag_word    <= tag_word;
    write.data_word   <= {8'd0, check, s8_full ? s8_keys : keys};
    rsp_seq           <= s8_sequencer;
    rsp_data          <= s8_response;
  end

endmodule
