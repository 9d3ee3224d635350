-- SIZES
const
  WAYS: 1;
  LINES: 2;
  REQ_CREDITS: 1;
  RANGE_SETS: true;
  LINE_SETS: 1;                          -- a range set writes one line of a set
  WB_BUFFERS: 1;
  FILL_BUFFERS: 1;
  PARK_SLOTS: REQ_CREDITS + LINE_SETS;
  IFT_ENTRIES: LINES;                    -- one entry a line bounds the table here
  QUEUE_DEPTH: 1;
  DRAM_CREDITS: 2;
  MAX_AHEAD: QUEUE_DEPTH + REQ_CREDITS;

type
  LineId: scalarset(LINES);
  EntryId: scalarset(IFT_ENTRIES);
  Way: 0..WAYS - 1;
  Key: 0..1;
  Op: enum { FETCH, STORE, SETKEY, LINESET };
  State: enum { FREE, FILL_CMD, FILL_WAIT, FILL_READY, WB_CMD, WAIT, REPLAY };
  Source: enum { FROM_REQUEST, FROM_REPLAY, FROM_FILL };

  Request: record
    op: Op;
    line: LineId;
    ahead: 0..MAX_AHEAD;                 -- older outstanding ops to the line
  end;

  Field: record
    valid: boolean;
    dirty: boolean;
    line: LineId;
  end;

  Entry: record
    state: State;
    line: LineId;
    reserved: boolean;
    way: Way;
    data: Key;                           -- fill or write-back buffer
    count: 0..PARK_SLOTS;
    list: array [0..PARK_SLOTS - 1] of Request;
  end;

  Command: record
    write: boolean;
    line: LineId;
    entry: EntryId;
    data: Key;
  end;

  Pending: record
    valid: boolean;
    source: Source;
    entry: EntryId;
    req: Request;
    matched: boolean;
    match: EntryId;
    hit: boolean;
    hit_way: Way;
    victim_ok: boolean;
    victim: Way;
    wb_free: boolean;
    woken: boolean;
  end;

var
  -- FRONT END
  queue: array [0..QUEUE_DEPTH - 1] of Request;
  queue_count: 0..QUEUE_DEPTH;
  range_state: enum { RANGE_IDLE, RANGE_WAIT, RANGE_RUN };
  range_line: LineId;
  range_handed: boolean;
  range_done: boolean;
  req_credits: 0..REQ_CREDITS;
  line_set_credits: 0..LINE_SETS;
  drain: boolean;

  -- SLICE
  request_register: Request;
  request_valid: boolean;
  tags: array [Way] of Field;
  data: array [Way] of Key;
  victim_pointer: Way;
  ift: array [EntryId] of Entry;
  fill_used: 0..FILL_BUFFERS;
  wb_used: 0..WB_BUFFERS;
  pending: Pending;
  command: EntryId;
  command_valid: boolean;

  -- DRAM PORT
  port: array [0..DRAM_CREDITS - 1] of Command;
  port_count: 0..DRAM_CREDITS;
  credits_held: 0..DRAM_CREDITS;
  credits_owed: 0..DRAM_CREDITS;
  dram: array [LineId] of Key;

  -- REFERENCE
  reference: array [LineId] of Key;

-- KEY RULES
function apply(op: Op; key: Key): Key;
begin
  switch op
  case FETCH:
    return key;
  case STORE:
    return 1;
  case SETKEY:
    return 0;
  else
    return 1;
  endswitch;
end;

-- LOOKUPS
function has_entry(line: LineId): boolean;
begin
  return exists e: EntryId do ift[e].state != FREE & ift[e].line = line endexists;
end;

function entry_of(line: LineId): EntryId;
begin
  for e: EntryId do
    if ift[e].state != FREE & ift[e].line = line then return e; endif;
  endfor;
  error "no entry for the line";
end;

function way_reserved(w: Way): boolean;
begin
  return exists e: EntryId do ift[e].state != FREE & ift[e].reserved & ift[e].way = w endexists;
end;

function parked_total(): 0..IFT_ENTRIES * PARK_SLOTS;
var n: 0..IFT_ENTRIES * PARK_SLOTS;
begin
  n := 0;
  for e: EntryId do
    if ift[e].state != FREE then n := n + ift[e].count; endif;
  endfor;
  return n;
end;

function outstanding(line: LineId): 0..MAX_AHEAD + 1;
var n: 0..IFT_ENTRIES * PARK_SLOTS + QUEUE_DEPTH + 2;
begin
  n := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count & queue[i].line = line then n := n + 1; endif;
  endfor;
  if request_valid & request_register.line = line then n := n + 1; endif;
  if pending.valid & pending.source = FROM_REQUEST & pending.req.line = line then n := n + 1; endif;
  for e: EntryId do
    if ift[e].state != FREE then
      for i := 0 to PARK_SLOTS - 1 do
        if i < ift[e].count & ift[e].list[i].line = line then n := n + 1; endif;
      endfor;
    endif;
  endfor;
  assert n <= MAX_AHEAD + 1 "too many ops outstanding to one line";
  return n;
end;

function any_outstanding(): boolean;
begin
  return queue_count > 0 | request_valid | pending.valid | parked_total() > 0
         | range_state != RANGE_IDLE;
end;

-- newest copy of a line below the cache
function lower(line: LineId): Key;
var result: Key;
begin
  result := dram[line];
  for i := 0 to DRAM_CREDITS - 1 do
    if i < port_count & port[i].write & port[i].line = line then result := port[i].data; endif;
  endfor;
  for e: EntryId do
    if ift[e].state = WB_CMD & ift[e].line = line then result := ift[e].data; endif;
  endfor;
  return result;
end;

-- ENTRY HELPERS
procedure wake();
begin
  for e: EntryId do
    if ift[e].state = WAIT then ift[e].state := REPLAY; endif;
  endfor;
  if pending.valid then pending.woken := true; endif;
end;

procedure free_entry(e: EntryId);
begin
  undefine ift[e];
  ift[e].state := FREE;
  ift[e].reserved := false;
  ift[e].count := 0;
  wake();
end;

function allocate(): EntryId;
begin
  for e: EntryId do
    if ift[e].state = FREE then return e; endif;
  endfor;
  error "in-flight frame table full";
end;

procedure retire_ahead(line: LineId);
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count & queue[i].line = line then queue[i].ahead := queue[i].ahead - 1; endif;
  endfor;
  if request_valid & request_register.line = line then
    request_register.ahead := request_register.ahead - 1;
  endif;
  for e: EntryId do
    if ift[e].state != FREE then
      for i := 0 to PARK_SLOTS - 1 do
        if i < ift[e].count & ift[e].list[i].line = line & ift[e].list[i].ahead > 0 then
          ift[e].list[i].ahead := ift[e].list[i].ahead - 1;
        endif;
      endfor;
    endif;
  endfor;
end;

-- answer a request or complete a line set with the key it leaves
procedure answer(r: Request; key: Key);
begin
  assert r.ahead = 0 "response to a frame out of acceptance order";
  assert key = apply(r.op, reference[r.line]) "response key differs from the reference";
  reference[r.line] := key;
  retire_ahead(r.line);
  if r.op = LINESET then
    line_set_credits := line_set_credits + 1;
    range_done := true;
  else
    req_credits := req_credits + 1;
  endif;
end;

procedure pop(e: EntryId);
begin
  for i := 0 to PARK_SLOTS - 2 do
    if i + 1 < ift[e].count then ift[e].list[i] := ift[e].list[i + 1]; endif;
  endfor;
  ift[e].count := ift[e].count - 1;
  undefine ift[e].list[ift[e].count];
  if ift[e].count = 0 then free_entry(e); endif;
end;

procedure park(e: EntryId; r: Request);
begin
  assert parked_total() < PARK_SLOTS "parked slots exhausted";
  ift[e].list[ift[e].count] := r;
  ift[e].count := ift[e].count + 1;
end;

-- evict the victim way; a dirty line goes to a write-back entry
procedure evict(w: Way);
var e: EntryId;
begin
  if tags[w].valid then
    assert !has_entry(tags[w].line) "victim line owns an entry";
    if tags[w].dirty then
      assert wb_used < WB_BUFFERS "write-back buffer taken twice";
      e := allocate();
      ift[e].state := WB_CMD;
      ift[e].line := tags[w].line;
      ift[e].reserved := false;
      ift[e].data := data[w];
      ift[e].count := 0;
      wb_used := wb_used + 1;
    endif;
    victim_pointer := (victim_pointer + 1) % WAYS;
  endif;
  tags[w].valid := false;
  tags[w].dirty := false;
  undefine tags[w].line;
  undefine data[w];
end;

-- CYCLE 7 LOOKUP
-- pending.entry names the replaying entry before the call
procedure lookup(source: Source; r: Request);
var w: Way;
begin
  pending.valid := true;
  pending.source := source;
  pending.req := r;
  pending.woken := false;
  pending.wb_free := wb_used < WB_BUFFERS;
  pending.matched := has_entry(r.line);
  if pending.matched then
    pending.match := entry_of(r.line);
    if source = FROM_REPLAY then
      if pending.match = pending.entry then pending.matched := false; endif;
    endif;
  endif;
  if !pending.matched then undefine pending.match; endif;

  pending.hit := false;
  for v: Way do
    if tags[v].valid & tags[v].line = r.line then
      pending.hit := true;
      pending.hit_way := v;
    endif;
  endfor;

  pending.victim_ok := false;
  for v: Way do
    if !pending.victim_ok & !tags[v].valid & !way_reserved(v) then
      pending.victim_ok := true;
      pending.victim := v;
    endif;
  endfor;
  w := victim_pointer;
  for i: Way do
    if !pending.victim_ok & !way_reserved(w) then
      pending.victim_ok := true;
      pending.victim := w;
    endif;
    w := (w + 1) % WAYS;
  endfor;
end;

-- CYCLE 8 DECISION
procedure go_wait(r: Request; head: boolean; e: EntryId);
var n: EntryId;
begin
  if head then
    n := e;
  else
    n := allocate();
    ift[n].line := r.line;
    ift[n].reserved := false;
    ift[n].count := 0;
    park(n, r);
  endif;
  undefine ift[n].way;
  undefine ift[n].data;
  ift[n].reserved := false;
  -- A resource freed between the lookup and this cycle must not leave the
  -- entry asleep, so a wake seen in the window replays it at once.
  if pending.woken then
    ift[n].state := REPLAY;
  else
    ift[n].state := WAIT;
  endif;
end;

procedure decide();
var r: Request;
var e: EntryId;
var n: EntryId;
var w: Way;
var head: boolean;
var can_evict: boolean;
var key: Key;
begin
  -- fill write
  if pending.source = FROM_FILL then
    e := pending.entry;
    assert ift[e].state = FILL_READY "fill write for an entry not ready";
    w := ift[e].way;
    assert !tags[w].valid "fill write over a valid way";
    for v: Way do
      assert !(tags[v].valid & tags[v].line = ift[e].line) "line in two ways";
    endfor;
    tags[w].valid := true;
    tags[w].dirty := false;
    tags[w].line := ift[e].line;
    data[w] := ift[e].data;
    undefine ift[e].data;
    fill_used := fill_used - 1;
    ift[e].state := REPLAY;
    return;
  endif;

  r := pending.req;
  head := pending.source = FROM_REPLAY;
  if head then
    e := pending.entry;
  else
    undefine e;
  endif;

  -- park behind the line's entry
  if pending.matched then
    -- The entry can be freed by an acknowledge after the lookup. The op then
    -- decides as if no entry had matched.
    if ift[pending.match].state != FREE & ift[pending.match].line = r.line then
      park(pending.match, r);
      return;
    endif;
  endif;

  if head then
    assert ift[e].state = REPLAY "replayed head of an entry not replaying";
    assert ift[e].count > 0 & ift[e].list[0].line = r.line "replayed head not at the list head";
  endif;

  -- hit
  if pending.hit then
    w := pending.hit_way;
    key := apply(r.op, data[w]);
    if key != data[w] | r.op = LINESET then
      tags[w].dirty := true;
    endif;
    data[w] := key;
    answer(r, key);
    if head then pop(e); endif;
    return;
  endif;

  -- miss
  can_evict := pending.victim_ok;
  if can_evict then
    w := pending.victim;
    assert !way_reserved(w) "reserved way chosen as victim";
    if tags[w].valid & tags[w].dirty & !pending.wb_free then
      can_evict := false;
    endif;
  endif;

  if head then
    assert !ift[e].reserved "replayed head missed its own reserved way";
  endif;

  if !can_evict then
    go_wait(r, head, e);
    return;
  endif;

  evict(w);
  if r.op = LINESET then
    tags[w].valid := true;
    tags[w].dirty := true;
    tags[w].line := r.line;
    data[w] := apply(LINESET, 0);
    answer(r, data[w]);
    if head then pop(e); endif;
  else
    if head then
      n := e;
    else
      n := allocate();
      ift[n].line := r.line;
      ift[n].count := 0;
      park(n, r);
    endif;
    ift[n].state := FILL_CMD;
    ift[n].reserved := true;
    ift[n].way := w;
    undefine ift[n].data;
  endif;
end;

-- START STATE
startstate
begin
  undefine queue;
  queue_count := 0;
  range_state := RANGE_IDLE;
  for l: LineId do
    dram[l] := 0;
    reference[l] := 0;
  endfor;
  undefine range_line;
  range_handed := false;
  range_done := false;
  req_credits := REQ_CREDITS;
  line_set_credits := LINE_SETS;
  drain := false;

  undefine request_register;
  request_valid := false;
  for w: Way do
    tags[w].valid := false;
    tags[w].dirty := false;
    undefine tags[w].line;
    undefine data[w];
  endfor;
  victim_pointer := 0;
  for e: EntryId do
    undefine ift[e];
    ift[e].state := FREE;
    ift[e].reserved := false;
    ift[e].count := 0;
  endfor;
  fill_used := 0;
  wb_used := 0;
  undefine pending;
  pending.valid := false;
  undefine command;
  command_valid := false;

  undefine port;
  port_count := 0;
  credits_held := 0;
  credits_owed := DRAM_CREDITS;
end;

-- REQUEST PORT
ruleset op: Op; line: LineId do
  rule "accept request"
    !drain & op != LINESET & range_state = RANGE_IDLE & queue_count < QUEUE_DEPTH
  ==>
  begin
    queue[queue_count].op := op;
    queue[queue_count].line := line;
    queue[queue_count].ahead := outstanding(line);
    queue_count := queue_count + 1;
  end;
endruleset;

-- The 16 lines of a range fall in four sets of each slice, so one set sees
-- exactly one line set of a range.
ruleset line: LineId do
  rule "accept range set"
    RANGE_SETS & !drain & range_state = RANGE_IDLE
  ==>
  begin
    range_state := RANGE_WAIT;
    range_line := line;
  end;
endruleset;

rule "stop requests"
  !drain
==>
begin
  drain := true;
end;

rule "resume requests"
  drain & !any_outstanding()
==>
begin
  drain := false;
end;

-- FRONT END
rule "hand queue head"
  queue_count > 0 & !request_valid & req_credits > 0
==>
begin
  request_register := queue[0];
  request_valid := true;
  req_credits := req_credits - 1;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < queue_count then queue[i] := queue[i + 1]; endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

rule "range set starts"
  range_state = RANGE_WAIT & queue_count = 0
==>
begin
  range_state := RANGE_RUN;
end;

rule "hand line set"
  range_state = RANGE_RUN & !range_handed & !request_valid & line_set_credits > 0
==>
begin
  request_register.op := LINESET;
  request_register.line := range_line;
  request_register.ahead := outstanding(range_line);
  request_valid := true;
  line_set_credits := line_set_credits - 1;
  range_handed := true;
end;

rule "range set answered"
  range_state = RANGE_RUN & range_done
==>
begin
  assert reference[range_line] = apply(LINESET, 0) "range set answered before its line was written";
  undefine range_line;
  range_handed := false;
  range_done := false;
  range_state := RANGE_IDLE;
end;

-- OP ARBITER AND CYCLE 7 LOOKUP
ruleset e: EntryId do
  rule "arbitrate fill write"
    !pending.valid & ift[e].state = FILL_READY
  ==>
  begin
    pending.valid := true;
    pending.source := FROM_FILL;
    pending.entry := e;
    pending.woken := false;
  end;

  rule "arbitrate replay"
    !pending.valid & ift[e].state = REPLAY
    & !exists f: EntryId do ift[f].state = FILL_READY endexists
  ==>
  begin
    assert ift[e].count > 0 "replaying entry with an empty list";
    pending.entry := e;
    lookup(FROM_REPLAY, ift[e].list[0]);
  end;
endruleset;

rule "arbitrate request register"
  !pending.valid & request_valid
  & !exists f: EntryId do ift[f].state = FILL_READY | ift[f].state = REPLAY endexists
==>
begin
  lookup(FROM_REQUEST, request_register);
  undefine request_register;
  request_valid := false;
end;

-- CYCLE 8 DECISION
rule "decide"
  pending.valid
==>
begin
  decide();
  undefine pending;
  pending.valid := false;
end;

-- MEM PORT
ruleset e: EntryId do
  rule "load command register"
    !command_valid
    & (ift[e].state = WB_CMD | (ift[e].state = FILL_CMD & fill_used < FILL_BUFFERS))
  ==>
  begin
    command := e;
    command_valid := true;
  end;
endruleset;

rule "issue command"
  command_valid & credits_held > 0
==>
var e: EntryId;
begin
  e := command;
  credits_held := credits_held - 1;
  port[port_count].write := ift[e].state = WB_CMD;
  port[port_count].line := ift[e].line;
  port[port_count].entry := e;
  if ift[e].state = WB_CMD then
    port[port_count].data := ift[e].data;
  else
    undefine port[port_count].data;
    for i := 0 to DRAM_CREDITS - 1 do
      assert i >= port_count | port[i].write | port[i].line != ift[e].line "second fill of a line in flight";
    endfor;
  endif;
  port_count := port_count + 1;
  undefine command;
  command_valid := false;

  -- acknowledge
  switch ift[e].state
  case FILL_CMD:
    assert fill_used < FILL_BUFFERS "fill acknowledged with no fill buffer";
    fill_used := fill_used + 1;
    ift[e].state := FILL_WAIT;
  case WB_CMD:
    undefine ift[e].data;
    wb_used := wb_used - 1;
    if ift[e].count = 0 then
      free_entry(e);
    else
      ift[e].state := REPLAY;
      wake();
    endif;
  else
    error "acknowledge for an entry with no command";
  endswitch;
end;

-- Commands to one line are performed in issue order, others in any order.
ruleset i: 0..DRAM_CREDITS - 1 do
  rule "perform command"
    i < port_count
    & !exists j: 0..DRAM_CREDITS - 1 do j < i & port[j].line = port[i].line endexists
  ==>
  var c: Command;
  begin
    c := port[i];
    if c.write then
      dram[c.line] := c.data;
    else
      assert ift[c.entry].state = FILL_WAIT & ift[c.entry].line = c.line "fill for an entry not waiting";
      ift[c.entry].data := dram[c.line];
      ift[c.entry].state := FILL_READY;
    endif;
    for j := 0 to DRAM_CREDITS - 2 do
      if j >= i & j + 1 < port_count then port[j] := port[j + 1]; endif;
    endfor;
    port_count := port_count - 1;
    undefine port[port_count];
    credits_owed := credits_owed + 1;
  end;
endruleset;

rule "return credit"
  credits_owed > 0
==>
begin
  credits_owed := credits_owed - 1;
  credits_held := credits_held + 1;
end;

-- OWNERSHIP
invariant "at most one entry per line"
  forall e: EntryId do forall f: EntryId do
    (e != f & ift[e].state != FREE & ift[f].state != FREE) -> ift[e].line != ift[f].line
  endforall endforall;

invariant "a reserved way has one owner and holds nothing else"
  forall e: EntryId do
    (ift[e].state != FREE & ift[e].reserved)
    -> ((forall f: EntryId do
           (f != e & ift[f].state != FREE & ift[f].reserved) -> ift[f].way != ift[e].way
         endforall)
        & (!tags[ift[e].way].valid | tags[ift[e].way].line = ift[e].line))
  endforall;

invariant "a line is in at most one way"
  forall v: Way do forall w: Way do
    (v != w & tags[v].valid & tags[w].valid) -> tags[v].line != tags[w].line
  endforall endforall;

invariant "a fill entry reserves its way"
  forall e: EntryId do
    (ift[e].state = FILL_CMD | ift[e].state = FILL_WAIT | ift[e].state = FILL_READY)
    -> ift[e].reserved
  endforall;

-- DATA
invariant "the newest copy of every line holds the reference key"
  forall l: LineId do
    (exists w: Way do tags[w].valid & tags[w].line = l endexists)
    -> (forall w: Way do (tags[w].valid & tags[w].line = l) -> data[w] = reference[l] endforall)
  endforall
  &
  forall l: LineId do
    (!exists w: Way do tags[w].valid & tags[w].line = l endexists) -> lower(l) = reference[l]
  endforall;

invariant "a clean line matches the key region"
  forall w: Way do (tags[w].valid & !tags[w].dirty) -> data[w] = lower(tags[w].line) endforall;

-- PROGRESS
invariant "credits are conserved"
  credits_held + credits_owed + port_count = DRAM_CREDITS;

liveness "every accepted request is answered"
  !any_outstanding();

-- COVERAGE
-- Each cover names the sizes under which it can be reached.
cover "a miss waits with every way reserved"
  (REQ_CREDITS < 2 & !RANGE_SETS)
  | (exists e: EntryId do ift[e].state = WAIT endexists
     & forall w: Way do way_reserved(w) endforall);

cover "a miss waits for a write-back buffer"
  LINES < 3
  | (exists e: EntryId do ift[e].state = WAIT endexists
     & wb_used = WB_BUFFERS & exists w: Way do !way_reserved(w) endexists);

cover "a request parks behind a write-back"
  exists e: EntryId do ift[e].state = WB_CMD & ift[e].count > 0 endexists;

cover "a fill follows a write-back of its line at the port"
  port_count = 2 & port[0].write & !port[1].write & port[0].line = port[1].line;

cover "a line set parks behind a request"
  !RANGE_SETS
  | exists e: EntryId do ift[e].count = 2 & ift[e].list[1].op = LINESET endexists;

cover "two requests park in order"
  REQ_CREDITS < 2
  | exists e: EntryId do ift[e].count = 2 & ift[e].list[1].op != LINESET endexists;
