package ska_ref_pkg;

  typedef bit [31:0] frame_t;
  typedef bit [27:0] line_t;

  // OPS AND STATUS
  localparam bit [2:0] OP_FETCH  = 3'd0;
  localparam bit [2:0] OP_STORE  = 3'd1;
  localparam bit [2:0] OP_SETKEY = 3'd2;
  localparam bit [2:0] OP_RANGE  = 3'd3;

  localparam bit [2:0] ST_DONE   = 3'd0;
  localparam bit [2:0] ST_PROT   = 3'd1;
  localparam bit [2:0] ST_UNCORR = 3'd2;
  localparam bit [2:0] ST_BADOP  = 3'd3;

  // ERROR LOG
  int     error_count = 0;
  int     error_limit = 8;
  string  case_name   = "setup";
  longint now_cycle   = 0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR [%s] cycle %0d: %s", case_name, now_cycle, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL %0d errors, stopped", error_count);
      $finish;
    end
  endfunction

  function automatic void start_case(string name, string title);
    case_name = name;
    $display("CASE %s %s", name, title);
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that a reseeded $urandom in gate simulation gives the same traffic.
  class ska_rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // ADDRESS FIELDS
  function automatic frame_t make_frame(bit [17:0] tag, bit [7:0] set, bit [1:0] slice, bit [3:0] index);
    return {tag, set, slice, index};
  endfunction

  function automatic bit [1:0] slice_of(frame_t f);
    return f[5:4];
  endfunction

  function automatic bit [7:0] set_of(frame_t f);
    return f[13:6];
  endfunction

  function automatic bit [17:0] tag_of(frame_t f);
    return f[31:14];
  endfunction

  function automatic line_t line_of(frame_t f);
    return f[31:4];
  endfunction

  // KEY REGION CONTENTS
  function automatic bit [6:0] initial_key(frame_t f);
    bit [31:0] h;
    h = f * 32'h9E37_79B1;
    h ^= h >> 15;
    h *= 32'h85EB_CA77;
    h ^= h >> 13;
    h *= 32'hC2B2_AE3D;
    h ^= h >> 16;
    return h[6:0];
  endfunction

  function automatic bit [127:0] initial_line(line_t l);
    bit [127:0] data;
    data = '0;
    for (int k = 0; k < 16; k++)
      data[8*k +: 8] = {1'b0, initial_key({l, 4'(k)})};
    return data;
  endfunction

  // Lines written back by the key region port, by line number below BASE.
  bit [127:0] region_lines [line_t];

  function automatic bit [127:0] region_line(line_t l);
    if (region_lines.exists(l))
      return region_lines[l];
    return initial_line(l);
  endfunction

  function automatic bit [6:0] region_key(frame_t f);
    bit [127:0] data;
    data = region_line(f[31:4]);
    return data[8*f[3:0] +: 7];
  endfunction

  // KEY RULES
  function automatic bit fetch_allowed(bit [6:0] key, bit [3:0] access);
    return access == 4'd0 || access == key[6:3] || !key[2];
  endfunction

  function automatic bit store_allowed(bit [6:0] key, bit [3:0] access);
    return access == 4'd0 || access == key[6:3];
  endfunction

  typedef struct {
    bit [6:0] rsp_key;
    bit [2:0] status;
    bit [6:0] new_key;
    bit       changed;
  } outcome_t;

  function automatic outcome_t op_outcome(bit [2:0] op, bit [6:0] req_key, bit [6:0] key);
    outcome_t o;
    o.new_key = key;
    o.changed = 0;
    o.status  = ST_DONE;
    case (op)
      OP_FETCH: begin
        if (fetch_allowed(key, req_key[6:3]))
          o.new_key = key | 7'b000_0010;
        else
          o.status = ST_PROT;
      end
      OP_STORE: begin
        if (store_allowed(key, req_key[6:3]))
          o.new_key = key | 7'b000_0011;
        else
          o.status = ST_PROT;
      end
      OP_SETKEY, OP_RANGE: o.new_key = req_key;
      default: o.status = ST_BADOP;
    endcase
    o.changed = o.new_key != key;
    o.rsp_key = o.status == ST_BADOP ? 7'd0 : o.new_key;
    return o;
  endfunction

  // REFERENCE MODEL AND SCOREBOARD
  typedef struct {
    bit       valid;
    bit [2:0] op;
    bit [6:0] req_key;
    frame_t   f;
    bit [6:0] exp_key;
    bit [2:0] exp_status;
    bit [6:0] after;
    bit       writes;
    bit [15:0] skipped;
    longint   seq;
    longint   accept_cycle;
  } entry_t;

  class ska_ref_model;
    bit [6:0] current  [frame_t];  // after every accepted op
    bit [6:0] answered [frame_t];  // after the last answered op
    entry_t   table_   [64];
    longint   seq;
    int       outstanding;
    int       responses;
    int       accepted;
    int       last_latency;

    function new();
      seq = 0;
      outstanding = 0;
      responses = 0;
      accepted = 0;
      last_latency = 0;
      foreach (table_[t])
        table_[t].valid = 0;
    endfunction

    function bit [6:0] key_now(frame_t f);
      if (current.exists(f))
        return current[f];
      return region_key(f);
    endfunction

    function bit [6:0] key_answered(frame_t f);
      if (answered.exists(f))
        return answered[f];
      return region_key(f);
    endfunction

    function outcome_t peek(bit [2:0] op, bit [6:0] req_key, frame_t f);
      return op_outcome(op, req_key, key_now(f));
    endfunction

    // Keys of a line that can no longer be written back fall back to the key region.
    function void lose_line(line_t l);
      for (int k = 0; k < 16; k++) begin
        current.delete({l, 4'(k)});
        answered.delete({l, 4'(k)});
      end
    endfunction

    // A core reset drops every key held in the cache.
    function void core_reset();
      current.delete();
      answered.delete();
      foreach (table_[t])
        table_[t].valid = 0;
      outstanding = 0;
    endfunction

    function bit busy(int tag);
      return table_[tag].valid;
    endfunction

    // An op is applied in acceptance order. force_uncorr makes the expected
    // answer status 2; skipped names range lines that are expected unwritten.
    function void accept(int tag, bit [2:0] op, bit [6:0] req_key, frame_t f,
                         bit force_uncorr, bit [15:0] skipped, longint cycle);
      outcome_t o;
      entry_t e;
      if (table_[tag].valid)
        fail($sformatf("tag %0d accepted while outstanding", tag));
      o = op_outcome(op, req_key, key_now(f));
      e.valid = 1;
      e.op = op;
      e.req_key = req_key;
      e.f = f;
      e.seq = seq++;
      e.accept_cycle = cycle;
      e.skipped = skipped;
      e.writes = 0;
      if (force_uncorr) begin
        e.exp_key = 0;
        e.exp_status = ST_UNCORR;
        e.after = key_now(f);
        if (op == OP_RANGE && skipped != 16'hFFFF) begin
          e.after = req_key;
          e.writes = 1;
        end
      end else begin
        e.exp_key = o.rsp_key;
        e.exp_status = o.status;
        e.after = o.new_key;
        e.writes = o.status == ST_DONE;
      end
      if (e.writes) begin
        if (op == OP_RANGE) begin
          for (int i = 0; i < 256; i++)
            if (!skipped[i/16])
              current[{f[31:8], 8'(i)}] = req_key;
        end else
          current[f] = e.after;
      end
      table_[tag] = e;
      outstanding++;
      accepted++;
    endfunction

    function bit covers(entry_t e, frame_t g);
      if (e.op == OP_RANGE)
        return e.f[31:8] == g[31:8];
      return e.f == g;
    endfunction

    // Returns 1 for a response that matches its request.
    function bit respond(int tag, bit [6:0] key, bit [2:0] status, longint cycle);
      entry_t e;
      bit ok;
      ok = 1;
      if (!table_[tag].valid) begin
        fail($sformatf("response with tag %0d that has no request", tag));
        return 0;
      end
      e = table_[tag];
      last_latency = int'(cycle - e.accept_cycle);
      if (status != e.exp_status || key != e.exp_key) begin
        fail($sformatf("tag %0d op %0d frame %08h: response key %02h status %0d, expected key %02h status %0d",
                       tag, e.op, e.f, key, status, e.exp_key, e.exp_status));
        ok = 0;
      end
      foreach (table_[t]) begin
        if (t != tag && table_[t].valid && table_[t].seq < e.seq) begin
          if (covers(table_[t], e.f) || covers(e, table_[t].f)) begin
            fail($sformatf("tag %0d (frame %08h) answered before older tag %0d (frame %08h) of the same frame",
                           tag, e.f, t, table_[t].f));
            ok = 0;
          end
        end
      end
      if (e.writes) begin
        if (e.op == OP_RANGE) begin
          for (int i = 0; i < 256; i++)
            if (!e.skipped[i/16])
              answered[{e.f[31:8], 8'(i)}] = e.req_key;
        end else
          answered[e.f] = e.after;
      end
      table_[tag].valid = 0;
      outstanding--;
      responses++;
      return ok;
    endfunction

    // A written-back key is the key after some op to its frame that was
    // accepted and not yet answered, or after the last answered one.
    function bit writeback_key_ok(frame_t g, bit [6:0] key);
      if (key == key_answered(g))
        return 1;
      foreach (table_[t])
        if (table_[t].valid && table_[t].writes && covers(table_[t], g)) begin
          if (table_[t].op == OP_RANGE) begin
            if (!table_[t].skipped[g[7:4]] && key == table_[t].req_key)
              return 1;
          end else if (key == table_[t].after)
            return 1;
        end
      return 0;
    endfunction

    function void check_writeback(line_t l, bit [127:0] data);
      for (int k = 0; k < 16; k++) begin
        if (data[8*k+7])
          fail($sformatf("write-back of line %07h: bit 7 of byte %0d is 1", l, k));
        if (!writeback_key_ok({l, 4'(k)}, data[8*k +: 7]))
          fail($sformatf("write-back of line %07h: byte %0d is %02h, key is %02h", l, k,
                         data[8*k +: 7], key_answered({l, 4'(k)})));
      end
    endfunction

    function bit [127:0] line_keys(line_t l);
      bit [127:0] data;
      data = '0;
      for (int k = 0; k < 16; k++)
        data[8*k +: 7] = key_now({l, 4'(k)});
      return data;
    endfunction
  endclass

  // CACHE SHADOW
  // Exact only while ops run one at a time; used to predict ways, victims
  // and commands in the directed cases.
  typedef enum int {PR_NONE, PR_HIT, PR_MISS, PR_NOFILL} kind_t;

  typedef struct {
    kind_t    kind;
    int       way;
    line_t    fill_line;
    int       wb_expect;    // 0 none, 1 required, 2 allowed
    line_t    wb_line;
    bit [127:0] wb_data;
    bit       exact;
  } prediction_t;

  typedef struct {
    bit        valid;
    bit        bad;
    int        dirty;        // 0 clean, 1 dirty, 2 either
    bit [17:0] tag;
  } way_t;

  class ska_cache_shadow;
    way_t ways [4][256][4];
    int   pointer [4];
    bit   exact [4];

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < 4; s++) begin
        pointer[s] = 0;
        exact[s] = 1;
        for (int i = 0; i < 256; i++)
          for (int w = 0; w < 4; w++) begin
            ways[s][i][w].valid = 0;
            ways[s][i][w].bad = 0;
            ways[s][i][w].dirty = 0;
            ways[s][i][w].tag = 0;
          end
      end
    endfunction

    function void lose_track();
      for (int s = 0; s < 4; s++)
        exact[s] = 0;
    endfunction

    function int lookup(frame_t f);
      for (int w = 0; w < 4; w++) begin
        way_t x;
        x = ways[slice_of(f)][set_of(f)][w];
        if (x.valid && !x.bad && x.tag == tag_of(f))
          return w;
      end
      return -1;
    endfunction

    function bit has_bad(bit [1:0] s, bit [7:0] i);
      for (int w = 0; w < 4; w++)
        if (ways[s][i][w].bad)
          return 1;
      return 0;
    endfunction

    function line_t way_line(bit [1:0] s, bit [7:0] i, int w);
      return {ways[s][i][w].tag, i, s};
    endfunction

    // Way that a miss replaces: lowest invalid way, else the first good way
    // at or after the pointer.
    function int victim(bit [1:0] s, bit [7:0] i);
      for (int w = 0; w < 4; w++)
        if (!ways[s][i][w].valid)
          return w;
      for (int n = 0; n < 4; n++) begin
        int w;
        w = (pointer[s] + n) % 4;
        if (!ways[s][i][w].bad)
          return w;
      end
      return -1;
    endfunction

    // Installs line l in its set and returns the write-back it causes.
    function prediction_t install(line_t l, ska_ref_model model);
      prediction_t p;
      bit [1:0] s;
      bit [7:0] i;
      int w;
      s = l[1:0];
      i = l[9:2];
      p.kind = PR_MISS;
      p.fill_line = l;
      p.wb_expect = 0;
      p.exact = exact[s];
      w = victim(s, i);
      p.way = w;
      if (w < 0) begin
        p.exact = 0;
        return p;
      end
      if (ways[s][i][w].valid) begin
        p.wb_line = way_line(s, i, w);
        p.wb_data = model.line_keys(p.wb_line);
        p.wb_expect = ways[s][i][w].dirty;
        pointer[s] = (pointer[s] + 1) % 4;
      end
      ways[s][i][w].valid = 1;
      ways[s][i][w].bad = 0;
      ways[s][i][w].dirty = 0;
      ways[s][i][w].tag = l[27:10];
      return p;
    endfunction

    function void touch(frame_t f, outcome_t o);
      int w;
      w = lookup(f);
      if (w < 0)
        return;
      if (o.changed)
        ways[slice_of(f)][set_of(f)][w].dirty = 1;
      else if (o.status == ST_DONE && ways[slice_of(f)][set_of(f)][w].dirty == 0)
        ways[slice_of(f)][set_of(f)][w].dirty = 2;
    endfunction

    // Predicts a fetch, store or set key and updates the shadow as if it
    // completed with outcome o.
    function prediction_t access(frame_t f, outcome_t o, ska_ref_model model);
      prediction_t p;
      int w;
      p.kind = PR_HIT;
      p.wb_expect = 0;
      p.exact = exact[slice_of(f)];
      w = lookup(f);
      p.way = w;
      if (w < 0) begin
        if (has_bad(slice_of(f), set_of(f))) begin
          p.kind = PR_NOFILL;
          return p;
        end
        p = install(line_of(f), model);
      end
      touch(f, o);
      return p;
    endfunction

    // A clean line whose data word was found uncorrectable is dropped; a
    // dirty one is marked bad.
    function void uncorrectable_data(frame_t f);
      int w;
      w = lookup(f);
      if (w < 0)
        return;
      if (ways[slice_of(f)][set_of(f)][w].dirty == 0)
        ways[slice_of(f)][set_of(f)][w].valid = 0;
      else
        ways[slice_of(f)][set_of(f)][w].bad = 1;
    endfunction

    function void mark_bad(bit [1:0] s, bit [7:0] i, int w);
      ways[s][i][w].valid = 1;
      ways[s][i][w].bad = 1;
      ways[s][i][w].dirty = 1;
    endfunction

    function int valid_count(bit [1:0] s, bit [7:0] i);
      int n;
      n = 0;
      for (int w = 0; w < 4; w++)
        n += ways[s][i][w].valid;
      return n;
    endfunction
  endclass

endpackage
