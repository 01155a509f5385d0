const
  R2_FIX: true;          -- the write order message updates the fields later writes read
  R3_FIX: true;          -- issue and completion also satisfy links still in flight
  ENTRY_COUNT: 2;
  ID_COUNT: 2;
  NONE: ENTRY_COUNT;

type
  entry_id: 0..ENTRY_COUNT-1;
  entry_ref: 0..ENTRY_COUNT;
  stream_id: 0..1;
  line_id: 0..1;
  byte_id: 0..1;
  lookup_id: 0..ID_COUNT-1;
  byte_set: array[byte_id] of boolean;
  entry_phase: enum { FREE, OPEN, FLUSHED, ISSUED };
  response: enum { RELEASED, HIT, BLOCKED };
  fabric_phase: enum { IDLE, SENT, WAITING };

  entry_state: record
    phase: entry_phase;
    line: line_id;
    stream: stream_id;
    tail: boolean;
    youngest: boolean;
    line_wait: boolean;
    line_pred: entry_id;
    stream_wait: boolean;
    stream_pred: entry_id;
    mask: byte_set;
    data: byte_set;
    guard: boolean;      -- ghost: must leave before the waiting lookup is released
  end;

  -- write between its order message (I1) and its record message (I2)
  write_message: record
    valid: boolean;
    entry: entry_id;
    allocate: boolean;
    line: line_id;
    stream: stream_id;
    mask: byte_set;
    data: byte_set;
    guard: boolean;
    old_tail: entry_ref;
    old_youngest: entry_ref;
    line_wait: boolean;
    stream_wait: boolean;
  end;

  -- lookup between its decision (L1) and taking the wait slot (L2)
  lookup_message: record
    valid: boolean;
    id: lookup_id;
    line: line_id;
    target: entry_id;
    done: boolean;
  end;

  slot_state: record
    valid: boolean;
    id: lookup_id;
    line: line_id;
    target: entry_id;
  end;

  response_queue: record
    count: 0..2;
    item: array[0..1] of response;
  end;

var
  entries: array[entry_id] of entry_state;
  write: write_message;
  lookup: lookup_message;
  slot: slot_state;
  egress: array[0..1] of entry_ref;            -- issued lines in port order
  responses: array[lookup_id] of response_queue;
  fabric: array[lookup_id] of fabric_phase;
  older: array[entry_id] of array[entry_id] of boolean;   -- ghost allocation order
  port: array[line_id] of byte_set;                       -- ghost: the ports hold the newest value

-- HELPERS

function strict(s: stream_id): boolean;
begin
  return s = 0;
end;

function live(e: entry_id): boolean;
begin
  return entries[e].phase != FREE;
end;

function tail_of(l: line_id): entry_ref;
begin
  for e: entry_id do
    if live(e) & entries[e].tail & entries[e].line = l then
      return e;
    end;
  end;
  return NONE;
end;

function youngest_of(s: stream_id): entry_ref;
begin
  for e: entry_id do
    if live(e) & entries[e].youngest & entries[e].stream = s then
      return e;
    end;
  end;
  return NONE;
end;

function free_entry(): entry_ref;
begin
  for e: entry_id do
    if !live(e) then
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
       & entries[tail].phase = OPEN
       & entries[tail].stream = s
       & (!strict(s) | entries[tail].youngest);
end;

function beat_mask(code: 1..3): byte_set;
var beat: byte_set;
begin
  beat[0] := (code = 1 | code = 3);
  beat[1] := (code = 2 | code = 3);
  return beat;
end;

procedure send(id: lookup_id; status: response);
begin
  assert responses[id].count < 2 "response queue overflow";
  responses[id].item[responses[id].count] := status;
  responses[id].count := responses[id].count + 1;
end;

procedure release_waiting(id: lookup_id);
begin
  for e: entry_id do
    assert !(live(e) & entries[e].guard) "order: lookup released before an earlier write left";
  end;
  assert !(write.valid & write.guard) "order: lookup released before an earlier write left";
  send(id, RELEASED);
end;

procedure flush(e: entry_id);
begin
  assert live(e) "unexpected flush of a free entry";
  if entries[e].phase = OPEN then
    entries[e].phase := FLUSHED;
  end;
end;

procedure allocate_entry(e: entry_id; l: line_id; s: stream_id;
                         line_wait: boolean; line_pred: entry_ref;
                         stream_wait: boolean; stream_pred: entry_ref);
begin
  assert !live(e) "unexpected allocation of a live entry";
  for f: entry_id do
    older[f][e] := live(f);
    older[e][f] := false;
  end;
  undefine entries[e];
  entries[e].phase := OPEN;
  entries[e].line := l;
  entries[e].stream := s;
  entries[e].tail := true;
  entries[e].youngest := strict(s);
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
    if live(old_tail) then
      entries[old_tail].tail := false;
      flush(old_tail);
    end;
  end;
  if old_youngest != NONE then
    if live(old_youngest) then
      entries[old_youngest].youngest := false;
    end;
  end;
end;

-- START

startstate "reset"
begin
  for e: entry_id do
    undefine entries[e];
    entries[e].phase := FREE;
    for f: entry_id do
      older[e][f] := false;
    end;
  end;
  undefine write;
  write.valid := false;
  undefine lookup;
  lookup.valid := false;
  undefine slot;
  slot.valid := false;
  for i: 0..1 do
    egress[i] := NONE;
  end;
  for id: lookup_id do
    undefine responses[id];
    responses[id].count := 0;
    fabric[id] := IDLE;
  end;
  for l: line_id do
    for b: byte_id do
      port[l][b] := true;
    end;
  end;
end;

-- WRITE ORDER (I1)

ruleset l: line_id; s: stream_id; code: 1..3 do
  rule "write order"
    !write.valid & (merges(l, s) | free_entry() != NONE)
  ==>
  var
    old_tail: entry_ref;
    old_youngest: entry_ref;
    beat: byte_set;
  begin
    old_tail := tail_of(l);
    old_youngest := NONE;
    beat := beat_mask(code);
    for b: byte_id do
      if beat[b] then
        port[l][b] := false;
        for f: entry_id do
          if live(f) & entries[f].line = l then
            if entries[f].mask[b] then
              entries[f].data[b] := false;
            end;
          end;
        end;
      end;
    end;

    undefine write;
    write.valid := true;
    write.line := l;
    write.stream := s;
    write.mask := beat;
    for b: byte_id do
      if beat[b] then
        write.data[b] := true;
      end;
    end;
    write.guard := false;
    write.allocate := !merges(l, s);
    if write.allocate then
      write.entry := free_entry();
      write.line_wait := old_tail != NONE;
      if write.line_wait then
        write.line_wait := entries[old_tail].phase != ISSUED;
      end;
      write.stream_wait := false;
      if strict(s) then
        old_youngest := youngest_of(s);
        write.stream_wait := old_youngest != NONE;
        if write.stream_wait then
          write.stream_wait := entries[old_youngest].phase != ISSUED;
        end;
      end;
      write.old_tail := old_tail;
      write.old_youngest := old_youngest;
      if R2_FIX then
        allocate_entry(write.entry, l, s, false, NONE, false, NONE);
        hand_over(old_tail, old_youngest);
      end;
    else
      write.entry := old_tail;
    end;
  end;
end;

-- WRITE RECORD (I2)

rule "write record"
  write.valid
==>
var
  e: entry_id;
begin
  e := write.entry;
  if write.allocate then
    if !R2_FIX then
      allocate_entry(e, write.line, write.stream, false, NONE, false, NONE);
      hand_over(write.old_tail, write.old_youngest);
    end;
    assert live(e) & !entries[e].line_wait & !entries[e].stream_wait "unexpected link record";
    entries[e].line_wait := write.line_wait;
    if write.line_wait then
      entries[e].line_pred := write.old_tail;
    end;
    entries[e].stream_wait := write.stream_wait;
    if write.stream_wait then
      entries[e].stream_pred := write.old_youngest;
    end;
  else
    assert live(e) & entries[e].line = write.line & entries[e].phase != ISSUED "unexpected merge";
  end;
  for b: byte_id do
    if write.mask[b] then
      entries[e].mask[b] := true;
      entries[e].data[b] := write.data[b];
    end;
  end;
  if forall b: byte_id do entries[e].mask[b] end then
    flush(e);
  end;
  entries[e].guard := entries[e].guard | write.guard;
  undefine write;
  write.valid := false;
end;

-- FLUSHES

ruleset e: entry_id do
  rule "timer flush"
    entries[e].phase = OPEN
  ==>
  begin
    flush(e);
  end;

  rule "stream flush"
    (entries[e].phase = FLUSHED) & entries[e].stream_wait
    & entries[entries[e].stream_pred].phase = OPEN
  ==>
  begin
    flush(entries[e].stream_pred);
  end;
end;

-- ISSUE (D0) AND COMPLETION

ruleset e: entry_id do
  rule "issue"
    entries[e].phase = FLUSHED & !entries[e].line_wait & !entries[e].stream_wait
    & !(write.valid & write.entry = e) & egress[1] = NONE
  ==>
  begin
    for f: entry_id do
      if f != e & live(f) & entries[f].phase != ISSUED & older[f][e] then
        assert !(entries[f].stream = entries[e].stream & strict(entries[f].stream)) "order: strict stream out of order";
        assert entries[f].line != entries[e].line "order: line chain out of order";
      end;
    end;
    entries[e].phase := ISSUED;
    if egress[0] = NONE then
      egress[0] := e;
    else
      egress[1] := e;
    end;

    for f: entry_id do
      if live(f) & entries[f].line_wait then
        if entries[f].line_pred = e then
          entries[f].line_wait := false;
          undefine entries[f].line_pred;
        end;
      end;
      if live(f) & entries[f].stream_wait then
        if entries[f].stream_pred = e then
          entries[f].stream_wait := false;
          undefine entries[f].stream_pred;
        end;
      end;
    end;
    if R3_FIX & write.valid & write.allocate then
      if write.line_wait & write.old_tail = e then
        write.line_wait := false;
      end;
      if write.stream_wait & write.old_youngest = e then
        write.stream_wait := false;
      end;
    end;
  end;
end;

rule "complete"
  egress[0] != NONE
==>
var
  e: entry_id;
begin
  e := egress[0];
  egress[0] := egress[1];
  egress[1] := NONE;
  assert entries[e].phase = ISSUED "unexpected completion";
  for b: byte_id do
    if entries[e].mask[b] then
      port[entries[e].line][b] := entries[e].data[b];
    end;
  end;
  undefine entries[e];
  entries[e].phase := FREE;
  for f: entry_id do
    older[e][f] := false;
    older[f][e] := false;
  end;

  if slot.valid then
    if slot.target = e then
      release_waiting(slot.id);
      undefine slot;
      slot.valid := false;
    end;
  end;
  if R3_FIX & lookup.valid then
    if lookup.target = e then
      lookup.done := true;
    end;
  end;
end;

-- LOOKUPS (L1, L2)

ruleset id: lookup_id; l: line_id do
  rule "lookup"
    fabric[id] = IDLE & !lookup.valid
  ==>
  var
    tail: entry_ref;
  begin
    fabric[id] := SENT;
    tail := tail_of(l);
    if tail = NONE then
      assert !(write.valid & write.line = l) "order: lookup released before an earlier write left";
      send(id, RELEASED);
    elsif slot.valid then
      flush(tail);
      send(id, BLOCKED);
    else
      flush(tail);
      send(id, HIT);
      for f: entry_id do
        if live(f) & entries[f].line = l then
          entries[f].guard := true;
        end;
      end;
      if write.valid & write.line = l then
        write.guard := true;
      end;
      lookup.valid := true;
      lookup.id := id;
      lookup.line := l;
      lookup.target := tail;
      lookup.done := false;
    end;
  end;
end;

rule "lookup wait"
  lookup.valid
==>
begin
  if lookup.done then
    release_waiting(lookup.id);
  else
    slot.valid := true;
    slot.id := lookup.id;
    slot.line := lookup.line;
    slot.target := lookup.target;
  end;
  undefine lookup;
  lookup.valid := false;
end;

-- FABRIC

ruleset id: lookup_id do
  rule "response"
    responses[id].count > 0
  ==>
  var
    status: response;
  begin
    status := responses[id].item[0];
    if responses[id].count = 2 then
      responses[id].item[0] := responses[id].item[1];
    else
      undefine responses[id].item[0];
    end;
    undefine responses[id].item[1];
    responses[id].count := responses[id].count - 1;

    if status = HIT then
      assert fabric[id] = SENT "unexpected hit";
      fabric[id] := WAITING;
    else
      assert fabric[id] = SENT | (fabric[id] = WAITING & status = RELEASED) "unexpected response";
      fabric[id] := IDLE;
    end;
  end;
end;

-- PROPERTIES

invariant "ownership: one chain tail per line"
  forall l: line_id do
    (exists e: entry_id do live(e) & entries[e].line = l end)
    -> (exists e: entry_id do
          live(e) & entries[e].line = l & entries[e].tail
          & forall f: entry_id do
              (f != e & live(f) & entries[f].line = l) -> !entries[f].tail & older[f][e]
            end
        end)
  end;

invariant "ownership: links name older live entries"
  forall e: entry_id do
    live(e) ->
      ((entries[e].line_wait ->
          (live(entries[e].line_pred)
           & entries[entries[e].line_pred].line = entries[e].line
           & older[entries[e].line_pred][e]))
       & (entries[e].stream_wait ->
          (live(entries[e].stream_pred)
           & entries[entries[e].stream_pred].stream = entries[e].stream
           & older[entries[e].stream_pred][e])))
  end;

invariant "ownership: wait slot names a live entry of its line"
  slot.valid -> (live(slot.target) & entries[slot.target].line = slot.line);

invariant "data: last written value of every byte at the ports"
  (!write.valid & forall e: entry_id do !live(e) end)
  -> forall l: line_id do forall b: byte_id do port[l][b] end end;

liveness "deadlock: every line drains and every lookup is answered"
  !write.valid & !lookup.valid & !slot.valid
  & (forall e: entry_id do !live(e) end)
  & (forall id: lookup_id do fabric[id] = IDLE end);
