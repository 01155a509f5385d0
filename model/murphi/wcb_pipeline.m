const
  R2_FIX: true;          -- I1 updates the fields that the next I1 reads
  R3_FIX: true;          -- a link to an entry issued or completed in the same cycle is satisfied
  LATE_MERGE_CHECK: false; -- flag a later write merging into the entry a lookup waits on
  ENTRY_COUNT: 2;
  DRAIN_CYCLES: 3;       -- D0 to beats at the ports
  NONE: ENTRY_COUNT;

type
  entry_id: 0..ENTRY_COUNT-1;
  entry_ref: 0..ENTRY_COUNT;
  stream_id: 0..1;
  line_id: 0..1;
  byte_id: 0..1;
  byte_set: array[byte_id] of boolean;

  entry_state: record
    valid: boolean;
    line: line_id;
    stream: stream_id;
    tail: boolean;
    youngest: boolean;
    flush: boolean;
    issued: boolean;
    remaining: 1..DRAIN_CYCLES;
    line_wait: boolean;
    line_pred: entry_id;
    stream_wait: boolean;
    stream_pred: entry_id;
    mask: byte_set;
    data: byte_set;
    guard: boolean;      -- ghost: must leave before the lookup in flight is released
  end;

  write_stage: record
    valid: boolean;
    entry: entry_id;
    allocate: boolean;
    line: line_id;
    stream: stream_id;
    mask: byte_set;
    data: byte_set;
    guard: boolean;
    old_tail: entry_ref;     -- decision carried to I2 when I1 does not update
    old_youngest: entry_ref;
    line_wait: boolean;
    stream_wait: boolean;
  end;

  lookup_stage: record
    valid: boolean;
    line: line_id;
    found: entry_ref;
    found_done: boolean;
  end;

  slot_state: record
    valid: boolean;
    line: line_id;
    target: entry_id;
  end;

var
  entries: array[entry_id] of entry_state;
  i2: write_stage;
  l2: lookup_stage;
  slot: slot_state;
  older: array[entry_id] of array[entry_id] of boolean;   -- ghost allocation order
  port: array[line_id] of byte_set;                       -- ghost: the ports hold the newest value

-- Data are abstracted to one bit per byte copy: true while the copy holds
-- the newest value ordered for its byte.  Ordering a write clears every
-- other copy of its bytes, including the one last sent to the ports.

-- ENTRY HELPERS

function strict(s: stream_id): boolean;
begin
  return s = 0;
end;

procedure clear_entry(e: entry_id);
begin
  undefine entries[e];
  entries[e].valid := false;
  for f: entry_id do
    older[e][f] := false;
    older[f][e] := false;
  end;
end;

procedure clear_write_stage();
begin
  undefine i2;
  i2.valid := false;
end;

function tail_of(l: line_id): entry_ref;
begin
  for e: entry_id do
    if entries[e].valid & entries[e].tail & entries[e].line = l then
      return e;
    end;
  end;
  return NONE;
end;

function youngest_of(s: stream_id): entry_ref;
begin
  for e: entry_id do
    if entries[e].valid & entries[e].youngest & entries[e].stream = s then
      return e;
    end;
  end;
  return NONE;
end;

function free_entry(): entry_ref;
begin
  for e: entry_id do
    if !entries[e].valid then
      return e;
    end;
  end;
  return NONE;
end;

function merges(l: line_id; s: stream_id): boolean;
var tail: entry_ref;
begin
  tail := tail_of(l);
  return tail != NONE
       & !entries[tail].flush
       & entries[tail].stream = s
       & (!strict(s) | entries[tail].youngest);
end;

function write_target(has_write: boolean; l: line_id; s: stream_id): entry_ref;
begin
  if !has_write then
    return NONE;
  end;
  if merges(l, s) then
    return tail_of(l);
  end;
  return free_entry();
end;

function eligible(e: entry_id; i1_target: entry_ref): boolean;
begin
  return entries[e].valid
       & entries[e].flush
       & !entries[e].issued
       & !entries[e].line_wait
       & !entries[e].stream_wait
       & e != i1_target
       & !(i2.valid & i2.entry = e);
end;

function completing(): entry_ref;
begin
  for e: entry_id do
    if entries[e].valid & entries[e].issued & entries[e].remaining = 1 then
      return e;
    end;
  end;
  return NONE;
end;

function beat_mask(code: 1..3): byte_set;
var beat: byte_set;
begin
  beat[0] := (code = 1 | code = 3);
  beat[1] := (code = 2 | code = 3);
  return beat;
end;

procedure allocate_entry(e: entry_id; l: line_id; s: stream_id;
                         line_wait: boolean; line_pred: entry_ref;
                         stream_wait: boolean; stream_pred: entry_ref);
begin
  assert !entries[e].valid "ownership: allocation into a valid entry";
  for f: entry_id do
    older[f][e] := entries[f].valid;
    older[e][f] := false;
  end;
  undefine entries[e];
  entries[e].valid := true;
  entries[e].line := l;
  entries[e].stream := s;
  entries[e].tail := true;
  entries[e].youngest := strict(s);
  entries[e].flush := false;
  entries[e].issued := false;
  entries[e].line_wait := line_wait;
  if line_wait then
    entries[e].line_pred := line_pred;
  end;
  entries[e].stream_wait := stream_wait;
  if stream_wait then
    entries[e].stream_pred := stream_pred;
  end;
  for b: byte_id do
    entries[e].mask[b] := false;
  end;
  entries[e].guard := false;
end;

procedure hand_over(old_tail: entry_ref; old_youngest: entry_ref);
begin
  if old_tail != NONE then
    if entries[old_tail].valid then
      entries[old_tail].tail := false;
      entries[old_tail].flush := true;
    end;
  end;
  if old_youngest != NONE then
    if entries[old_youngest].valid then
      entries[old_youngest].youngest := false;
    end;
  end;
end;

procedure check_release();
begin
  for e: entry_id do
    assert !(entries[e].valid & entries[e].guard) "order: lookup released before an earlier write left";
  end;
  assert !(i2.valid & i2.guard) "order: lookup released before an earlier write left";
end;

-- ONE CYCLE

procedure cycle(has_write: boolean; wl: line_id; ws: stream_id; wm: 1..3;
                lookup: 0..2; issue: entry_ref; timeout: entry_ref);
var
  done: entry_ref;
  target: entry_ref;
  allocate: boolean;
  old_tail: entry_ref;
  old_youngest: entry_ref;
  line_wait: boolean;
  stream_wait: boolean;
  beat: byte_set;
  value: byte_set;
  write_guard: boolean;
  flush_request: array[entry_id] of boolean;
  found: entry_ref;
  found_done: boolean;
  lookup_target: entry_ref;
  lookup_done: boolean;
  released: boolean;
  slot_next: slot_state;
  i1_target: entry_ref;
  e: entry_id;
begin
  for f: entry_id do
    flush_request[f] := false;
  end;
  done := completing();
  i1_target := write_target(has_write, wl, ws);
  write_guard := false;
  released := false;
  slot_next := slot;

  -- I1 decision on start-of-cycle state
  if has_write then
    old_tail := tail_of(wl);
    target := i1_target;
    allocate := !merges(wl, ws);
    old_youngest := NONE;
    line_wait := false;
    stream_wait := false;
    if allocate then
      line_wait := old_tail != NONE;
      if line_wait then
        line_wait := !entries[old_tail].issued & !(R3_FIX & issue = old_tail);
      end;
      if strict(ws) then
        old_youngest := youngest_of(ws);
        stream_wait := old_youngest != NONE;
        if stream_wait then
          stream_wait := !entries[old_youngest].issued & !(R3_FIX & issue = old_youngest);
        end;
      end;
    end;
    beat := beat_mask(wm);
    undefine value;
    for b: byte_id do
      if beat[b] then
        value[b] := true;
        port[wl][b] := false;
        for f: entry_id do
          if entries[f].valid & entries[f].line = wl then
            if entries[f].mask[b] then
              entries[f].data[b] := false;
            end;
          end;
        end;
        if i2.valid & i2.line = wl then
          if i2.mask[b] then
            i2.data[b] := false;
          end;
        end;
      end;
    end;
  end;

  -- L1 compare against chain tails
  if lookup > 0 then
    found := tail_of(lookup - 1);
    found_done := R3_FIX & found != NONE & found = done;
    if found != NONE then
      flush_request[found] := true;
    end;
    for f: entry_id do
      if entries[f].valid & entries[f].line = lookup - 1 then
        entries[f].guard := true;
      end;
    end;
    if i2.valid & i2.line = lookup - 1 then
      i2.guard := true;
    end;
    write_guard := has_write & wl = lookup - 1;
  end;

  -- L2 resolve against the write that was in I1 during L1
  if l2.valid then
    if i2.valid & i2.line = l2.line then
      lookup_target := i2.entry;
      lookup_done := false;
    else
      lookup_target := l2.found;
      lookup_done := l2.found_done;
      if lookup_target != NONE & R3_FIX & lookup_target = done then
        lookup_done := true;
      end;
    end;
    if lookup_target = NONE | lookup_done then
      released := true;
    else
      flush_request[lookup_target] := true;
      slot_next.valid := true;
      slot_next.line := l2.line;
      slot_next.target := lookup_target;
      if LATE_MERGE_CHECK & has_write & !allocate then
        assert target != lookup_target "interface: a write after the lookup merged into the entry it waits on";
      end;
    end;
  end;

  -- wait slot released by completion
  if slot.valid & done != NONE then
    if slot.target = done then
      released := true;
      undefine slot_next;
      slot_next.valid := false;
    end;
  end;

  -- timer flush and strict-stream flush propagation
  if timeout != NONE then
    flush_request[timeout] := true;
  end;
  for f: entry_id do
    if entries[f].valid & entries[f].flush & entries[f].stream_wait then
      flush_request[entries[f].stream_pred] := true;
    end;
  end;

  -- END OF CYCLE

  -- drain countdown and completion
  for f: entry_id do
    if entries[f].valid & entries[f].issued & f != done then
      entries[f].remaining := entries[f].remaining - 1;
    end;
  end;
  if done != NONE then
    for b: byte_id do
      if entries[done].mask[b] then
        port[entries[done].line][b] := entries[done].data[b];
      end;
    end;
    clear_entry(done);
  end;

  -- D0 issue
  if issue != NONE then
    for f: entry_id do
      if f != issue & entries[f].valid & !entries[f].issued & older[f][issue] then
        assert !(entries[f].stream = entries[issue].stream & strict(entries[f].stream)) "order: strict stream out of order";
        assert entries[f].line != entries[issue].line "order: line chain out of order";
      end;
    end;
    entries[issue].issued := true;
    entries[issue].remaining := DRAIN_CYCLES;
    for f: entry_id do
      if entries[f].valid & entries[f].line_wait then
        if entries[f].line_pred = issue then
          entries[f].line_wait := false;
          undefine entries[f].line_pred;
        end;
      end;
      if entries[f].valid & entries[f].stream_wait then
        if entries[f].stream_pred = issue then
          entries[f].stream_wait := false;
          undefine entries[f].stream_pred;
        end;
      end;
    end;
  end;

  if released then
    check_release();
  end;

  -- I2 macro and byte-mask write
  if i2.valid then
    e := i2.entry;
    if !R2_FIX then
      if i2.allocate then
        line_wait := i2.line_wait & !(R3_FIX & issue = i2.old_tail);
        stream_wait := i2.stream_wait & !(R3_FIX & issue = i2.old_youngest);
        allocate_entry(e, i2.line, i2.stream, line_wait, i2.old_tail, stream_wait, i2.old_youngest);
        hand_over(i2.old_tail, i2.old_youngest);
      else
        assert entries[e].valid & entries[e].line = i2.line "ownership: merge into an entry of another line";
      end;
    end;
    assert entries[e].valid "ownership: write to a free entry";
    for b: byte_id do
      if i2.mask[b] then
        entries[e].mask[b] := true;
        entries[e].data[b] := i2.data[b];
      end;
    end;
    if forall b: byte_id do entries[e].mask[b] end then
      entries[e].flush := true;
    end;
    entries[e].guard := entries[e].guard | i2.guard;
  end;

  -- I1 update of the ordering fields
  clear_write_stage();
  if has_write then
    assert target != NONE "ownership: no entry for an accepted write";
    if R2_FIX & allocate then
      allocate_entry(target, wl, ws, line_wait, old_tail, stream_wait, old_youngest);
      hand_over(old_tail, old_youngest);
    end;
    i2.valid := true;
    i2.entry := target;
    i2.allocate := allocate;
    i2.line := wl;
    i2.stream := ws;
    i2.mask := beat;
    i2.data := value;
    i2.guard := write_guard;
    if !R2_FIX & allocate then
      i2.old_tail := old_tail;
      i2.old_youngest := old_youngest;
      i2.line_wait := line_wait;
      i2.stream_wait := stream_wait;
    end;
  end;

  -- flush requests land on live entries only
  for f: entry_id do
    if flush_request[f] & entries[f].valid then
      entries[f].flush := true;
    end;
  end;

  -- lookup stages
  slot := slot_next;
  undefine l2;
  l2.valid := false;
  if lookup > 0 then
    l2.valid := true;
    l2.line := lookup - 1;
    l2.found := found;
    l2.found_done := found_done;
  end;
end;

-- START

startstate "reset"
  begin
    for e: entry_id do
      undefine entries[e];
      entries[e].valid := false;
      for f: entry_id do
        older[e][f] := false;
      end;
    end;
    clear_write_stage();
    undefine l2;
    l2.valid := false;
    undefine slot;
    slot.valid := false;
    for l: line_id do
      for b: byte_id do
        port[l][b] := true;
      end;
    end;
  end;

-- CYCLES

ruleset has_write: boolean; wl: line_id; ws: stream_id; wm: 1..3;
        lookup: 0..2; issue: entry_ref; timeout: entry_ref do
  rule "cycle"
    (has_write | (wl = 0 & ws = 0 & wm = 1))
    & (!has_write | write_target(true, wl, ws) != NONE)
    & (lookup = 0 | (!l2.valid & !slot.valid))
    & (issue = NONE | eligible(issue, write_target(has_write, wl, ws)))
    & (timeout = NONE | (entries[timeout].valid & !entries[timeout].flush))
  ==>
  begin
    cycle(has_write, wl, ws, wm, lookup, issue, timeout);
  end;
end;

-- PROPERTIES

invariant "ownership: one chain tail per line"
  forall l: line_id do
    (exists e: entry_id do entries[e].valid & entries[e].line = l end)
    -> (exists e: entry_id do
          entries[e].valid & entries[e].line = l & entries[e].tail
          & forall f: entry_id do
              (f != e & entries[f].valid & entries[f].line = l) -> !entries[f].tail & older[f][e]
            end
        end)
  end;

invariant "ownership: links name older live entries"
  forall e: entry_id do
    entries[e].valid ->
      ((entries[e].line_wait ->
          (entries[entries[e].line_pred].valid
           & entries[entries[e].line_pred].line = entries[e].line
           & older[entries[e].line_pred][e]))
       & (entries[e].stream_wait ->
          (entries[entries[e].stream_pred].valid
           & entries[entries[e].stream_pred].stream = entries[e].stream
           & older[entries[e].stream_pred][e])))
  end;

invariant "ownership: wait slot names a live entry of its line"
  slot.valid -> (entries[slot.target].valid & entries[slot.target].line = slot.line);

invariant "data: last written value of every byte at the ports"
  (!i2.valid & forall e: entry_id do !entries[e].valid end)
  -> forall l: line_id do forall b: byte_id do port[l][b] end end;

liveness "deadlock: every line can drain"
  !i2.valid & !l2.valid & !slot.valid & forall e: entry_id do !entries[e].valid end;
