// In-flight frame table: entries, parked request lists, fill and write-back buffers.
module ska_ift
  import ska_pkg::*;
  import ska_slice_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // LOOKUP, CYCLE 7 (combinational)
  input  logic [25:0]           lookup_line,
  output logic                  lookup_match,
  output logic [ENTRY_BITS-1:0] lookup_entry,
  output logic [3:0]            lookup_reserved,    // ways of lookup_line[7:0] reserved by any entry
  output logic [3:0]            lookup_own_way,     // one-hot way reserved by lookup_entry, else 0
  output logic                  lookup_wb_free,     // a write-back buffer is free

  // DECISION, CYCLE 8 (registered effect at the end of the cycle)
  input  logic                  decide_valid,
  input  logic [2:0]            decide_action,
  input  logic [ENTRY_BITS-1:0] decide_entry,
  input  logic [25:0]           decide_line,
  input  logic [1:0]            decide_way,
  input  logic [3:0]            decide_op,
  input  logic [5:0]            decide_tag,
  input  logic [6:0]            decide_key,
  input  logic [3:0]            decide_index,
  input  logic                  decide_wb_valid,
  input  logic [25:0]           decide_wb_line,
  input  logic [127:0]          decide_wb_data,

  // FILL WRITE SOURCE FOR THE ARBITER
  output logic                  fill_ready,
  output logic [ENTRY_BITS-1:0] fill_entry,
  output logic [25:0]           fill_line,
  output logic [1:0]            fill_way,
  output logic [127:0]          fill_data,
  input  logic                  fill_grant,
  input  logic [ENTRY_BITS-1:0] fill_read_entry,    // cycle 8 read of a granted fill's buffer
  output logic [127:0]          fill_read_data,

  // REPLAY SOURCE FOR THE ARBITER
  output logic                  replay_ready,
  output logic [ENTRY_BITS-1:0] replay_entry,
  output logic [3:0]            replay_op,
  output logic [5:0]            replay_tag,
  output logic [6:0]            replay_key,
  output logic [25:0]           replay_line,
  output logic [3:0]            replay_index,
  input  logic                  replay_grant,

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

  output logic [7:0]            used_count
);

  localparam int INDEX_BITS = $clog2(IFT_ENTRIES);
  localparam int SLOT_BITS  = $clog2(PARK_SLOTS);
  localparam int WB_BITS    = $clog2(WB_BUFFERS);
  localparam int FILL_BITS  = $clog2(FILL_BUFFERS);

  // ENTRY STATES
  typedef enum logic [2:0] {
    FILL_CMD   = 3'd0,
    FILL_WAIT  = 3'd1,
    FILL_READY = 3'd2,
    WB_CMD     = 3'd3,
    WAIT       = 3'd4,
    REPLAY     = 3'd5
  } state_t;

  // ENTRIES
  logic [IFT_ENTRIES-1:0] entry_valid;
  logic [IFT_ENTRIES-1:0] entry_reserved;
  logic [IFT_ENTRIES-1:0] entry_parked;     // list holds at least one request
  logic [IFT_ENTRIES-1:0] entry_in_flight;  // head granted for replay
  logic [25:0]            entry_line  [IFT_ENTRIES];
  state_t                 entry_state [IFT_ENTRIES];
  logic [1:0]             entry_way   [IFT_ENTRIES];
  logic [SLOT_BITS-1:0]   entry_head  [IFT_ENTRIES];
  logic [SLOT_BITS-1:0]   entry_tail  [IFT_ENTRIES];

  // FILL BUFFERS
  logic [FILL_BUFFERS-1:0] fill_busy;
  logic [FILL_BUFFERS-1:0] fill_full;
  logic [FILL_BUFFERS-1:0] fill_taken;
  logic [ENTRY_BITS-1:0]   fill_owner       [FILL_BUFFERS];
  logic [25:0]             fill_buffer_line [FILL_BUFFERS];
  logic [1:0]              fill_buffer_way  [FILL_BUFFERS];
  logic [127:0]            fill_buffer      [FILL_BUFFERS];

  // WRITE-BACK BUFFERS
  logic [WB_BUFFERS-1:0]   wb_busy;   // filled from buffer 0 up
  logic [ENTRY_BITS-1:0]   wb_owner  [WB_BUFFERS];
  logic [127:0]            wb_buffer [WB_BUFFERS];

  // LOOKUP
  logic [IFT_ENTRIES-1:0] set_match;
  logic [IFT_ENTRIES-1:0] line_match;

  always_comb begin
    for (int i = 0; i < IFT_ENTRIES; i++) begin
      set_match[i]  = entry_valid[i] && entry_line[i][7:0] == lookup_line[7:0];
      line_match[i] = set_match[i] && entry_line[i][25:8] == lookup_line[25:8];
    end
  end

  always_comb begin
    lookup_entry    = '0;
    lookup_reserved = '0;
    lookup_own_way  = '0;
    for (int i = 0; i < IFT_ENTRIES; i++) begin
      lookup_entry    = lookup_entry | ({ENTRY_BITS{line_match[i]}} & ENTRY_BITS'(i));
      lookup_reserved = lookup_reserved | ({4{set_match[i] && entry_reserved[i]}} & (4'b1 << entry_way[i]));
      lookup_own_way  = lookup_own_way | ({4{line_match[i] && entry_reserved[i]}} & (4'b1 << entry_way[i]));
    end
  end

  assign lookup_match   = |line_match;
  assign lookup_wb_free = !wb_busy[WB_BUFFERS-1];

  // DECISION DECODE
  logic do_append;
  logic do_pop;
  logic do_alloc_fill;
  logic do_alloc_wait;
  logic do_reuse_fill;
  logic do_reuse_wait;
  logic do_fill_done;
  logic do_install;
  logic do_alloc;
  logic do_remove;

  assign do_append     = decide_valid && decide_action == ACT_APPEND;
  assign do_pop        = decide_valid && decide_action == ACT_POP;
  assign do_alloc_fill = decide_valid && decide_action == ACT_ALLOC_FILL;
  assign do_alloc_wait = decide_valid && decide_action == ACT_ALLOC_WAIT;
  assign do_reuse_fill = decide_valid && decide_action == ACT_REUSE_FILL;
  assign do_reuse_wait = decide_valid && decide_action == ACT_REUSE_WAIT;
  assign do_fill_done  = decide_valid && decide_action == ACT_FILL_DONE;
  assign do_install    = decide_valid && decide_action == ACT_INSTALL;
  assign do_alloc      = do_alloc_fill || do_alloc_wait;
  assign do_remove     = do_pop || do_install;

  // DECIDED ENTRY
  logic [INDEX_BITS-1:0] decide_row;
  logic                 decided_listed;
  logic                 decided_last;
  logic [SLOT_BITS-1:0] decided_head;
  logic [SLOT_BITS-1:0] decided_tail;
  logic [SLOT_BITS-1:0] decided_next;

  assign decide_row     = decide_entry[INDEX_BITS-1:0];
  assign decided_listed = entry_valid[decide_row] && entry_parked[decide_row];
  assign decided_head   = entry_head[decide_row];
  assign decided_tail   = entry_tail[decide_row];
  assign decided_last   = decided_head == decided_tail;

  // FREE ENTRIES
  // Free entries are picked a cycle ahead, the write-back one from the top end so that both differ. Decisions
  // come at most every other cycle and entries are only taken by decisions, so a pick is still free when used.
  logic                   alloc_lowest_found;
  logic [INDEX_BITS-1:0]  alloc_lowest;
  logic [IFT_ENTRIES-1:0] free_reversed;
  logic                   alloc_highest_found;
  logic [INDEX_BITS-1:0]  alloc_highest;
  logic                   alloc_found;
  logic [INDEX_BITS-1:0]  alloc_entry;
  logic                   wb_entry_found;
  logic [INDEX_BITS-1:0]  wb_entry;

  ska_ift_pick #(
    .N(IFT_ENTRIES),
    .W(INDEX_BITS)
  ) u_alloc (
    .request(~entry_valid),
    .last   (INDEX_BITS'(IFT_ENTRIES - 1)),
    .found  (alloc_lowest_found),
    .index  (alloc_lowest)
  );

  always_comb begin
    for (int i = 0; i < IFT_ENTRIES; i++) begin
      free_reversed[i] = !entry_valid[IFT_ENTRIES-1-i];
    end
  end

  ska_ift_pick #(
    .N(IFT_ENTRIES),
    .W(INDEX_BITS)
  ) u_alloc_wb (
    .request(free_reversed),
    .last   (INDEX_BITS'(IFT_ENTRIES - 1)),
    .found  (alloc_highest_found),
    .index  (alloc_highest)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_found    <= 1'b0;
      wb_entry_found <= 1'b0;
    end else begin
      alloc_found    <= alloc_lowest_found;
      wb_entry_found <= alloc_highest_found;
    end
  end

  always_ff @(posedge clk) begin
    alloc_entry <= alloc_lowest;
    wb_entry    <= INDEX_BITS'(IFT_ENTRIES - 1) - alloc_highest;
  end

  // PARKED REQUESTS
  logic                 slot_found;
  logic [SLOT_BITS-1:0] slot_free;
  logic [SLOT_BITS-1:0] replay_head;
  logic [20:0]          replay_payload;

  ska_ift_park #(
    .SLOTS    (PARK_SLOTS),
    .SLOT_BITS(SLOT_BITS)
  ) u_park (
    .clk          (clk),
    .rst          (rst),
    .park         (do_append || do_alloc),
    .park_payload ({decide_op, decide_tag, decide_key, decide_index}),
    .link         (decided_listed),
    .link_slot    (decided_tail),
    .free_found   (slot_found),
    .free_slot    (slot_free),
    .release_valid(do_remove),
    .release_slot (decided_head),
    .read_slot    (replay_head),
    .read_payload (replay_payload),
    .next_slot    (decided_head),
    .next_of      (decided_next)
  );

  // WAKE-UP
  // Waiting entries wake one cycle after a free. A miss decides WAIT on a lookup one cycle old, so a free in that
  // cycle or this one sends it straight to REPLAY. Only a write-back send can free in the cycle of a WAIT decision.
  logic   wb_pop;
  logic   wake;
  logic   wake_last;
  state_t wait_state;

  assign wb_pop     = mem_cmd_ack && mem_cmd_write;
  assign wake       = (do_remove && decided_last) || wb_pop;
  assign wait_state = (wb_pop || wake_last) ? REPLAY : WAIT;

  always_ff @(posedge clk) begin
    if (rst) begin
      wake_last <= 1'b0;
    end else begin
      wake_last <= wake;
    end
  end

  // ENTRY EVENTS
  logic [IFT_ENTRIES-1:0] decided;
  logic [IFT_ENTRIES-1:0] allocated;
  logic [IFT_ENTRIES-1:0] wb_allocated;
  logic [IFT_ENTRIES-1:0] acked;
  logic [IFT_ENTRIES-1:0] filled;
  logic [IFT_ENTRIES-1:0] granted;

  always_comb begin
    for (int i = 0; i < IFT_ENTRIES; i++) begin
      decided[i]      = decide_entry == ENTRY_BITS'(i);
      allocated[i]    = do_alloc && alloc_entry == INDEX_BITS'(i);
      wb_allocated[i] = decide_wb_valid && wb_entry == INDEX_BITS'(i);
      acked[i]        = mem_cmd_ack && mem_cmd_entry == ENTRY_BITS'(i);
      filled[i]       = mem_fill_valid && mem_fill_entry == ENTRY_BITS'(i);
      granted[i]      = replay_grant && replay_entry == ENTRY_BITS'(i);
    end
  end

  // ENTRY CONTROL
  // An append can name a write-back entry that its acknowledge freed after the lookup. The entry is revived
  // in REPLAY, as if the append had come first.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid     <= '0;
      entry_parked    <= '0;
      entry_in_flight <= '0;
    end else begin
      for (int i = 0; i < IFT_ENTRIES; i++) begin
        if (allocated[i] || wb_allocated[i] || (do_append && decided[i])) begin
          entry_valid[i] <= 1'b1;
        end else if (do_remove && decided[i] && decided_last) begin
          entry_valid[i] <= 1'b0;
        end else if (acked[i] && mem_cmd_write && !entry_parked[i]) begin
          entry_valid[i] <= 1'b0;
        end

        if (allocated[i] || (do_append && decided[i])) begin
          entry_parked[i] <= 1'b1;
        end else if (wb_allocated[i] || (do_remove && decided[i] && decided_last)) begin
          entry_parked[i] <= 1'b0;
        end

        if (granted[i]) begin
          entry_in_flight[i] <= 1'b1;
        end else if ((do_remove || do_reuse_fill || do_reuse_wait) && decided[i]) begin
          entry_in_flight[i] <= 1'b0;
        end
      end
    end
  end

  // ENTRY FIELDS
  always_ff @(posedge clk) begin
    for (int i = 0; i < IFT_ENTRIES; i++) begin
      if (allocated[i]) begin
        entry_line[i] <= decide_line;
      end else if (wb_allocated[i]) begin
        entry_line[i] <= decide_wb_line;
      end

      if (allocated[i]) begin
        entry_state[i] <= do_alloc_fill ? FILL_CMD : wait_state;
      end else if (wb_allocated[i]) begin
        entry_state[i] <= WB_CMD;
      end else if (do_append && decided[i] && !entry_valid[i]) begin
        entry_state[i] <= REPLAY;
      end else if (do_reuse_fill && decided[i]) begin
        entry_state[i] <= FILL_CMD;
      end else if (do_reuse_wait && decided[i]) begin
        entry_state[i] <= wait_state;
      end else if (do_fill_done && decided[i]) begin
        entry_state[i] <= REPLAY;
      end else if (acked[i]) begin
        entry_state[i] <= mem_cmd_write ? REPLAY : FILL_WAIT;
      end else if (filled[i]) begin
        entry_state[i] <= FILL_READY;
      end else if (wake_last && entry_state[i] == WAIT) begin
        entry_state[i] <= REPLAY;
      end

      if (allocated[i] || ((do_reuse_fill || do_install) && decided[i])) begin
        entry_way[i] <= decide_way;
      end

      if (allocated[i]) begin
        entry_reserved[i] <= do_alloc_fill;
      end else if (wb_allocated[i]) begin
        entry_reserved[i] <= 1'b0;
      end else if ((do_reuse_fill || do_install) && decided[i]) begin
        entry_reserved[i] <= 1'b1;
      end else if (do_reuse_wait && decided[i]) begin
        entry_reserved[i] <= 1'b0;
      end

      if (allocated[i] || (do_append && decided[i] && !decided_listed)) begin
        entry_head[i] <= slot_free;
      end else if (do_remove && decided[i]) begin
        entry_head[i] <= decided_next;
      end

      if (allocated[i] || (do_append && decided[i])) begin
        entry_tail[i] <= slot_free;
      end
    end
  end

  // WRITE-BACK QUEUE
  // Write-backs are sent oldest first, so the oldest is kept in buffer 0 and drives the command data directly.
  logic [WB_BUFFERS-1:0] wb_kept;   // occupancy after this cycle's send
  logic [WB_BUFFERS-1:0] wb_place;  // buffer taking the new line

  assign wb_kept  = wb_pop ? (wb_busy >> 1) : wb_busy;
  assign wb_place = decide_wb_valid ? (~wb_kept & {wb_kept[WB_BUFFERS-2:0], 1'b1}) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_busy <= '0;
    end else begin
      wb_busy <= wb_kept | wb_place;
    end
  end

  for (genvar b = 0; b < WB_BUFFERS; b++) begin : g_wb
    if (b < WB_BUFFERS - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (wb_place[b]) begin
          wb_owner[b]  <= ENTRY_BITS'(wb_entry);
          wb_buffer[b] <= decide_wb_data;
        end else if (wb_pop) begin
          wb_owner[b]  <= wb_owner[b+1];
          wb_buffer[b] <= wb_buffer[b+1];
        end
      end
    end else begin : g_top
      always_ff @(posedge clk) begin
        if (wb_place[b]) begin
          wb_owner[b]  <= ENTRY_BITS'(wb_entry);
          wb_buffer[b] <= decide_wb_data;
        end
      end
    end
  end

  // COMMAND PICK
  // Write-backs go ahead of fills. The next fill is picked a cycle ahead into cmd_next. A pick made in the cycle of
  // its own acknowledge is stale, and is skipped for one cycle.
  logic [IFT_ENTRIES-1:0] fill_cmd_candidate;
  logic                   fill_cmd_found;
  logic [INDEX_BITS-1:0]  fill_cmd_pick;
  logic                   cmd_next_valid;
  logic [INDEX_BITS-1:0]  cmd_next;
  logic                   fill_acked;
  logic                   cmd_next_stale;
  logic [INDEX_BITS-1:0]  cmd_last;
  logic                   fill_free_found;
  logic [FILL_BITS-1:0]   fill_free;
  logic                   cmd_write;
  logic                   cmd_load;
  logic [INDEX_BITS-1:0]  cmd_row;

  always_comb begin
    for (int i = 0; i < IFT_ENTRIES; i++) begin
      fill_cmd_candidate[i] = entry_valid[i] && entry_state[i] == FILL_CMD;
    end
  end

  ska_ift_pick #(
    .N(IFT_ENTRIES),
    .W(INDEX_BITS)
  ) u_cmd (
    .request(fill_cmd_candidate),
    .last   (cmd_last),
    .found  (fill_cmd_found),
    .index  (fill_cmd_pick)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_next_valid <= 1'b0;
      fill_acked     <= 1'b0;
    end else begin
      cmd_next_valid <= fill_cmd_found;
      fill_acked     <= mem_cmd_ack && !mem_cmd_write;
    end
  end

  always_ff @(posedge clk) begin
    cmd_next <= fill_cmd_pick;
  end

  ska_ift_pick #(
    .N(FILL_BUFFERS),
    .W(FILL_BITS)
  ) u_fill_free (
    .request(~fill_busy),
    .last   (FILL_BITS'(FILL_BUFFERS - 1)),
    .found  (fill_free_found),
    .index  (fill_free)
  );

  assign cmd_next_stale = fill_acked && ENTRY_BITS'(cmd_next) == mem_cmd_entry;
  assign cmd_write      = wb_busy[0];
  assign cmd_row        = cmd_write ? wb_owner[0][INDEX_BITS-1:0] : cmd_next;
  assign cmd_load       = !mem_cmd_valid && (cmd_write || (cmd_next_valid && !cmd_next_stale && fill_free_found));

  // REPLAY PICK
  // The next head is picked a cycle ahead into replay_next, leaving out the one being granted, and is checked
  // again before it is offered.
  logic [IFT_ENTRIES-1:0] replay_candidate;
  logic                   replay_found;
  logic [INDEX_BITS-1:0]  replay_pick;
  logic [INDEX_BITS-1:0]  replay_from;
  logic [INDEX_BITS-1:0]  replay_last;
  logic                   replay_next_valid;
  logic [INDEX_BITS-1:0]  replay_next;
  logic                   replay_still;

  always_comb begin
    for (int i = 0; i < IFT_ENTRIES; i++) begin
      replay_candidate[i] = entry_valid[i] && entry_state[i] == REPLAY && entry_parked[i] && !entry_in_flight[i];
    end
  end

  assign replay_from = replay_grant ? replay_entry[INDEX_BITS-1:0] : replay_last;

  ska_ift_pick #(
    .N(IFT_ENTRIES),
    .W(INDEX_BITS)
  ) u_replay (
    .request(replay_candidate & ~granted),
    .last   (replay_from),
    .found  (replay_found),
    .index  (replay_pick)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_next_valid <= 1'b0;
      replay_last       <= '0;
    end else begin
      replay_next_valid <= replay_found;
      replay_last       <= replay_from;
    end
  end

  always_ff @(posedge clk) begin
    replay_next <= replay_pick;
  end

  assign replay_still = replay_next_valid && replay_candidate[replay_next];
  assign replay_head  = entry_head[replay_next];

  // LINE READ
  // The command and the replay offer share one line read port, so the replay offer holds in a cycle in which
  // a command loads.
  logic [INDEX_BITS-1:0] line_read_row;
  logic [25:0]           line_read;

  assign line_read_row = cmd_load ? cmd_row : replay_next;
  assign line_read     = entry_line[line_read_row];

  // COMMAND REGISTER
  // A command is loaded only after the acknowledged one has dropped, because the top skips the cycle after
  // an acknowledge.
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_cmd_valid <= 1'b0;
      cmd_last      <= '0;
    end else if (mem_cmd_ack) begin
      mem_cmd_valid <= 1'b0;
    end else if (cmd_load) begin
      mem_cmd_valid <= 1'b1;
      if (!cmd_write) begin
        cmd_last <= cmd_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_load) begin
      mem_cmd_write <= cmd_write;
      mem_cmd_line  <= line_read;
      mem_cmd_entry <= ENTRY_BITS'(cmd_row);
    end
  end

  assign mem_cmd_data = wb_buffer[0];

  // FILL BUFFER STATE
  logic                    fill_reserve;
  logic [FILL_BUFFERS-1:0] fill_arrived;
  logic [FILL_BUFFERS-1:0] fill_finished;
  logic [FILL_BUFFERS-1:0] fill_read_hit;
  logic [FILL_BITS-1:0]    fill_read_select;
  logic [FILL_BITS-1:0]    fill_select;

  assign fill_reserve = cmd_load && !cmd_write;

  always_comb begin
    fill_read_select = '0;
    for (int b = 0; b < FILL_BUFFERS; b++) begin
      fill_arrived[b]  = mem_fill_valid && fill_busy[b] && fill_owner[b] == mem_fill_entry;
      fill_finished[b] = do_fill_done && fill_busy[b] && fill_owner[b] == decide_entry;
      fill_read_hit[b] = fill_busy[b] && fill_owner[b] == fill_read_entry;
      fill_read_select = fill_read_select | ({FILL_BITS{fill_read_hit[b]}} & FILL_BITS'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_busy  <= '0;
      fill_full  <= '0;
      fill_taken <= '0;
    end else begin
      for (int b = 0; b < FILL_BUFFERS; b++) begin
        if (fill_reserve && fill_free == FILL_BITS'(b)) begin
          fill_busy[b]  <= 1'b1;
          fill_full[b]  <= 1'b0;
          fill_taken[b] <= 1'b0;
        end else if (fill_finished[b]) begin
          fill_busy[b] <= 1'b0;
        end else if (fill_arrived[b]) begin
          fill_full[b] <= 1'b1;
        end else if (fill_grant && fill_select == FILL_BITS'(b)) begin
          fill_taken[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < FILL_BUFFERS; b++) begin
      if (fill_reserve && fill_free == FILL_BITS'(b)) begin
        fill_owner[b]       <= ENTRY_BITS'(cmd_row);
        fill_buffer_line[b] <= line_read;
        fill_buffer_way[b]  <= entry_way[cmd_row];
      end
      if (fill_arrived[b]) begin
        fill_buffer[b] <= mem_fill_data;
      end
    end
  end

  assign fill_read_data = fill_buffer[fill_read_select];

  // FILL WRITE SOURCE
  // Offers are registered from the state of the cycle before, so the one just granted is held back for a cycle.
  logic [FILL_BUFFERS-1:0] fill_candidate;
  logic                    fill_found;
  logic [FILL_BITS-1:0]    fill_pick;
  logic [FILL_BITS-1:0]    fill_last;

  assign fill_candidate = fill_busy & fill_full & ~fill_taken;

  ska_ift_pick #(
    .N(FILL_BUFFERS),
    .W(FILL_BITS)
  ) u_fill (
    .request(fill_candidate),
    .last   (fill_last),
    .found  (fill_found),
    .index  (fill_pick)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_ready <= 1'b0;
      fill_last  <= '0;
    end else begin
      fill_ready <= fill_found && !fill_grant;
      if (fill_grant) begin
        fill_last <= fill_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_select <= fill_pick;
    fill_entry  <= fill_owner[fill_pick];
    fill_line   <= fill_buffer_line[fill_pick];
    fill_way    <= fill_buffer_way[fill_pick];
  end

  assign fill_data = fill_buffer[fill_select];

  // REPLAY SOURCE
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_ready <= 1'b0;
    end else if (replay_grant) begin
      replay_ready <= 1'b0;
    end else if (!cmd_load) begin
      replay_ready <= replay_still;
    end
  end

  always_ff @(posedge clk) begin
    if (!cmd_load) begin
      replay_entry <= ENTRY_BITS'(replay_next);
      replay_line  <= line_read;
      {replay_op, replay_tag, replay_key, replay_index} <= replay_payload;
    end
  end

  // USED COUNT
  always_comb begin
    used_count = '0;
    for (int i = 0; i < IFT_ENTRIES; i++) begin
      used_count = used_count + 8'(entry_valid[i]);
    end
  end

  // CHECKS
  logic                   ack_freed;
  logic [ENTRY_BITS-1:0]  ack_freed_entry;
  logic                   decided_last_cycle;
  logic [INDEX_BITS-1:0]  command_row;
  logic [INDEX_BITS-1:0]  arrival_row;
  logic [IFT_ENTRIES-1:0] alloc_clash;
  logic [IFT_ENTRIES-1:0] wb_clash;

  assign command_row = mem_cmd_entry[INDEX_BITS-1:0];
  assign arrival_row = mem_fill_entry[INDEX_BITS-1:0];

  always_ff @(posedge clk) begin
    ack_freed          <= !rst && mem_cmd_ack && mem_cmd_write && !entry_parked[command_row];
    ack_freed_entry    <= mem_cmd_entry;
    decided_last_cycle <= !rst && (decide_valid || decide_wb_valid);
  end

  always_comb begin
    for (int i = 0; i < IFT_ENTRIES; i++) begin
      alloc_clash[i] = entry_valid[i] && entry_line[i] == decide_line;
      wb_clash[i]    = entry_valid[i] && entry_line[i] == decide_wb_line;
    end
  end

  // The checks are armed once the reset has been held for eight cycles in a
  // row. At a gate-level start, state and the registered reset hold any value
  // for as many cycles as the reset takes to reach this level (four from the
  // top's reset input), so an early high cycle of it proves nothing.
  logic [3:0] reset_run    = 4'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_run <= 4'd0;
    end else if (reset_run != 4'd8) begin
      reset_run <= reset_run + 4'd1;
    end
    if (rst && reset_run == 4'd7) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!do_alloc || (alloc_found && !entry_valid[alloc_entry]));
      assert (!decide_wb_valid || (wb_entry_found && !entry_valid[wb_entry] && |wb_place));
      assert (!((decide_valid || decide_wb_valid) && decided_last_cycle));
      assert (!(do_alloc && decide_wb_valid) || alloc_entry != wb_entry);
      assert (!(do_append || do_alloc) || slot_found);
      assert (!do_append || entry_valid[decide_row] || (ack_freed && ack_freed_entry == decide_entry));
      assert (!(do_append && decide_wb_valid));
      assert (!do_remove || (entry_valid[decide_row] && entry_in_flight[decide_row]));
      assert (!(do_reuse_fill || do_reuse_wait) || (entry_valid[decide_row] && entry_in_flight[decide_row]));
      assert (!do_fill_done || (entry_valid[decide_row] && entry_state[decide_row] == FILL_READY && |fill_finished));
      assert (!mem_fill_valid || (entry_valid[arrival_row] && entry_state[arrival_row] == FILL_WAIT));
      assert (!mem_cmd_ack || mem_cmd_valid);
      assert (!do_alloc || !(|alloc_clash));
      assert (!decide_wb_valid || !(|wb_clash));
      assert (!(do_alloc && decide_wb_valid) || decide_line != decide_wb_line);
    end
  end

endmodule
