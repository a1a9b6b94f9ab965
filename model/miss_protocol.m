-- Miss, fill and slot protocol of one slice

const
  CONTEXTS: 3;
  ENTRIES: 1;
  WAYS: 2;
  READS: 1;
  RESETS: 0;
  FLUSHES: 0;
  RESPONSES: 1;

  -- insert masks tried, from both levels inserted (1) to all four (4)
  MASKS: 4;

  -- 1: AR register and R register between the slice and AXI
  PORT_STAGES: 0;

  -- Seeded fault, 0 for the design as specified. The README lists them.
  FAULT: 0;

type
  context_t: scalarset(CONTEXTS);
  entry_t: 0..ENTRIES-1;
  way_t: 0..WAYS-1;
  read_t: 0..READS-1;
  key_t: 0..1;
  level_t: 0..1;
  epoch_t: 0..1;
  reset_count_t: 0..RESETS;
  version_t: 0..FLUSHES;

  -- root at level 0; leaf k at level 1 holds key k
  line_t: enum { ROOT, LEAF0, LEAF1 };

  context_state_t: enum { C_FREE, C_P3, C_READY, C_WAIT, C_WAIT_RESOURCE };
  source_t: enum { SRC_SLOT, SRC_FILL, SRC_ERROR, SRC_FETCH, SRC_ANSWER };
  entry_state_t: enum { E_FREE, E_ISSUE, E_PENDING, E_FILLED, E_TAG_WRITE, E_KEPT };

  context_r: record
    state: context_state_t;
    key: key_t;
    source: source_t;
    way: way_t;
    line: line_t;
    entry: entry_t;
    failed: boolean;
    oldest_version: version_t;
  end;

  entry_r: record
    state: entry_state_t;
    line: line_t;
    has_slot: boolean;
    way: way_t;
    insert: boolean;
    matchable: boolean;
    invalidate: boolean;
    failed: boolean;
    first_waiter: context_t;
    generation: reset_count_t;
  end;

  tag_r: record
    valid: boolean;
    line: line_t;
  end;

  slot_r: record
    line: line_t;
    version: version_t;
  end;

  read_r: record
    valid: boolean;
    epoch: epoch_t;
    entry: entry_t;
    line: line_t;
    generation: reset_count_t;
    version: version_t;
  end;

  beat_r: record
    valid: boolean;
    entry: entry_t;
    line: line_t;
    failed: boolean;
    generation: reset_count_t;
    version: version_t;
  end;

var
  insert_level: array[level_t] of boolean;
  ctx: array[context_t] of context_r;
  entry: array[entry_t] of entry_r;
  tag: array[way_t] of tag_r;
  slot: array[way_t] of slot_r;
  fill: beat_r;
  responses: 0..RESPONSES;
  tag_clear: boolean;

  -- AXI port state, kept over a core reset
  epoch: epoch_t;
  outstanding: 0..READS;
  drain: 0..READS;
  ar: read_r;
  reads: array[read_t] of read_r;
  r_register: beat_r;

  -- ghost state
  resets: reset_count_t;
  flushes: version_t;

function level_of(l: line_t): level_t;
begin
  if l = ROOT then return 0; end;
  return 1;
end;

function leaf_of(k: key_t): line_t;
begin
  if k = 0 then return LEAF0; end;
  return LEAF1;
end;

function entry_live(e: entry_t): boolean;
begin
  return entry[e].state != E_FREE & entry[e].state != E_KEPT;
end;

function names_way(c: context_t; w: way_t): boolean;
begin
  return (ctx[c].state = C_P3 | ctx[c].state = C_READY)
         & ctx[c].source = SRC_SLOT & ctx[c].way = w;
end;

function way_reserved(w: way_t): boolean;
begin
  return exists e: entry_t do
    entry_live(e) & entry[e].has_slot & entry[e].way = w
  end;
end;

function victim_allowed(w: way_t): boolean;
begin
  return !way_reserved(w)
         & !(exists c: context_t do names_way(c, w) end);
end;

function any_ready(): boolean;
begin
  return exists c: context_t do ctx[c].state = C_READY end;
end;

function p3_count(): 0..CONTEXTS;
var n: 0..CONTEXTS;
begin
  n := 0;
  for c: context_t do
    if ctx[c].state = C_P3 then n := n + 1; end;
  end;
  return n;
end;

function reads_in_flight(): 0..READS;
var n: 0..READS;
begin
  n := 0;
  for r: read_t do
    if reads[r].valid then n := n + 1; end;
  end;
  return n;
end;

function old_reads(): 0..READS + 1;
var n: 0..READS + 1;
begin
  n := 0;
  for r: read_t do
    if reads[r].valid & reads[r].generation < resets then n := n + 1; end;
  end;
  if ar.valid & ar.generation < resets then n := n + 1; end;
  return n;
end;

procedure free_context(c: context_t);
begin
  undefine ctx[c];
  ctx[c].state := C_FREE;
end;

procedure free_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := E_FREE;
end;

procedure clear_beat(var b: beat_r);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_read(var r: read_r);
begin
  undefine r;
  r.valid := false;
end;

-- Wake every walk that waits for a miss entry or a response slot
procedure wake_resource_waiters();
begin
  for c: context_t do
    if ctx[c].state = C_WAIT_RESOURCE then
      ctx[c].state := C_READY;
    end;
  end;
end;

procedure answer(c: context_t; failed: boolean);
begin
  if responses < RESPONSES then
    responses := responses + 1;
    free_context(c);
  else
    ctx[c].state := C_WAIT_RESOURCE;
    ctx[c].source := SRC_ANSWER;
    ctx[c].failed := failed;
    undefine ctx[c].way;
    undefine ctx[c].line;
    undefine ctx[c].entry;
  end;
end;

-- Match the child line against the miss queue, or allocate an entry
procedure fetch(c: context_t; l: line_t; preferred: way_t);
var found: boolean;
    chosen: entry_t;
    victim: way_t;
    has_victim: boolean;
    insert: boolean;
begin
  undefine ctx[c].way;
  undefine ctx[c].entry;
  ctx[c].source := SRC_FETCH;
  ctx[c].line := l;

  -- ready again: the line is in its slot
  found := false;
  for e: entry_t do
    if !found
       & (entry[e].state = E_KEPT
          | (entry[e].state = E_TAG_WRITE & entry[e].matchable))
       & entry[e].line = l & !entry[e].failed then
      found := true;
      ctx[c].state := C_READY;
      ctx[c].source := SRC_SLOT;
      ctx[c].way := entry[e].way;
    end;
  end;
  if found then return; end;

  -- merge into an entry that is fetching the line
  for e: entry_t do
    if !found
       & (entry[e].state = E_ISSUE | entry[e].state = E_PENDING | entry[e].state = E_FILLED)
       & entry[e].line = l
       & (entry[e].matchable | (FAULT = 1 & !entry[e].has_slot)) then
      found := true;
      ctx[c].state := C_WAIT;
      ctx[c].source := SRC_FETCH;
      ctx[c].entry := e;
    end;
  end;
  if found then return; end;

  -- allocate a free entry, else the lowest kept one
  for e: entry_t do
    if !found & entry[e].state = E_FREE then
      found := true;
      chosen := e;
    end;
  end;
  for e: entry_t do
    if !found & entry[e].state = E_KEPT then
      found := true;
      chosen := e;
    end;
  end;
  if !found then
    ctx[c].state := C_WAIT_RESOURCE;
    ctx[c].source := SRC_FETCH;
    return;
  end;
  free_entry(chosen);

  -- choose the victim way, replacement way first
  insert := insert_level[level_of(l)];
  has_victim := false;
  if insert | FAULT = 1 then
    if victim_allowed(preferred) then
      has_victim := true;
      victim := preferred;
    else
      for w: way_t do
        if !has_victim & victim_allowed(w) then
          has_victim := true;
          victim := w;
        end;
      end;
    end;
  end;
  if has_victim then
    for e: entry_t do
      if entry[e].state = E_KEPT & entry[e].way = victim then
        free_entry(e);
      end;
    end;
  end;

  entry[chosen].state := E_ISSUE;
  entry[chosen].line := l;
  entry[chosen].has_slot := has_victim;
  entry[chosen].insert := has_victim & insert;
  entry[chosen].matchable := has_victim;
  entry[chosen].invalidate := has_victim;
  entry[chosen].failed := false;
  entry[chosen].first_waiter := c;
  entry[chosen].generation := resets;
  if has_victim then
    entry[chosen].way := victim;
  end;
  ctx[c].state := C_WAIT;
  ctx[c].source := SRC_FETCH;
  ctx[c].entry := chosen;
end;

-- Search a node that the walk has read
procedure search(c: context_t; l: line_t; v: version_t; preferred: way_t);
begin
  assert v >= ctx[c].oldest_version "walk after a flush read a node fetched before it";
  if l = ROOT then
    fetch(c, leaf_of(ctx[c].key), preferred);
  else
    assert l = leaf_of(ctx[c].key) "walk reached the wrong leaf";
    answer(c, false);
  end;
end;

-- First waiter reads the fill register
procedure read_fill(c: context_t; preferred: way_t);
var e: entry_t;
    w: way_t;
    l: line_t;
    v: version_t;
begin
  e := ctx[c].entry;
  assert fill.valid & fill.entry = e "step reads a fill register that holds another entry";
  assert entry[e].state = E_FILLED "first waiter steps on an entry that is not filled";
  assert fill.line = ctx[c].line "fill register holds another line";
  l := fill.line;
  v := fill.version;

  if fill.failed then
    entry[e].failed := true;
    entry[e].matchable := false;
    for d: context_t do
      if d != c & ctx[d].state = C_WAIT & ctx[d].entry = e then
        ctx[d].state := C_READY;
        if FAULT = 5 then
          ctx[d].source := SRC_SLOT;
          ctx[d].way := entry[e].way;
        else
          ctx[d].source := SRC_ERROR;
          undefine ctx[d].entry;
        end;
      end;
    end;
    if entry[e].has_slot then
      entry[e].state := E_TAG_WRITE;
    else
      free_entry(e);
      wake_resource_waiters();
    end;
    clear_beat(fill);
    answer(c, true);
    return;
  end;

  -- write the slot, checking that no other reader names it
  if entry[e].has_slot then
    w := entry[e].way;
    for d: context_t do
      assert !names_way(d, w) "slot written while another reader names it";
    end;
    for f: entry_t do
      assert f = e | !(entry_live(f) & entry[f].has_slot & entry[f].way = w)
        "slot written while another live entry reserves it";
    end;
    if entry[e].insert | FAULT != 1 then
      slot[w].line := l;
      slot[w].version := v;
    end;
    entry[e].state := E_TAG_WRITE;
    for d: context_t do
      if d != c & ctx[d].state = C_WAIT & ctx[d].entry = e then
        ctx[d].state := C_READY;
        ctx[d].source := SRC_SLOT;
        ctx[d].way := w;
        undefine ctx[d].entry;
      end;
    end;
  else
    for d: context_t do
      assert d = c | !(ctx[d].state = C_WAIT & ctx[d].entry = e)
        "entry without a slot has a merged waiter";
    end;
    free_entry(e);
    wake_resource_waiters();
  end;
  clear_beat(fill);
  search(c, l, v, preferred);
end;

procedure step(c: context_t; preferred: way_t);
var w: way_t;
begin
  switch ctx[c].source
  case SRC_SLOT:
    w := ctx[c].way;
    assert slot[w].line = ctx[c].line "walk read a slot that holds another line";
    search(c, slot[w].line, slot[w].version, preferred);
  case SRC_FILL:
    read_fill(c, preferred);
  case SRC_ERROR:
    answer(c, true);
  case SRC_FETCH:
    fetch(c, ctx[c].line, preferred);
  case SRC_ANSWER:
    answer(c, ctx[c].failed);
  end;
end;

-- AR taken by the AXI port
procedure accept_ar();
var placed: boolean;
begin
  placed := false;
  for r: read_t do
    if !placed & !reads[r].valid then
      placed := true;
      reads[r] := ar;
      reads[r].version := flushes;
    end;
  end;
  outstanding := outstanding + 1;
  clear_read(ar);
end;

-- Fill port; revision A holds fill_ready low while the register is held
procedure deliver();
var e: entry_t;
    c: context_t;
begin
  e := r_register.entry;
  assert entry[e].state = E_PENDING "fill for an entry that is not pending";
  assert r_register.generation = entry[e].generation "fill of an older epoch taken by a newer miss";
  assert r_register.line = entry[e].line "fill carries another line";
  fill := r_register;
  clear_beat(r_register);
  entry[e].state := E_FILLED;
  c := entry[e].first_waiter;
  assert ctx[c].state = C_WAIT & ctx[c].entry = e "first waiter is not waiting for the fill";
  ctx[c].state := C_READY;
  ctx[c].source := SRC_FILL;
end;

-- Forget the contents of a slot that nothing refers to, so that the
-- states do not multiply by stale data. A read of such a slot is then a
-- read of an undefined value, which the checker reports.
procedure forget_unused_slots();
begin
  for w: way_t do
    if !tag[w].valid
       & !(exists e: entry_t do entry[e].state != E_FREE & entry[e].has_slot & entry[e].way = w end)
       & !(exists c: context_t do names_way(c, w) end) then
      undefine slot[w];
    end;
  end;
end;

-- Start state: every insert mask of the two levels
ruleset mask: 4-MASKS..3 do
startstate "power-up"
  insert_level[0] := mask % 2 = 1;
  insert_level[1] := mask / 2 = 1;
  for c: context_t do free_context(c); end;
  for e: entry_t do free_entry(e); end;
  for w: way_t do
    tag[w].valid := false;
    undefine tag[w].line;
    undefine slot[w];
  end;
  clear_beat(fill);
  responses := 0;
  tag_clear := false;
  epoch := 0;
  outstanding := 0;
  drain := 0;
  clear_read(ar);
  for r: read_t do clear_read(reads[r]); end;
  clear_beat(r_register);
  resets := 0;
  flushes := 0;
end;
end;

-- P1 and P2: read the set and select the deepest covering way
ruleset c: context_t; k: key_t do
rule "probe"
  ctx[c].state = C_FREE & !tag_clear & p3_count() < 2
==>
var found: boolean;
begin
  ctx[c].key := k;
  ctx[c].oldest_version := flushes;
  ctx[c].failed := false;
  ctx[c].state := C_P3;
  found := false;
  for w: way_t do
    if !found & tag[w].valid & tag[w].line = leaf_of(k)
       & (FAULT = 2 | !way_reserved(w)) then
      found := true;
      ctx[c].source := SRC_SLOT;
      ctx[c].way := w;
      ctx[c].line := tag[w].line;
    end;
  end;
  for w: way_t do
    if !found & tag[w].valid & tag[w].line = ROOT
       & (FAULT = 2 | !way_reserved(w)) then
      found := true;
      ctx[c].source := SRC_SLOT;
      ctx[c].way := w;
      ctx[c].line := ROOT;
    end;
  end;
  if !found then
    ctx[c].source := SRC_FETCH;
    ctx[c].line := ROOT;
  end;
end;
end;

-- S1 to S3 of one step; a first step only when no context is ready.
-- The replacement way is free to be either way.
ruleset c: context_t; preferred: way_t do
rule "step"
  ctx[c].state = C_READY | (ctx[c].state = C_P3 & !any_ready())
==>
begin
  step(c, preferred);
  forget_unused_slots();
end;
end;

-- Miss port to the AR register
ruleset e: entry_t do
rule "issue"
  entry[e].state = E_ISSUE & !ar.valid & (drain = 0 | FAULT = 3)
  & (PORT_STAGES = 1 | outstanding < READS)
==>
begin
  ar.valid := true;
  ar.epoch := epoch;
  ar.entry := e;
  ar.line := entry[e].line;
  ar.generation := entry[e].generation;
  undefine ar.version;
  entry[e].state := E_PENDING;
  if PORT_STAGES = 0 then
    accept_ar();
  end;
end;
end;

rule "AR accepted"
  PORT_STAGES = 1 & ar.valid & outstanding < READS
==>
begin
  accept_ar();
end;

-- R beat accepted, in AR order for one ARID
ruleset r: read_t; failed: boolean do
rule "R beat"
  reads[r].valid & !r_register.valid & (PORT_STAGES = 1 | !fill.valid)
  & !(exists q: read_t do
        q < r & reads[q].valid & reads[q].epoch = reads[r].epoch
        & reads[q].entry = reads[r].entry
      end)
==>
var beat: read_r;
begin
  beat := reads[r];
  for q: read_t do
    if q >= r & q < READS - 1 then
      reads[q] := reads[q + 1];
    end;
  end;
  clear_read(reads[READS - 1]);
  outstanding := outstanding - 1;

  if drain > 0 & FAULT != 3 then
    assert beat.generation < resets "drain dropped a read of the current epoch";
    drain := drain - 1;
  elsif beat.epoch != epoch then
    assert beat.generation < resets "epoch check dropped a read of the current epoch";
  else
    r_register.valid := true;
    r_register.entry := beat.entry;
    r_register.line := beat.line;
    r_register.failed := failed;
    r_register.generation := beat.generation;
    r_register.version := beat.version;
    if PORT_STAGES = 0 then
      deliver();
    end;
  end;
end;
end;

-- Fill port
rule "fill"
  r_register.valid & !fill.valid
==>
begin
  deliver();
end;

-- Tag port: victim invalidation, then the tag write
ruleset e: entry_t do
rule "invalidate victim tag"
  entry_live(e) & entry[e].invalidate
==>
begin
  tag[entry[e].way].valid := false;
  undefine tag[entry[e].way].line;
  entry[e].invalidate := false;
  forget_unused_slots();
end;

rule "tag write"
  entry[e].state = E_TAG_WRITE & !entry[e].invalidate
==>
var w: way_t;
begin
  w := entry[e].way;
  if entry[e].insert & !entry[e].failed then
    tag[w].valid := true;
    tag[w].line := entry[e].line;
    entry[e].state := E_KEPT;
    undefine entry[e].first_waiter;
    undefine entry[e].generation;
  else
    tag[w].valid := false;
    undefine tag[w].line;
    free_entry(e);
  end;
  wake_resource_waiters();
  forget_unused_slots();
end;
end;

rule "tag clear"
  tag_clear
==>
begin
  for w: way_t do
    tag[w].valid := false;
    undefine tag[w].line;
  end;
  tag_clear := false;
  forget_unused_slots();
end;

rule "response taken"
  responses > 0
==>
begin
  responses := responses - 1;
  wake_resource_waiters();
end;

-- Tag flush; the memory changes just before it starts
rule "flush"
  flushes < FLUSHES & !tag_clear
==>
begin
  flushes := flushes + 1;
  tag_clear := true;
  if FAULT != 4 then
    for e: entry_t do
      if entry[e].state = E_KEPT then
        free_entry(e);
      elsif entry_live(e) then
        entry[e].matchable := false;
        entry[e].insert := false;
      end;
    end;
    wake_resource_waiters();
  end;
  forget_unused_slots();
end;

-- Core reset alone; the AXI port state is kept
rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  for c: context_t do free_context(c); end;
  for e: entry_t do free_entry(e); end;
  clear_beat(fill);
  responses := 0;
  tag_clear := true;
  if FAULT != 6 then
    clear_beat(r_register);
  end;
  epoch := 1 - epoch;
  drain := outstanding;
  if ar.valid & FAULT != 7 then
    drain := drain + 1;
  end;
  if FAULT = 3 then
    drain := 0;
  end;
  forget_unused_slots();
end;

-- ownership
invariant "two live entries reserve one way"
  forall e: entry_t do forall f: entry_t do
    (e < f & entry_live(e) & entry_live(f) & entry[e].has_slot & entry[f].has_slot)
    -> entry[e].way != entry[f].way
  end end;

invariant "reader names a way that another entry will write"
  forall c: context_t do forall e: entry_t do
    ((entry[e].state = E_ISSUE | entry[e].state = E_PENDING | entry[e].state = E_FILLED)
     & entry[e].has_slot & names_way(c, entry[e].way))
    -> false
  end end;

-- order
invariant "two matchable entries fetch one line"
  forall e: entry_t do forall f: entry_t do
    (e < f & entry_live(e) & entry_live(f) & entry[e].matchable & entry[f].matchable)
    -> entry[e].line != entry[f].line
  end end;

invariant "outstanding count differs from the reads in flight"
  outstanding = reads_in_flight();

invariant "drain count exceeds the old reads"
  drain <= old_reads();

cover "two walks wait on one entry"
  exists c: context_t do exists d: context_t do
    c != d & ctx[c].state = C_WAIT & ctx[d].state = C_WAIT
    & ctx[c].entry = ctx[d].entry
  end end;

cover "a walk waits for a resource"
  exists c: context_t do ctx[c].state = C_WAIT_RESOURCE end;

cover "a walk from after a flush is in the slice"
  FLUSHES = 0
  | exists c: context_t do ctx[c].state != C_FREE & ctx[c].oldest_version = FLUSHES end;

cover "an AR offered across two core resets"
  RESETS < 2 | (ar.valid & ar.generation + 2 <= resets);

cover "a read from before a reset is outstanding while a new miss waits"
  RESETS = 0
  | (exists r: read_t do reads[r].valid & reads[r].generation < resets end)
    & (exists e: entry_t do entry[e].state = E_ISSUE end);

-- every walk ends once no reset is left to end it
liveness "every walk ends"
  resets = RESETS
  & (forall c: context_t do ctx[c].state = C_FREE end)
  & outstanding = 0 & !ar.valid & !r_register.valid & !fill.valid;
