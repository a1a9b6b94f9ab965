-- Step pipeline of one slice, cycle by cycle

const
  CONTEXTS: 3;
  ENTRIES: 1;
  WAYS: 2;
  RESPONSES: 1;
  P3_DEPTH: 2;
  KEYS: 2;

  -- insert masks tried, from both levels inserted (1) to all four (4)
  MASKS: 4;

  -- probes in one run; the walks are counted so that the states end
  PROBES: 3;

  -- 0 revision A, 1 revision B
  REVISION: 0;

  -- 1 lets the flush start in any cycle, once
  FLUSHES: 0;

  -- 1 lets a core reset arrive in any cycle, once
  RESETS: 0;

  -- 0 leaves out the check that every walk ends, for the larger runs
  END_CHECK: 1;

  -- Seeded fault, 0 for the design as specified. The README lists them.
  FAULT: 0;

type
  context_t: 0..CONTEXTS-1;
  entry_t: 0..ENTRIES-1;
  way_t: 0..WAYS-1;
  key_t: 0..KEYS-1;
  level_t: 0..1;
  version_t: 0..1;
  order_t: 0..CONTEXTS;

  -- root at level 0; leaf k at level 1 holds key k
  line_t: enum { ROOT, LEAF0, LEAF1 };

  context_state_t: enum { C_FREE, C_BUSY, C_READY, C_WAIT, C_WAIT_RESOURCE };
  source_t: enum { SRC_SLOT, SRC_FILL, SRC_ERROR, SRC_FETCH, SRC_ANSWER };
  entry_state_t: enum { E_FREE, E_ISSUE, E_PENDING, E_FILLED, E_TAG_WRITE, E_KEPT };
  s3_kind_t: enum { S3_ROW, S3_ALLOCATE, S3_MERGE, S3_RESPOND, S3_CHECK_KEPT };
  tag_op_t: enum { T_IDLE, T_READ, T_WRITE };

  context_r: record
    state: context_state_t;
    key: key_t;
    source: source_t;
    way: way_t;
    line: line_t;
    entry: entry_t;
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
    launched: boolean;
    version: version_t;
  end;

  tag_r: record
    valid: boolean;
    line: line_t;
  end;

  slot_r: record
    line: line_t;
    version: version_t;
  end;

  -- a probe past P1, with the tags it read
  p2_r: record
    valid: boolean;
    context: context_t;
    tag: array[way_t] of tag_r;
  end;

  s2_r: record
    valid: boolean;
    context: context_t;
    line: line_t;
    version: version_t;
  end;

  s3_r: record
    valid: boolean;
    context: context_t;
    kind: s3_kind_t;
    line: line_t;
    entry: entry_t;
    wake: boolean;
    wake_entry: entry_t;
    wake_way: way_t;
    wake_failed: boolean;
  end;

  fill_r: record
    valid: boolean;
    entry: entry_t;
    line: line_t;
    failed: boolean;
    version: version_t;
  end;

var
  insert_level: array[level_t] of boolean;
  ctx: array[context_t] of context_r;
  ready_order: array[context_t] of order_t;
  ready_count: order_t;
  p1_valid: boolean;
  p1_key: key_t;
  p2: p2_r;
  p3: array[0..P3_DEPTH-1] of order_t;
  p3_count: 0..P3_DEPTH;
  s2: s2_r;
  s3: s3_r;
  entry: array[entry_t] of entry_r;
  tag: array[way_t] of tag_r;
  slot: array[way_t] of slot_r;
  replace_way: way_t;
  tag_op: tag_op_t;
  tag_entry: entry_t;
  tag_clear: boolean;
  responses: 0..RESPONSES;
  fill_in: fill_r;
  fill: fill_r;
  fill_held: boolean;
  flushes: 0..1;
  resets: 0..1;
  probes: 0..PROBES;
  stale_read: array[entry_t] of boolean;

function level_of(l: line_t): level_t;
begin
  if l = ROOT then return 0; end;
  return 1;
end;

function leaf_of(k: 0..1): line_t;
begin
  if k = 0 then return LEAF0; end;
  return LEAF1;
end;

function entry_live(e: entry_t): boolean;
begin
  return entry[e].state != E_FREE & entry[e].state != E_KEPT;
end;

function way_reserved(w: way_t): boolean;
begin
  return exists e: entry_t do
    entry_live(e) & entry[e].has_slot & entry[e].way = w
  end;
end;

function in_p3(c: context_t): boolean;
begin
  return exists i: 0..P3_DEPTH-1 do i < p3_count & p3[i] = c end;
end;

-- a context that will read the way: ready, or first step in P3
function names_way(c: context_t; w: way_t): boolean;
begin
  return (ctx[c].state = C_READY | (ctx[c].state = C_BUSY & in_p3(c)))
         & ctx[c].source = SRC_SLOT & ctx[c].way = w;
end;

function victim_allowed(w: way_t): boolean;
begin
  if way_reserved(w) then return false; end;
  if FAULT = 2 then return true; end;
  if p2.valid then return false; end;
  return !(exists c: context_t do names_way(c, w) end);
end;

procedure make_ready(c: context_t);
begin
  ctx[c].state := C_READY;
  ready_order[ready_count] := c;
  ready_count := ready_count + 1;
end;

procedure remove_ready(c: context_t);
var j: order_t;
begin
  j := 0;
  for i: context_t do
    if i < ready_count then
      if ready_order[i] != c then
        ready_order[j] := ready_order[i];
        j := j + 1;
      end;
    end;
  end;
  assert j + 1 = ready_count "context removed from the age order is not in it";
  ready_count := j;
  undefine ready_order[j];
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

procedure clear_fill(var f: fill_r);
begin
  undefine f;
  f.valid := false;
end;

procedure forget_unused_slots();
begin
  for w: way_t do
    if !tag[w].valid
       & !(p2.valid & p2.tag[w].valid)
       & !(exists e: entry_t do entry[e].state != E_FREE & entry[e].has_slot & entry[e].way = w end)
       & !(exists c: context_t do names_way(c, w) end) then
      undefine slot[w];
    end;
  end;
end;

-- Move a context to the front of the age order
procedure make_oldest(c: context_t);
begin
  for i: context_t do
    if CONTEXTS - 1 - i < ready_count + 1 & CONTEXTS - 1 - i > 0 then
      ready_order[CONTEXTS - 1 - i] := ready_order[CONTEXTS - 2 - i];
    end;
  end;
  ready_order[0] := c;
  ready_count := ready_count + 1;
  ctx[c].state := C_READY;
end;

-- One clock cycle. Inputs: a probe at the slice port, a fill launched by
-- the top toward the slice, the start of a flush or a core reset, and
-- resp_ready. Every stage reads the state as it was at the start of the
-- cycle, except where the specification forwards a value.
procedure cycle(probe_valid: boolean; probe_key: key_t;
                launch: boolean; launch_entry: entry_t; launch_failed: boolean;
                flush_start: boolean; core_reset: boolean; response_taken: boolean);
var
  ctx_start: array[context_t] of context_r;
  entry_start: array[entry_t] of entry_r;
  responses_start: 0..RESPONSES;
  fill_held_start: boolean;
  now_fill: fill_r;
  s2_now: s2_r;
  s3_now: s3_r;
  s2_next: s2_r;
  s3_next: s3_r;
  wake: boolean;
  fill_ready: boolean;
  tag_port_busy: boolean;

  s3_allocating: boolean;
  s3_entry: entry_t;
  s3_alloc_line: line_t;
  s3_alloc_slot: boolean;
  s3_responding: boolean;
  victim: way_t;

  s2_reads_fill: boolean;
  s2_writes_slot: boolean;
  c: context_t;
  e: entry_t;
  w: way_t;
  node: line_t;
  child: line_t;
  done: boolean;
  failed: boolean;
  found: boolean;
  available: 0..ENTRIES;
  picked: boolean;
  pick: context_t;
begin
  -- core reset: the slice starts again and clears its tags
  if core_reset then
    for d: context_t do free_context(d); undefine ready_order[d]; end;
    ready_count := 0;
    p1_valid := false; undefine p1_key;
    undefine p2; p2.valid := false;
    for i: 0..P3_DEPTH-1 do undefine p3[i]; end;
    p3_count := 0;
    undefine s2; s2.valid := false;
    undefine s3; s3.valid := false;
    for f: entry_t do
      stale_read[f] := entry[f].state = E_PENDING & !entry[f].launched
                       | (fill_in.valid & fill_in.entry = f);
      free_entry(f);
    end;
    tag_op := T_IDLE; undefine tag_entry;
    tag_clear := true;
    responses := 0;
    clear_fill(fill_in);
    clear_fill(fill);
    fill_held := false;
    resets := 1;
    forget_unused_slots();
    return;
  end;

  ctx_start := ctx;
  entry_start := entry;
  responses_start := responses;
  fill_held_start := fill_held;
  now_fill := fill_in;
  s2_now := s2;
  s3_now := s3;
  undefine s2_next; s2_next.valid := false;
  undefine s3_next; s3_next.valid := false;
  wake := false;

  -- S3 decode
  s3_allocating := false;
  s3_alloc_slot := false;
  s3_responding := false;
  if s3_now.valid then
    if s3_now.kind = S3_ALLOCATE then
      s3_allocating := true;
      s3_alloc_line := s3_now.line;
      found := false;
      for f: entry_t do
        if !found & entry_start[f].state = E_FREE then found := true; s3_entry := f; end;
      end;
      for f: entry_t do
        if !found & entry_start[f].state = E_KEPT then found := true; s3_entry := f; end;
      end;
      assert found "S3 allocates with no free or kept entry";
    elsif s3_now.kind = S3_RESPOND then
      s3_responding := true;
    end;
  end;

  -- victim way, from the state at the start of the cycle
  if s3_allocating & (insert_level[level_of(s3_alloc_line)] | FAULT = 1) then
    if victim_allowed(replace_way) then
      s3_alloc_slot := true;
      victim := replace_way;
    else
      for v: way_t do
        if !s3_alloc_slot & victim_allowed(v) then
          s3_alloc_slot := true;
          victim := v;
        end;
      end;
    end;
  end;

  -- S1 pick
  s2_writes_slot := false;
  if s2_now.valid then
    c := s2_now.context;
    if ctx_start[c].source = SRC_FILL then
      e := ctx_start[c].entry;
      s2_writes_slot := fill.valid & !fill.failed & entry_start[e].has_slot;
    end;
  end;

  picked := false;
  if REVISION = 1 & now_fill.valid & !now_fill.failed & FAULT != 7 then
    picked := true;
    pick := entry_start[now_fill.entry].first_waiter;
    assert ctx_start[pick].state = C_WAIT & ctx_start[pick].entry = now_fill.entry
      "fill pick finds its first waiter not waiting";
    ctx[pick].state := C_BUSY;
    ctx[pick].source := SRC_FILL;
  elsif !s2_writes_slot then
    if ready_count > 0 then
      picked := true;
      pick := ready_order[0];
      remove_ready(pick);
      ctx[pick].state := C_BUSY;
    elsif p3_count > 0 then
      picked := true;
      pick := p3[0];
      for i: 0..P3_DEPTH-2 do
        if i + 1 < p3_count then p3[i] := p3[i + 1]; end;
      end;
      p3_count := p3_count - 1;
      undefine p3[p3_count];
    end;
  end;
  if picked then
    s2_next.valid := true;
    s2_next.context := pick;
    if ctx[pick].source = SRC_SLOT then
      s2_next.line := slot[ctx[pick].way].line;
      s2_next.version := slot[ctx[pick].way].version;
    end;
  end;

  -- S2 compare
  s2_reads_fill := false;
  if s2_now.valid then
    c := s2_now.context;
    s3_next.valid := true;
    s3_next.context := c;
    s3_next.kind := S3_ROW;
    s3_next.wake := false;
    done := false;
    failed := false;
    undefine node;

    switch ctx[c].source
    case SRC_SLOT:
      assert s2_now.line = ctx[c].line "step read a slot that holds another line";
      assert s2_now.version >= ctx[c].oldest_version "walk after a flush read a node fetched before it";
      node := s2_now.line;
    case SRC_FILL:
      e := ctx[c].entry;
      assert fill.valid & fill.entry = e "step read a fill register that holds another entry";
      assert entry_start[e].state = E_FILLED "first waiter read the fill of an entry that is not filled";
      assert fill.version >= ctx[c].oldest_version "walk after a flush read a node fetched before it";
      s2_reads_fill := true;
      s3_next.wake := true;
      s3_next.wake_entry := e;
      s3_next.wake_failed := fill.failed;
      if entry[e].has_slot then
        s3_next.wake_way := entry[e].way;
      end;
      if s2_writes_slot then
        w := entry[e].way;
        for d: context_t do
          assert d = c | !names_way(d, w) "slot written while another reader names it";
        end;
        if entry[e].insert | FAULT != 1 then
          slot[w].line := fill.line;
          slot[w].version := fill.version;
        end;
      end;
      if fill.failed then
        entry[e].failed := true;
        entry[e].matchable := false;
        failed := true;
        done := true;
      else
        node := fill.line;
      end;
      if entry[e].has_slot then
        entry[e].state := E_TAG_WRITE;
      else
        free_entry(e);
        wake := true;
      end;
      if REVISION = 0 then
        fill_held := false;
      end;
      if FAULT = 3 then
        -- wake the other waiters already in the cycle of the slot write
        s3_next.wake := false;
        for d: context_t do
          if d != c & entry_start[e].has_slot
           & ctx_start[d].state = C_WAIT & !isundefined(ctx_start[d].entry)
           & ctx_start[d].entry = e then
            undefine ctx[d].entry;
            if fill.failed then
              ctx[d].source := SRC_ERROR;
              undefine ctx[d].line;
            else
              ctx[d].source := SRC_SLOT;
              ctx[d].way := entry_start[e].way;
            end;
            make_ready(d);
          end;
        end;
      end;
    case SRC_ERROR:
      failed := true;
      done := true;
    case SRC_ANSWER:
      done := true;
    case SRC_FETCH:
      child := ctx[c].line;
    end;

    if !isundefined(node) then
      if node = ROOT then
        child := leaf_of(ctx[c].key);
      else
        assert node = leaf_of(ctx[c].key) "walk reached the wrong leaf";
        done := true;
      end;
    end;
    undefine ctx[c].way;
    undefine ctx[c].entry;
    undefine ctx[c].line;

    if done then
      -- a response slot must be free, counting the response in S3
      ctx[c].source := SRC_ANSWER;
      if responses_start + (s3_responding & FAULT != 6 ? 1 : 0) < RESPONSES then
        s3_next.kind := S3_RESPOND;
        ctx[c].state := C_BUSY;
      else
        ctx[c].state := C_WAIT_RESOURCE;
      end;
    else
      ctx[c].line := child;
      found := false;

      -- ready again on a line that is in its slot; S3 checks that a kept
      -- entry is still kept
      for f: entry_t do
        if !found
           & (entry_start[f].state = E_KEPT
              | (entry_start[f].state = E_TAG_WRITE & entry_start[f].matchable))
           & entry_start[f].line = child & !entry_start[f].failed then
          found := true;
          ctx[c].source := SRC_SLOT;
          ctx[c].way := entry_start[f].way;
          make_ready(c);
          if entry_start[f].state = E_KEPT then
            s3_next.kind := S3_CHECK_KEPT;
            s3_next.entry := f;
            s3_next.line := child;
          end;
        end;
      end;

      -- merge into a matchable entry, or into the allocation in S3
      for f: entry_t do
        if !found
           & (entry_start[f].state = E_ISSUE | entry_start[f].state = E_PENDING
              | entry_start[f].state = E_FILLED)
           & entry_start[f].line = child
           & (entry_start[f].matchable | (FAULT = 1 & !entry_start[f].has_slot)) then
          found := true;
          ctx[c].state := C_WAIT;
          ctx[c].source := SRC_FETCH;
          if FAULT != 3 & FAULT != 13 then
            ctx[c].entry := f;
          end;
          s3_next.kind := S3_MERGE;
          s3_next.entry := f;
        end;
      end;
      if !found & FAULT != 4 & s3_allocating & s3_alloc_line = child then
        found := true;
        ctx[c].state := C_WAIT;
        ctx[c].source := SRC_FETCH;
        if FAULT != 3 & FAULT != 13 then
          ctx[c].entry := s3_entry;
        end;
        s3_next.kind := S3_MERGE;
        s3_next.entry := s3_entry;
      end;

      -- allocate, unless S3 takes the last free or kept entry
      if !found then
        available := 0;
        for f: entry_t do
          if entry_start[f].state = E_FREE | entry_start[f].state = E_KEPT then
            available := available + 1;
          end;
        end;
        if s3_allocating & FAULT != 4 then
          available := available - 1;
        end;
        ctx[c].source := SRC_FETCH;
        if available > 0 then
          ctx[c].state := C_WAIT;
          s3_next.kind := S3_ALLOCATE;
          s3_next.line := child;
        elsif FAULT = 5 then
          make_oldest(c);
        else
          ctx[c].state := C_WAIT_RESOURCE;
        end;
      end;
    end;
  end;

  -- S3 writeback
  if s3_now.valid then
    c := s3_now.context;
    switch s3_now.kind
    case S3_ALLOCATE:
      if s3_alloc_slot then
        for f: entry_t do
          if entry[f].state = E_KEPT & entry[f].way = victim then
            free_entry(f);
          end;
        end;
        replace_way := (victim + 1) % WAYS;
      end;
      for d: context_t do
        assert !(ctx_start[d].state = C_WAIT & !isundefined(ctx_start[d].entry)
                 & ctx_start[d].entry = s3_entry)
          "entry reused while a walk still waits on it";
      end;
      free_entry(s3_entry);
      entry[s3_entry].state := E_ISSUE;
      entry[s3_entry].line := s3_alloc_line;
      entry[s3_entry].has_slot := s3_alloc_slot;
      entry[s3_entry].insert := s3_alloc_slot & insert_level[level_of(s3_alloc_line)];
      entry[s3_entry].matchable := s3_alloc_slot;
      entry[s3_entry].invalidate := s3_alloc_slot;
      entry[s3_entry].failed := false;
      entry[s3_entry].first_waiter := c;
      entry[s3_entry].launched := false;
      if s3_alloc_slot then
        entry[s3_entry].way := victim;
      end;
      assert ctx_start[c].state = C_WAIT "allocating context is not waiting";
      ctx[c].entry := s3_entry;
    case S3_MERGE:
      -- read the entry again: its line may have become readable
      e := s3_now.entry;
      if FAULT = 3 | FAULT = 13 then
        -- the walk joins the entry only here, and nothing reads it again
        ctx[c].entry := e;
      elsif ctx_start[c].state = C_WAIT & !entry_start[e].has_slot & FAULT != 1 then
        -- merged into an allocation that got no slot: fetch again
        ctx[c].source := SRC_FETCH;
        ctx[c].line := entry_start[e].line;
        undefine ctx[c].entry;
        make_ready(c);
      elsif ctx_start[c].state = C_WAIT then
        if entry_start[e].state = E_KEPT
           | (entry_start[e].state = E_TAG_WRITE & !entry_start[e].failed) then
          ctx[c].source := SRC_SLOT;
          ctx[c].way := entry_start[e].way;
          ctx[c].line := entry_start[e].line;
          undefine ctx[c].entry;
          make_ready(c);
        elsif entry_start[e].state = E_TAG_WRITE | entry_start[e].state = E_FREE then
          assert entry_start[e].state = E_TAG_WRITE "merged walk finds its entry free";
          ctx[c].source := SRC_ERROR;
          undefine ctx[c].entry;
          undefine ctx[c].line;
          make_ready(c);
        end;
      end;
    case S3_CHECK_KEPT:
      -- a kept entry reused or whose slot was taken in S2's cycle: fetch
      -- again, unless the walk has already read the slot
      e := s3_now.entry;
      if FAULT != 9 & ctx[c].state = C_READY
         & !(entry_start[e].state = E_KEPT & entry_start[e].line = s3_now.line) then
        remove_ready(c);
        ctx[c].source := SRC_FETCH;
        ctx[c].line := s3_now.line;
        undefine ctx[c].way;
        make_ready(c);
      end;
    case S3_RESPOND:
      assert responses < RESPONSES "response queue overflows";
      responses := responses + 1;
      free_context(c);
    else
    end;

    -- the first waiter's step is complete: wake the other waiters
    if s3_now.wake then
      for d: context_t do
        if d != c & ctx_start[d].state = C_WAIT & !isundefined(ctx_start[d].entry)
           & ctx_start[d].entry = s3_now.wake_entry then
          undefine ctx[d].entry;
          if s3_now.wake_failed then
            ctx[d].source := SRC_ERROR;
            undefine ctx[d].line;
          else
            ctx[d].source := SRC_SLOT;
            ctx[d].way := s3_now.wake_way;
          end;
          make_ready(d);
        end;
      end;
    end;
  end;

  -- tag port
  tag_port_busy := true;
  if tag_op = T_WRITE then
    e := tag_entry;
    w := entry[e].way;
    if entry[e].invalidate then
      tag[w].valid := false;
      undefine tag[w].line;
      entry[e].invalidate := false;
    elsif entry[e].insert & !entry[e].failed then
      tag[w].valid := true;
      tag[w].line := entry[e].line;
      entry[e].state := E_KEPT;
      undefine entry[e].first_waiter;
      wake := true;
    else
      tag[w].valid := false;
      undefine tag[w].line;
      free_entry(e);
      wake := true;
    end;
    tag_op := T_IDLE;
    undefine tag_entry;
  elsif tag_clear then
    for v: way_t do
      tag[v].valid := false;
      undefine tag[v].line;
    end;
    tag_clear := false;
  else
    found := false;
    for f: entry_t do
      if !found & entry_live(f) & entry_start[f].state != E_FREE
         & entry_start[f].has_slot & entry_start[f].invalidate then
        found := true; tag_op := T_WRITE; tag_entry := f;
      end;
    end;
    for f: entry_t do
      if !found & entry_start[f].state = E_TAG_WRITE & entry[f].state = E_TAG_WRITE then
        found := true; tag_op := T_WRITE; tag_entry := f;
      end;
    end;
    tag_port_busy := found;
  end;

  -- P2, P1 and the probe port
  if p2.valid then
    c := p2.context;
    found := false;
    for v: way_t do
      if !found & p2.tag[v].valid & p2.tag[v].line = leaf_of(ctx[c].key)
         & (FAULT = 12 | !(exists f: entry_t do
              entry_start[f].state != E_FREE & entry_start[f].state != E_KEPT
              & entry_start[f].has_slot & entry_start[f].way = v end)) then
        found := true; ctx[c].source := SRC_SLOT; ctx[c].way := v; ctx[c].line := p2.tag[v].line;
      end;
    end;
    for v: way_t do
      if !found & p2.tag[v].valid & p2.tag[v].line = ROOT
         & (FAULT = 12 | !(exists f: entry_t do
              entry_start[f].state != E_FREE & entry_start[f].state != E_KEPT
              & entry_start[f].has_slot & entry_start[f].way = v end)) then
        found := true; ctx[c].source := SRC_SLOT; ctx[c].way := v; ctx[c].line := ROOT;
      end;
    end;
    if !found then
      ctx[c].source := SRC_FETCH;
      ctx[c].line := ROOT;
    end;
    p3[p3_count] := c;
    p3_count := p3_count + 1;
    undefine p2;
    p2.valid := false;
  end;

  if p1_valid & !tag_port_busy & p3_count < P3_DEPTH
     & (exists d: context_t do ctx_start[d].state = C_FREE end) then
    found := false;
    for d: context_t do
      if !found & ctx_start[d].state = C_FREE then
        found := true;
        c := d;
      end;
    end;
    ctx[c].state := C_BUSY;
    ctx[c].key := p1_key;
    ctx[c].oldest_version := flushes;
    p2.valid := true;
    p2.context := c;
    p2.tag := tag;
    p1_valid := false;
    undefine p1_key;
  end;

  if probe_valid & !p1_valid & !tag_clear & !flush_start then
    p1_valid := true;
    p1_key := probe_key;
    probes := probes + 1;
  end;

  -- fill port
  if REVISION = 0 then
    fill_ready := (!fill_held_start | s2_reads_fill) & !now_fill.valid;
  else
    fill_ready := true;
  end;

  if now_fill.valid then
    e := now_fill.entry;
    assert entry_start[e].state = E_PENDING "fill for an entry that is not pending";
    assert REVISION = 1 | !fill_held_start | s2_reads_fill "fill while the fill register is held";
    fill := now_fill;
    fill.line := entry_start[e].line;
    fill.version := entry_start[e].version;
    entry[e].state := E_FILLED;
    if REVISION = 0 then
      fill_held := true;
      c := entry_start[e].first_waiter;
      assert ctx_start[c].state = C_WAIT & ctx_start[c].entry = e "first waiter is not waiting for the fill";
      ctx[c].source := SRC_FILL;
      make_ready(c);
    elsif now_fill.failed then
      -- Revision B picks no waiter for an error fill. The entry fails at once
      -- and every waiter answers the error, woken here a cycle before the RTL
      -- wakes it, because this model chooses a new miss's entry in S3.
      clear_fill(fill);
      entry[e].failed := true;
      entry[e].matchable := false;
      for d: context_t do
        if ctx[d].state = C_WAIT & !isundefined(ctx[d].entry) & ctx[d].entry = e then
          undefine ctx[d].entry;
          undefine ctx[d].line;
          ctx[d].source := SRC_ERROR;
          make_ready(d);
        end;
      end;
      if entry[e].has_slot then
        entry[e].state := E_TAG_WRITE;
      else
        free_entry(e);
        wake := true;
      end;
    elsif FAULT = 7 then
      c := entry_start[e].first_waiter;
      ctx[c].source := SRC_FILL;
      make_oldest(c);
    end;
  elsif s2_reads_fill then
    clear_fill(fill);
  end;
  clear_fill(fill_in);

  if launch then
    if stale_read[launch_entry] then
      stale_read[launch_entry] := false;
      if FAULT = 8 then
        fill_in.valid := true;
        fill_in.entry := launch_entry;
        fill_in.failed := launch_failed;
      end;
    elsif fill_ready then
      fill_in.valid := true;
      fill_in.entry := launch_entry;
      fill_in.failed := launch_failed;
      entry[launch_entry].launched := true;
    end;
  end;

  -- miss port: the read leaves in the cycle after the allocation
  for f: entry_t do
    if entry_start[f].state = E_ISSUE then
      entry[f].state := E_PENDING;
      entry[f].version := flushes;
    end;
  end;

  -- flush
  if flush_start then
    flushes := 1;
    tag_clear := true;
    if FAULT != 10 then
      for f: entry_t do
        if entry[f].state = E_KEPT then
          free_entry(f);
          wake := true;
        elsif entry_live(f) then
          entry[f].matchable := false;
          entry[f].insert := false;
        end;
      end;
    end;
  end;

  -- response port and wake-ups
  if response_taken & responses_start > 0 then
    responses := responses - 1;
    wake := true;
  end;

  -- a resource frees: wake the contexts that wait for one, and the one
  -- that S2 sends to wait in this cycle
  if wake then
    for d: context_t do
      if ctx[d].state = C_WAIT_RESOURCE
         & (ctx_start[d].state = C_WAIT_RESOURCE | FAULT != 11) then
        make_ready(d);
      end;
    end;
  end;

  s2 := s2_next;
  s3 := s3_next;
  forget_unused_slots();
end;

ruleset mask: 4-MASKS..3 do
startstate "power-up"
  insert_level[0] := mask % 2 = 1;
  insert_level[1] := mask / 2 = 1;
  for c: context_t do free_context(c); undefine ready_order[c]; end;
  ready_count := 0;
  p1_valid := false;
  undefine p1_key;
  undefine p2; p2.valid := false;
  for i: 0..P3_DEPTH-1 do undefine p3[i]; end;
  p3_count := 0;
  undefine s2; s2.valid := false;
  undefine s3; s3.valid := false;
  for e: entry_t do free_entry(e); stale_read[e] := false; end;
  for w: way_t do
    tag[w].valid := false;
    undefine tag[w].line;
    undefine slot[w];
  end;
  replace_way := 0;
  tag_op := T_IDLE;
  undefine tag_entry;
  tag_clear := false;
  responses := 0;
  clear_fill(fill_in);
  clear_fill(fill);
  fill_held := false;
  flushes := 0;
  resets := 0;
  probes := 0;
end;
end;

ruleset probe: 0..KEYS; launch: 0..ENTRIES; launch_failed: boolean;
        flush_start: 0..FLUSHES; core_reset: 0..RESETS; response_taken: boolean do
rule "clock"
  (probe = KEYS | probes < PROBES & !p1_valid & !tag_clear)
  & (!response_taken | responses > 0)
  & (launch = ENTRIES & !launch_failed
   | launch < ENTRIES
     & (entry[launch].state = E_PENDING & !entry[launch].launched | stale_read[launch]))
  & (flush_start = 0 | flushes = 0 & !tag_clear)
  & (core_reset = 0 | resets = 0)
==>
begin
  cycle(probe < KEYS, probe % KEYS, launch < ENTRIES, launch % ENTRIES, launch_failed,
        flush_start = 1, core_reset = 1, response_taken);
end;
end;

-- A reader may name a reserved way for one cycle, while the entry is in the
-- issue state, until S3 turns the walk into a fetch again.
invariant "reader names a way that another entry will write"
  forall c: context_t do forall e: entry_t do
    ((entry[e].state = E_PENDING | entry[e].state = E_FILLED)
     & entry[e].has_slot & names_way(c, entry[e].way)) -> false
  end end;

invariant "two matchable entries fetch one line"
  forall e: entry_t do forall f: entry_t do
    (e < f & entry_live(e) & entry_live(f) & entry[e].matchable & entry[f].matchable)
    -> entry[e].line != entry[f].line
  end end;

cover "two walks wait on one entry"
  exists c: context_t do exists d: context_t do
    c < d & ctx[c].state = C_WAIT & ctx[d].state = C_WAIT
    & !isundefined(ctx[c].entry) & !isundefined(ctx[d].entry)
    & ctx[c].entry = ctx[d].entry
  end end;

cover "a walk waits for a resource"
  exists c: context_t do ctx[c].state = C_WAIT_RESOURCE end;

cover "fills in consecutive cycles at inserted levels"
  REVISION = 0 | ENTRIES = 1
  | (fill.valid & fill_in.valid & entry[fill.entry].has_slot
     & entry[fill_in.entry].has_slot);

cover "a fill arrives while an older context is ready"
  REVISION = 0
  | (fill_in.valid & !fill_in.failed & ready_count > 0);

cover "an error fill arrives for an entry with two waiters"
  REVISION = 0
  | (fill_in.valid & fill_in.failed
     & exists c: context_t do exists d: context_t do
         c < d & ctx[c].state = C_WAIT & ctx[d].state = C_WAIT
         & !isundefined(ctx[c].entry) & !isundefined(ctx[d].entry)
         & ctx[c].entry = fill_in.entry & ctx[d].entry = fill_in.entry
       end end);

liveness "every walk ends"
  END_CHECK = 0
  | resets = RESETS & (forall c: context_t do ctx[c].state = C_FREE end) & !p1_valid;
