-- SIZES
const
  WAYS: 2;
  LINES: 3;
  WB_BUFFERS: 1;
  DEPTH: 9;                              -- ages 0 to 8 are cycles 3 to 11
  HISTORY: 3;
  OPS: 3;                                -- requests and scrubs offered in a run
  SPARE: true;

  -- ages
  READ_LOCAL: 0;
  READ_SPARE: 1;
  TAG_CHECK: 4;
  DECIDE: 5;
  REGISTER: 6;
  WRITE_LOCAL: 7;
  WRITE_SPARE: 8;

type
  LineId: scalarset(LINES);
  Way: 0..WAYS - 1;
  Key: 0..3;                             -- bit 0 R, bit 1 C
  Macro: 0..WAYS;                        -- 0 tag, 1 + way for data
  Mode: enum { NONE, MIRROR, MAPPED };
  Kind: enum { NOOP, ACCESS, FILL_WRITE, SCRUB, COPY };
  Op: enum { FETCH, STORE };
  State: enum { FREE, FILL, READY, WRITE_BACK, WAIT, REPLAY };

  Field: record
    valid: boolean;
    dirty: boolean;
    line: LineId;
  end;
  TagWord: array [Way] of Field;

  Stage: record
    kind: Kind;
    op: Op;
    line: LineId;
    head: boolean;
    way: Way;                            -- fill or scrub way, then data way
    mode: Mode;
    macro: Macro;
    read_tag: TagWord;
    read_data: array [Way] of Key;
    tag_view: TagWord;
    hit: boolean;
    matched: boolean;
    victim_ok: boolean;
    wb_free: boolean;
    data_view: Key;
    changed: boolean;                    -- cycle 8 tag change registers
    change_way: Way;
    change_field: Field;
    writes_data: boolean;
    new_tag: TagWord;                    -- cycle 9 registers
    new_data: Key;
  end;

  History: record
    valid: boolean;
    tag: TagWord;
    writes_data: boolean;
    way: Way;
    data: Key;
  end;

  Entry: record
    state: State;
    reserved: boolean;
    way: Way;
    data: Key;
    count: 0..OPS;                       -- requests on the list, head included
    busy: boolean;                       -- an op of the entry is in the pipeline
  end;

var
  phase: 0..1;                           -- 0 in slot cycles
  pipe: array [0..DEPTH - 1] of Stage;
  history: array [0..HISTORY - 1] of History;

  local_tag: TagWord;
  local_data: array [Way] of Key;
  spare_tag: TagWord;
  spare_data: Key;
  spare_mode: Mode;
  spare_macro: Macro;
  copy_state: enum { COPY_IDLE, COPY_TO_ISSUE, COPY_RUNNING, COPY_DONE };

  ift: array [LineId] of Entry;
  wb_used: 0..WB_BUFFERS;
  victim_pointer: Way;
  dram: array [LineId] of Key;

  budget: 0..OPS;

  shadow_tag: TagWord;
  shadow_data: array [Way] of Key;
  reference: array [LineId] of Key;

-- KEY RULES
function apply(op: Op; key: Key): Key;
begin
  switch op
  case FETCH:
    if key % 2 = 0 then return key + 1; endif;
    return key;
  else
    return 3;
  endswitch;
end;

function same_field(a: Field; b: Field): boolean;
begin
  return a.valid = b.valid & a.dirty = b.dirty & (!a.valid | a.line = b.line);
end;

function way_reserved(w: Way): boolean;
begin
  return exists l: LineId do ift[l].state != FREE & ift[l].reserved & ift[l].way = w endexists;
end;

procedure free_entry(l: LineId);
begin
  undefine ift[l];
  ift[l].state := FREE;
  ift[l].reserved := false;
  ift[l].count := 0;
  ift[l].busy := false;
  for m: LineId do
    if ift[m].state = WAIT then ift[m].state := REPLAY; endif;
  endfor;
end;

function idle(): boolean;
begin
  return forall a: 0..DEPTH - 1 do pipe[a].kind = NOOP endforall;
end;

procedure clear_stage(a: 0..DEPTH - 1);
begin
  undefine pipe[a];
  pipe[a].kind := NOOP;
end;

-- CYCLE 3 AND 4 READS
procedure read_local(var s: Stage);
begin
  s.mode := spare_mode;
  if spare_mode != NONE then s.macro := spare_macro; endif;
  if !(spare_mode = MAPPED & spare_macro = 0) then s.read_tag := local_tag; endif;
  for w: Way do
    if !(spare_mode = MAPPED & spare_macro = w + 1) then s.read_data[w] := local_data[w]; endif;
  endfor;
end;

procedure read_spare(var s: Stage);
begin
  if s.mode = MAPPED then
    if s.macro = 0 then
      s.read_tag := spare_tag;
    else
      s.read_data[s.macro - 1] := spare_data;
    endif;
  endif;
end;

-- CYCLE 7
procedure tag_check(var s: Stage; older: Stage);
var w: Way;
var found: boolean;
begin
  -- tag forwarding: newest history word, then the tag change of the op two slots ahead
  s.tag_view := s.read_tag;
  found := false;
  for h := 0 to HISTORY - 1 do
    if !found & history[h].valid then
      s.tag_view := history[h].tag;
      found := true;
    endif;
  endfor;
  if older.kind != NOOP & older.changed then
    s.tag_view[older.change_way] := older.change_field;
  endif;
  for v: Way do
    assert same_field(s.tag_view[v], shadow_tag[v]) "tag view is not the newest tag word";
  endfor;

  if s.kind = ACCESS then
    s.matched := ift[s.line].state != FREE & !s.head;
    s.hit := false;
    for v: Way do
      if s.tag_view[v].valid & s.tag_view[v].line = s.line then
        s.hit := true;
        s.way := v;
      endif;
    endfor;
    s.wb_free := wb_used < WB_BUFFERS;
    if !s.hit then
      s.victim_ok := false;
      for v: Way do
        if !s.victim_ok & !s.tag_view[v].valid & !way_reserved(v) then
          s.victim_ok := true;
          s.way := v;
        endif;
      endfor;
      w := victim_pointer;
      for i: Way do
        if !s.victim_ok & !way_reserved(w) then
          s.victim_ok := true;
          s.way := w;
        endif;
        w := (w + 1) % WAYS;
      endfor;
    endif;
  endif;
  if s.kind = COPY & s.macro != 0 then
    s.way := s.macro - 1;
  endif;
  if isundefined(s.way) then s.way := 0; endif;
end;

-- CYCLE 8
procedure data_select(var s: Stage; older: Stage);
var found: boolean;
begin
  -- data forwarding: the op two slots ahead from its cycle 9 register, then the history
  s.data_view := s.read_data[s.way];
  found := false;
  if older.kind != NOOP & older.writes_data & older.way = s.way then
    s.data_view := older.new_data;
    found := true;
  endif;
  for h := 0 to HISTORY - 1 do
    if !found & history[h].valid & history[h].writes_data & history[h].way = s.way then
      s.data_view := history[h].data;
      found := true;
    endif;
  endfor;
  assert s.data_view = shadow_data[s.way] "data view is not the newest data word";
end;

procedure change(var s: Stage; w: Way; f: Field);
begin
  s.changed := true;
  s.change_way := w;
  s.change_field := f;
  shadow_tag[w] := f;
  if !f.valid then undefine shadow_tag[w].line; endif;
end;

procedure write_data(var s: Stage; k: Key);
begin
  s.writes_data := true;
  s.new_data := k;
  shadow_data[s.way] := k;
end;

procedure decide(var s: Stage);
var f: Field;
var victim: Field;
var k: Key;
begin
  s.changed := false;
  s.writes_data := false;
  switch s.kind
  case FILL_WRITE:
    assert ift[s.line].state = READY & ift[s.line].way = s.way "fill write without a ready entry";
    assert !s.tag_view[s.way].valid "fill write over a valid way";
    f.valid := true;
    f.dirty := false;
    f.line := s.line;
    change(s, s.way, f);
    write_data(s, ift[s.line].data);
    undefine ift[s.line].data;
    ift[s.line].state := REPLAY;
    ift[s.line].busy := false;

  case SCRUB:
    if s.tag_view[s.way].valid then write_data(s, s.data_view); endif;

  -- A copy enters the write history like any other write. An op that latches
  -- the mapped mode can read the spare before the copy's spare write lands.
  case COPY:
    if s.macro != 0 then write_data(s, s.data_view); endif;

  case ACCESS:
    -- park; an entry freed since the lookup no longer takes the op
    if s.matched & ift[s.line].state != FREE then
      ift[s.line].count := ift[s.line].count + 1;
    elsif s.hit then
      assert s.data_view = reference[s.line] "hit returns a stale key";
      k := apply(s.op, s.data_view);
      reference[s.line] := k;
      if k != s.data_view then
        f := s.tag_view[s.way];
        f.dirty := true;
        change(s, s.way, f);
      endif;
      write_data(s, k);
      if s.head then
        ift[s.line].busy := false;
        ift[s.line].count := ift[s.line].count - 1;
        if ift[s.line].count = 0 then free_entry(s.line); endif;
      endif;
    elsif !s.victim_ok | (s.tag_view[s.way].valid & s.tag_view[s.way].dirty & wb_used = WB_BUFFERS) then
      if !s.head then ift[s.line].count := 1; endif;
      undefine ift[s.line].way;
      undefine ift[s.line].data;
      ift[s.line].reserved := false;
      ift[s.line].busy := false;
      ift[s.line].state := WAIT;
    else
      victim := s.tag_view[s.way];
      if victim.valid then
        assert ift[victim.line].state = FREE "victim line owns an entry";
        if victim.dirty then
          assert s.data_view = reference[victim.line] "stale way written back";
          ift[victim.line].state := WRITE_BACK;
          ift[victim.line].data := s.data_view;
          ift[victim.line].count := 0;
          wb_used := wb_used + 1;
        else
          assert s.data_view = dram[victim.line] "clean victim differs from the key region";
        endif;
        victim_pointer := (victim_pointer + 1) % WAYS;
      endif;
      f.valid := false;
      f.dirty := false;
      undefine f.line;
      change(s, s.way, f);
      ift[s.line].state := FILL;
      ift[s.line].reserved := true;
      ift[s.line].way := s.way;
      if !s.head then ift[s.line].count := 1; endif;
      ift[s.line].busy := false;
    endif;
  else
  endswitch;
end;

-- CYCLE 9
procedure register_words(var s: Stage);
begin
  s.new_tag := s.tag_view;
  if s.changed then s.new_tag[s.change_way] := s.change_field; endif;
  undefine s.tag_view;
  undefine s.changed;
  undefine s.change_way;
  undefine s.change_field;
end;

-- drop what no later stage reads, so that dead registers do not split states
procedure retire_decided(var s: Stage);
begin
  undefine s.op;
  undefine s.line;
  undefine s.head;
  undefine s.read_data;
  undefine s.hit;
  undefine s.matched;
  undefine s.victim_ok;
  undefine s.wb_free;
  undefine s.data_view;
  if !s.writes_data then undefine s.way; endif;
end;

-- CYCLE 10 AND 11 WRITES
procedure write_local(var s: Stage);
begin
  -- a copy writes only the spare
  if s.kind != COPY then
    if !(s.mode = MAPPED & s.macro = 0) then local_tag := s.new_tag; endif;
    if s.writes_data & !(s.mode = MAPPED & s.macro = s.way + 1) then
      local_data[s.way] := s.new_data;
    endif;
  endif;
  history[0].valid := true;
  history[0].tag := s.new_tag;
  history[0].writes_data := s.writes_data;
  if s.writes_data then
    history[0].way := s.way;
    history[0].data := s.new_data;
  else
    undefine history[0].way;
    undefine history[0].data;
  endif;
end;

procedure write_spare(var s: Stage);
begin
  if s.kind = COPY then
    if s.macro = 0 then
      spare_tag := s.new_tag;
    else
      spare_data := s.new_data;
    endif;
  elsif s.mode != NONE then
    if s.macro = 0 then
      spare_tag := s.new_tag;
    elsif s.writes_data & s.macro = s.way + 1 then
      spare_data := s.new_data;
    endif;
  endif;
end;

-- ONE CYCLE
procedure step(entering: Stage; slot: boolean);
begin
  for a := DEPTH - 1 to 1 by -1 do pipe[a] := pipe[a - 1]; endfor;
  pipe[0] := entering;
  phase := 1 - phase;

  -- reads before writes in a cycle
  if pipe[READ_LOCAL].kind != NOOP then read_local(pipe[READ_LOCAL]); endif;
  if pipe[READ_SPARE].kind != NOOP then read_spare(pipe[READ_SPARE]); endif;
  if pipe[TAG_CHECK].kind != NOOP then
    tag_check(pipe[TAG_CHECK], pipe[TAG_CHECK + 2]);
    undefine pipe[TAG_CHECK].read_tag;
  endif;
  if pipe[DECIDE].kind != NOOP then
    data_select(pipe[DECIDE], pipe[DECIDE + 2]);
    decide(pipe[DECIDE]);
    if pipe[DECIDE].kind = COPY then copy_state := COPY_DONE; endif;
    retire_decided(pipe[DECIDE]);
  endif;
  if pipe[REGISTER].kind != NOOP then register_words(pipe[REGISTER]); endif;
  -- the stage at the local write is a slot stage when this cycle is not a slot
  if !slot then
    for h := HISTORY - 1 to 1 by -1 do history[h] := history[h - 1]; endfor;
    undefine history[0];
    history[0].valid := false;
    if pipe[WRITE_LOCAL].kind != NOOP then write_local(pipe[WRITE_LOCAL]); endif;
  endif;
  if pipe[WRITE_SPARE].kind != NOOP then
    write_spare(pipe[WRITE_SPARE]);
    clear_stage(WRITE_SPARE);
  endif;

  -- a mapped macro is never read locally again
  if spare_mode = MAPPED then
    if spare_macro = 0 then
      undefine local_tag;
    else
      undefine local_data[spare_macro - 1];
    endif;
  endif;
end;

function blank(): Stage;
var s: Stage;
begin
  undefine s;
  s.kind := NOOP;
  return s;
end;

-- START STATE
-- The run starts with 0, 1 or 2 ways filled, way 0 optionally dirty.
ruleset filled: 0..WAYS; dirty: boolean do
  startstate
  var w: 0..WAYS;
  begin
    phase := 1;
    for a := 0 to DEPTH - 1 do clear_stage(a); endfor;
    for h := 0 to HISTORY - 1 do
      undefine history[h];
      history[h].valid := false;
    endfor;
    for l: LineId do
      undefine ift[l];
      ift[l].state := FREE;
      ift[l].reserved := false;
      ift[l].count := 0;
      ift[l].busy := false;
      dram[l] := 0;
      reference[l] := 0;
    endfor;

    for v: Way do
      local_tag[v].valid := false;
      local_tag[v].dirty := false;
      undefine local_tag[v].line;
      local_data[v] := 0;
    endfor;
    w := 0;
    for l: LineId do
      if w < filled then
        local_tag[w].valid := true;
        local_tag[w].line := l;
        if w = 0 & dirty then
          local_tag[w].dirty := true;
          local_data[w] := 3;
          reference[l] := 3;
        endif;
        w := w + 1;
      endif;
    endfor;
    shadow_tag := local_tag;
    shadow_data := local_data;

    -- spare contents before the copy: values no op can produce
    for v: Way do
      spare_tag[v].valid := false;
      spare_tag[v].dirty := true;
      undefine spare_tag[v].line;
    endfor;
    spare_data := 2;
    spare_mode := NONE;
    undefine spare_macro;
    copy_state := COPY_IDLE;
    wb_used := 0;
    victim_pointer := 0;
    budget := OPS;
  end;
endruleset;

-- CYCLES
rule "cycle between slots"
  phase = 0
==>
begin
  step(blank(), false);
end;

-- The arbiter takes a ready fill first, then a replaying head, then the
-- request register (requests, scrub and copy ops).
function fill_waiting(): boolean;
begin
  return exists l: LineId do ift[l].state = READY & !ift[l].busy endexists;
end;

function replay_waiting(): boolean;
begin
  return exists l: LineId do ift[l].state = REPLAY & !ift[l].busy endexists;
end;

rule "slot idle"
  phase = 1 & !fill_waiting() & !replay_waiting()
==>
begin
  step(blank(), true);
end;

ruleset l: LineId do
  rule "slot fill write"
    phase = 1 & ift[l].state = READY & !ift[l].busy
  ==>
  var s: Stage;
  begin
    s := blank();
    s.kind := FILL_WRITE;
    s.line := l;
    s.way := ift[l].way;
    ift[l].busy := true;
    step(s, true);
  end;

  ruleset op: Op do
    rule "slot replay"
      phase = 1 & !fill_waiting() & ift[l].state = REPLAY & !ift[l].busy
    ==>
    var s: Stage;
    begin
      s := blank();
      s.kind := ACCESS;
      s.op := op;
      s.line := l;
      s.head := true;
      ift[l].busy := true;
      step(s, true);
    end;

    rule "slot request"
      phase = 1 & !fill_waiting() & !replay_waiting() & budget > 0
    ==>
    var s: Stage;
    begin
      budget := budget - 1;
      s := blank();
      s.kind := ACCESS;
      s.op := op;
      s.line := l;
      s.head := false;
      step(s, true);
    end;
  endruleset;
endruleset;

ruleset w: Way do
  rule "slot scrub"
    phase = 1 & !fill_waiting() & !replay_waiting() & budget > 0
  ==>
  var s: Stage;
  begin
    budget := budget - 1;
    s := blank();
    s.kind := SCRUB;
    s.way := w;
    step(s, true);
  end;
endruleset;

rule "slot copy"
  phase = 1 & !fill_waiting() & !replay_waiting() & copy_state = COPY_TO_ISSUE
==>
var s: Stage;
begin
  s := blank();
  s.kind := COPY;
  copy_state := COPY_RUNNING;
  step(s, true);
end;

-- KEY REGION PORT AND SEQUENCERS
ruleset l: LineId do
  rule "fill arrives"
    ift[l].state = FILL
  ==>
  begin
    ift[l].data := dram[l];
    ift[l].state := READY;
  end;

  rule "write-back acknowledged"
    ift[l].state = WRITE_BACK
  ==>
  begin
    dram[l] := ift[l].data;
    wb_used := wb_used - 1;
    if ift[l].count > 0 then
      undefine ift[l].data;
      ift[l].state := REPLAY;
      for m: LineId do
        if ift[m].state = WAIT then ift[m].state := REPLAY; endif;
      endfor;
    else
      free_entry(l);
    endif;
  end;
endruleset;

-- Tag macro and data way 0, way 1 being alike. The command comes before the
-- second request or scrub so that the copy meets the traffic that follows.
ruleset m: 0..1 do
  rule "spare command"
    SPARE & spare_mode = NONE & budget >= OPS - 1
  ==>
  begin
    spare_mode := MIRROR;
    spare_macro := m;
    copy_state := COPY_TO_ISSUE;
  end;
endruleset;

rule "copy complete, macro mapped"
  copy_state = COPY_DONE & spare_mode = MIRROR
==>
begin
  spare_mode := MAPPED;
end;

-- CHECKS
invariant "a line is in at most one way"
  forall v: Way do forall w: Way do
    (v != w & shadow_tag[v].valid & shadow_tag[w].valid) -> shadow_tag[v].line != shadow_tag[w].line
  endforall endforall;

invariant "a cached line holds the reference key"
  forall w: Way do shadow_tag[w].valid -> shadow_data[w] = reference[shadow_tag[w].line] endforall;

invariant "a line below the cache holds the reference key"
  forall l: LineId do
    (!exists w: Way do shadow_tag[w].valid & shadow_tag[w].line = l endexists)
    -> ((ift[l].state = WRITE_BACK & ift[l].data = reference[l])
        | (ift[l].state != WRITE_BACK & dram[l] = reference[l]))
  endforall;

invariant "a drained pipeline leaves the newest words in the macros"
  idle()
  -> forall w: Way do
       ((spare_mode = MAPPED & spare_macro = 0) | same_field(local_tag[w], shadow_tag[w]))
       & (!(spare_mode = MAPPED & spare_macro = w + 1) -> local_data[w] = shadow_data[w])
     endforall;

invariant "reads from the spare see every write"
  (idle() & copy_state = COPY_DONE & spare_mode != NONE)
  -> ((spare_macro = 0 -> forall w: Way do same_field(spare_tag[w], shadow_tag[w]) endforall)
      & (spare_macro != 0 -> spare_data = shadow_data[spare_macro - 1]));

-- COVERAGE
-- The spare covers hold trivially in the size without a spare.
cover "a mapped op reads the spare"
  !SPARE
  | spare_mode = MAPPED & pipe[READ_SPARE].kind = ACCESS & pipe[READ_SPARE].mode = MAPPED;

cover "a write to the copied macro lands after the copy"
  !SPARE
  | pipe[WRITE_LOCAL].kind = ACCESS & pipe[WRITE_LOCAL].mode = MIRROR & copy_state = COPY_DONE;

cover "a dirty victim is written back"
  exists l: LineId do ift[l].state = WRITE_BACK endexists;

cover "a fill write two slots ahead of a hit"
  pipe[TAG_CHECK].kind = ACCESS & pipe[TAG_CHECK + 2].kind = FILL_WRITE;

cover "a scrub two slots ahead of a store"
  pipe[TAG_CHECK].kind = ACCESS & pipe[TAG_CHECK].op = STORE & pipe[TAG_CHECK + 2].kind = SCRUB;

cover "a request meets the write-back of its line"
  pipe[TAG_CHECK].kind = ACCESS & pipe[TAG_CHECK].matched & ift[pipe[TAG_CHECK].line].state = WRITE_BACK;
