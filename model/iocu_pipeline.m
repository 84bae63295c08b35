-- Kongur-IOCU ordering engine, release path and slice directory pipeline, cycle by cycle

const
  REQUESTS: 3;
  DEPTH: 2;
  SLICES: 2;
  LINES: 3;
  FILLS: 1;
  PARK: 3;
  -- false: strict writes only
  MIXED: true;
  NONE: REQUESTS;

type
  Id: 0..REQUESTS-1;
  IdOrNone: 0..REQUESTS;
  Slot: 0..DEPTH-1;
  SlotOrNone: 0..DEPTH;
  SliceId: 0..SLICES-1;
  Line: 0..LINES-1;

  RequestState: enum { REQ_IDLE, REQ_INPUT, REQ_QUEUED, REQ_LOOKUP, REQ_PARKED, REQ_SNOOP, REQ_READY, REQ_LOADED, REQ_ACCEPTED };
  Request: record
    state: RequestState;
    write: boolean;
    relaxed: boolean;
    line: Line;
  end;

  OrderEntry: record
    valid: boolean;
    id: IdOrNone;
    dependency: SlotOrNone;
    line_pointer: SlotOrNone;
    dispatched: boolean;
  end;

  BypassEntry: record
    valid: boolean;
    id: IdOrNone;
    dependency: SlotOrNone;
    line_pointer: SlotOrNone;
    dispatched: boolean;
    retired: boolean;
  end;

  Update: record
    valid: boolean;
    line: Line;
    sharers: boolean;
  end;

  RowState: enum { ROW_FREE, ROW_SNOOP, ROW_READY, ROW_ACK };
  LineState: record
    sharers: boolean;
    row: RowState;
    row_id: IdOrNone;
    deferred: boolean;
  end;

  Slice: record
    capture: IdOrNone;
    pipe: array[0..2] of Update;
    park: array[0..PARK-1] of IdOrNone;
    hold: boolean;
    ord_ready: array[0..1] of boolean;
    releases: 0..2;
    credits: 0..2;
    mreq: IdOrNone;
  end;

var
  request: array[Id] of Request;
  accepted: 0..REQUESTS;
  input: IdOrNone;
  phase: boolean;

  -- ordering engine
  order: array[Slot] of OrderEntry;
  bypass: array[Slot] of BypassEntry;
  last_alloc: IdOrNone;
  on_schedule: boolean;
  hold_seen: array[SliceId] of boolean;
  ret: IdOrNone;

  -- slices, line l in slice l % SLICES, with the directory and pending row of each line
  slice: array[SliceId] of Slice;
  dir: array[Line] of LineState;
  fills: 0..FILLS;
  granted: array[Line] of boolean;

  -- top: release FIFO, mreq_release, request buffers and their credits
  release_next: 0..REQUESTS;
  release_pin: array[SliceId] of boolean;
  buffer: array[SliceId] of array[0..1] of IdOrNone;
  credit_pulse: array[SliceId] of boolean;

function slice_of(l: Line): SliceId;
begin
  return l % SLICES;
end;

function order_slot(i: Id): SlotOrNone;
begin
  for s: Slot do
    if order[s].valid & order[s].id = i then return s; endif;
  endfor;
  return DEPTH;
end;

function bypass_slot(i: Id): SlotOrNone;
begin
  for s: Slot do
    if bypass[s].valid & bypass[s].id = i then return s; endif;
  endfor;
  return DEPTH;
end;

function ordered_head(k: SliceId): IdOrNone;
begin
  for i: Id do
    if i < accepted & !request[i].relaxed & slice_of(request[i].line) = k &
       request[i].state != REQ_LOADED & request[i].state != REQ_ACCEPTED then
      return i;
    endif;
  endfor;
  return NONE;
end;

-- the n-th strict request of slice k that has not loaded mreq yet
function ordered_nth(k: SliceId; n: 0..1): IdOrNone;
var seen: 0..REQUESTS;
begin
  seen := 0;
  for i: Id do
    if i < accepted & !request[i].relaxed & slice_of(request[i].line) = k &
       request[i].state != REQ_LOADED & request[i].state != REQ_ACCEPTED then
      if seen = n then return i; endif;
      seen := seen + 1;
    endif;
  endfor;
  return NONE;
end;

-- the oldest released strict request that the mesh has not taken
function released_oldest(): IdOrNone;
begin
  for i: Id do
    if i < release_next & !request[i].relaxed & request[i].state != REQ_ACCEPTED then
      return i;
    endif;
  endfor;
  return NONE;
end;

function parked_on(k: SliceId): boolean;
begin
  return slice[k].park[0] != NONE;
end;

function parked_line(l: Line): boolean;
begin
  for p: 0..PARK-1 do
    if slice[slice_of(l)].park[p] != NONE then
      if request[slice[slice_of(l)].park[p]].line = l then return true; endif;
    endif;
  endfor;
  return false;
end;

-- the oldest order-queue entry, which retires first
function order_oldest(): IdOrNone;
var oldest: IdOrNone;
begin
  oldest := NONE;
  for s: Slot do
    if order[s].valid & (oldest = NONE | order[s].id < oldest) then oldest := order[s].id; endif;
  endfor;
  return oldest;
end;

function forwarded_sharers(l: Line): boolean;
begin
  -- newest pending update of the line wins
  for p: 0..2 do
    if slice[slice_of(l)].pipe[p].valid & slice[slice_of(l)].pipe[p].line = l then
      return slice[slice_of(l)].pipe[p].sharers;
    endif;
  endfor;
  return dir[l].sharers;
end;

procedure memory_accept(i: Id);
begin
  for j: Id do
    if j < i & request[j].state != REQ_ACCEPTED then
      if !request[i].relaxed & !request[j].relaxed then
        error "strict requests out of acceptance order";
      endif;
      if !request[i].relaxed & request[j].write then
        error "strict request passed an older write";
      endif;
      if request[j].line = request[i].line & (request[i].write | request[j].write) then
        error "same-line requests out of acceptance order";
      endif;
    endif;
  endfor;
  request[i].state := REQ_ACCEPTED;
end;

procedure start_lookup(l: Line; i: Id);
var seen: boolean;
var k: SliceId;
begin
  k := slice_of(l);
  seen := forwarded_sharers(l);
  if seen != granted[l] then
    error "lookup missed a grant";
  endif;
  granted[l] := false;
  slice[k].pipe[0].valid := true;
  slice[k].pipe[0].line := l;
  slice[k].pipe[0].sharers := false;
  dir[l].row_id := i;
  if seen then
    dir[l].row := ROW_SNOOP;
    request[i].state := REQ_SNOOP;
  else
    dir[l].row := ROW_READY;
    request[i].state := REQ_READY;
  endif;
end;

procedure grant_lookup(l: Line);
var k: SliceId;
begin
  k := slice_of(l);
  if dir[l].row != ROW_FREE then
    dir[l].deferred := true;
  else
    granted[l] := true;
    slice[k].pipe[0].valid := true;
    slice[k].pipe[0].line := l;
    slice[k].pipe[0].sharers := true;
  endif;
end;

-- One clock edge. arrival: 0 none, else 1 + write*2*LINES + relaxed*LINES + line.
-- event: 0 none, then for each line a snoop response, a write acknowledgement and a fill request.
ruleset arrival: 0..4*LINES; credit: boolean; pick: SliceId; event: 0..3*LINES do
rule "clock"
  (arrival = 0 | accepted < REQUESTS) & (event <= 2*LINES | fills < FILLS) &
  (MIXED | arrival = 0 | (arrival - 1) / LINES = 2)
==>
var visible_order: SlotOrNone;
var visible_bypass: SlotOrNone;
var chosen: IdOrNone;
var chosen_on_schedule: boolean;
var used: 0..DEPTH;
var free: SlotOrNone;
var newest: IdOrNone;
var target: SlotOrNone;
var head: IdOrNone;
var oldest: IdOrNone;
var next_mreq: array[SliceId] of IdOrNone;
var taker: 0..SLICES;
var kk: SliceId;
var slot_used: boolean;
var nth: IdOrNone;
var replay: 0..PARK;
var order_head: IdOrNone;
var old_hold: array[SliceId] of boolean;
var old_ord_ready: array[SliceId] of array[0..1] of boolean;
var old_release_pin: array[SliceId] of boolean;
var old_credit_pulse: array[SliceId] of boolean;
var old_ready: array[Id] of boolean;
begin
  for k: SliceId do
    old_hold[k] := slice[k].hold;
    old_ord_ready[k] := slice[k].ord_ready;
    old_release_pin[k] := release_pin[k];
    old_credit_pulse[k] := credit_pulse[k];
  endfor;
  for i: Id do
    old_ready[i] := request[i].state = REQ_READY;
  endfor;

  -- retirement visibility
  visible_order := DEPTH;
  visible_bypass := DEPTH;
  if ret != NONE then
    if order_slot(ret) != DEPTH then
      visible_order := order_slot(ret);
    elsif bypass_slot(ret) != DEPTH then
      bypass[bypass_slot(ret)].retired := true;
    else
      error "retirement of a tag in neither queue";
    endif;
  endif;
  oldest := NONE;
  for s: Slot do
    if bypass[s].valid & (oldest = NONE | bypass[s].id < oldest) then
      oldest := bypass[s].id;
    endif;
  endfor;
  if oldest != NONE then
    if bypass[bypass_slot(oldest)].retired then
      visible_bypass := bypass_slot(oldest);
    endif;
  endif;

  -- dispatch select, from the flops before this edge. The hold stops writes other than the order head.
  chosen := NONE;
  chosen_on_schedule := false;
  order_head := order_oldest();
  for s: Slot do
    if order[s].valid & !order[s].dispatched & order[s].dependency = DEPTH & order[s].line_pointer = DEPTH &
       phase & (!hold_seen[slice_of(request[order[s].id].line)] | order[s].id = order_head |
                !request[order[s].id].write) then
      if on_schedule & order[s].id = last_alloc then
        chosen := order[s].id;
        chosen_on_schedule := true;
      elsif !chosen_on_schedule & (chosen = NONE | order[s].id < chosen) then
        chosen := order[s].id;
      endif;
    endif;
    if bypass[s].valid & !bypass[s].dispatched & bypass[s].dependency = DEPTH & bypass[s].line_pointer = DEPTH &
       phase & (!hold_seen[slice_of(request[bypass[s].id].line)] | !request[bypass[s].id].write) then
      if on_schedule & bypass[s].id = last_alloc then
        chosen := bypass[s].id;
        chosen_on_schedule := true;
      elsif !chosen_on_schedule & (chosen = NONE | bypass[s].id < chosen) then
        chosen := bypass[s].id;
      endif;
    endif;
  endfor;

  -- allocation of the request in the input register
  last_alloc := NONE;
  on_schedule := false;
  if input != NONE then
    newest := NONE;
    target := DEPTH;
    if !request[input].relaxed then
      for s: Slot do
        if bypass[s].valid & s != visible_bypass &
           (request[bypass[s].id].write | request[bypass[s].id].line = request[input].line) &
           (newest = NONE | bypass[s].id > newest) then
          newest := bypass[s].id;
          target := s;
        endif;
      endfor;
      free := DEPTH;
      for s: Slot do
        if !order[s].valid | s = visible_order then free := s; endif;
      endfor;
      if free = DEPTH then error "order queue overflow"; endif;
      order[free].dependency := target;

      newest := NONE;
      target := DEPTH;
      for s: Slot do
        if order[s].valid & s != visible_order & s != free & !order[s].dispatched & order[s].id != chosen &
           request[order[s].id].line = request[input].line & (newest = NONE | order[s].id > newest) then
          newest := order[s].id;
          target := s;
        endif;
      endfor;
      order[free].line_pointer := target;
      order[free].valid := true;
      order[free].id := input;
      order[free].dispatched := false;
      on_schedule := request[input].write & order[free].dependency = DEPTH & target = DEPTH;
      if visible_order = free then visible_order := DEPTH; endif;
    else
      for s: Slot do
        if order[s].valid & s != visible_order &
           request[order[s].id].line = request[input].line & (newest = NONE | order[s].id > newest) then
          newest := order[s].id;
          target := s;
        endif;
      endfor;
      free := DEPTH;
      for s: Slot do
        if !bypass[s].valid | s = visible_bypass then free := s; endif;
      endfor;
      if free = DEPTH then error "bypass queue overflow"; endif;
      bypass[free].valid := true;
      bypass[free].id := input;
      bypass[free].dependency := target;

      -- same-line bypass requests wait for the older one's visible retirement
      newest := NONE;
      target := DEPTH;
      for s: Slot do
        if bypass[s].valid & s != visible_bypass & s != free &
           request[bypass[s].id].line = request[input].line & (newest = NONE | bypass[s].id > newest) then
          newest := bypass[s].id;
          target := s;
        endif;
      endfor;
      bypass[free].line_pointer := target;
      bypass[free].dispatched := false;
      bypass[free].retired := false;
      on_schedule := request[input].write & bypass[free].dependency = DEPTH & target = DEPTH;
      if visible_bypass = free then visible_bypass := DEPTH; endif;
    endif;
    last_alloc := input;
    request[input].state := REQ_QUEUED;
  endif;

  -- free retired entries and clear pointers to them
  if visible_order != DEPTH then
    for s: Slot do
      if bypass[s].valid & bypass[s].dependency = visible_order then bypass[s].dependency := DEPTH; endif;
      if order[s].valid & order[s].line_pointer = visible_order then error "line pointer to a retired entry"; endif;
    endfor;
    order[visible_order].valid := false;
    undefine order[visible_order].id;
    order[visible_order].dependency := DEPTH;
    order[visible_order].line_pointer := DEPTH;
    order[visible_order].dispatched := false;
  endif;
  if visible_bypass != DEPTH then
    for s: Slot do
      if order[s].valid & order[s].dependency = visible_bypass then order[s].dependency := DEPTH; endif;
      if bypass[s].valid & bypass[s].line_pointer = visible_bypass then bypass[s].line_pointer := DEPTH; endif;
    endfor;
    bypass[visible_bypass].valid := false;
    undefine bypass[visible_bypass].id;
    bypass[visible_bypass].dependency := DEPTH;
    bypass[visible_bypass].line_pointer := DEPTH;
    bypass[visible_bypass].dispatched := false;
    bypass[visible_bypass].retired := false;
  endif;

  -- dispatch
  if chosen != NONE then
    if order_slot(chosen) != DEPTH then
      order[order_slot(chosen)].dispatched := true;
      for s: Slot do
        if order[s].valid & order[s].line_pointer = order_slot(chosen) then order[s].line_pointer := DEPTH; endif;
      endfor;
    else
      bypass[bypass_slot(chosen)].dispatched := true;
    endif;
  endif;

  -- snoop responses and acknowledgements
  for l: Line do
    if event = 1 + l & dir[l].row = ROW_SNOOP then
      dir[l].row := ROW_READY;
      request[dir[l].row_id].state := REQ_READY;
    endif;
    if event = 1 + LINES + l & dir[l].row = ROW_ACK then
      dir[l].row := ROW_FREE;
      undefine dir[l].row_id;
    endif;
  endfor;

  -- slices
  for k: SliceId do
    slot_used := false;

    -- directory update three cycles after its read
    if slice[k].pipe[2].valid then
      dir[slice[k].pipe[2].line].sharers := slice[k].pipe[2].sharers;
    endif;
    slice[k].pipe[2] := slice[k].pipe[1];
    slice[k].pipe[1] := slice[k].pipe[0];
    slice[k].pipe[0].valid := false;
    undefine slice[k].pipe[0].line;
    undefine slice[k].pipe[0].sharers;

    -- phase-0 directory slot: dispatch, replay, deferred grant, fill
    if slice[k].capture != NONE then
      if request[slice[k].capture].write then
        slot_used := true;
        if dir[request[slice[k].capture].line].row != ROW_FREE | parked_line(request[slice[k].capture].line) then
          if slice[k].park[PARK-1] != NONE then error "park overflow"; endif;
          for p: 0..PARK-1 do
            if slice[k].park[p] = NONE & slice[k].capture != NONE then
              slice[k].park[p] := slice[k].capture;
              request[slice[k].capture].state := REQ_PARKED;
              slice[k].capture := NONE;
            endif;
          endfor;
        else
          start_lookup(request[slice[k].capture].line, slice[k].capture);
        endif;
      else
        request[slice[k].capture].state := REQ_READY;
      endif;
      slice[k].capture := NONE;
    endif;

    -- replay of the oldest parked write whose line has no row and no older parked write
    replay := PARK;
    if !phase & !slot_used then
      for p: 0..PARK-1 do
        if replay = PARK & slice[k].park[p] != NONE then
          if dir[request[slice[k].park[p]].line].row = ROW_FREE then
            replay := p;
            for q: 0..PARK-1 do
              if q < p & slice[k].park[q] != NONE then
                if request[slice[k].park[q]].line = request[slice[k].park[p]].line then replay := PARK; endif;
              endif;
            endfor;
          endif;
        endif;
      endfor;
    endif;
    if replay != PARK then
      slot_used := true;
      start_lookup(request[slice[k].park[replay]].line, slice[k].park[replay]);
      for p: 0..PARK-2 do
        if p >= replay then slice[k].park[p] := slice[k].park[p+1]; endif;
      endfor;
      slice[k].park[PARK-1] := NONE;
    endif;

    for l: Line do
      if slice_of(l) = k & !phase & !slot_used & dir[l].deferred & dir[l].row = ROW_FREE then
        slot_used := true;
        dir[l].deferred := false;
        grant_lookup(l);
      endif;
    endfor;
    for l: Line do
      if slice_of(l) = k & event = 1 + 2*LINES + l then
        -- a fill without a free slot waits in its queue, which is not modelled
        if !phase & !slot_used then
          fills := fills + 1;
          grant_lookup(l);
        endif;
      endif;
    endfor;
  endfor;

  -- dispatched request reaches its slice in the next cycle, a phase-0 cycle
  if chosen != NONE then
    slice[slice_of(request[chosen].line)].capture := chosen;
    request[chosen].state := REQ_LOOKUP;
  endif;

  -- north arbiter, from the buffer heads before this edge
  ret := NONE;
  taker := SLICES;
  if credit then
    head := released_oldest();
    for n: SliceId do
      kk := (pick + n) % SLICES;
      if taker = SLICES & buffer[kk][0] != NONE then
        if request[buffer[kk][0]].relaxed | buffer[kk][0] = head then taker := kk; endif;
      endif;
    endfor;
  endif;
  if taker != SLICES then
    memory_accept(buffer[taker][0]);
    ret := buffer[taker][0];
    if request[buffer[taker][0]].write then dir[request[buffer[taker][0]].line].row := ROW_ACK; endif;
    buffer[taker][0] := buffer[taker][1];
    buffer[taker][1] := NONE;
  endif;

  -- each freed entry returns a credit one cycle later; every mreq beat is captured
  for k: SliceId do
    credit_pulse[k] := taker = k;
    if slice[k].mreq != NONE then
      if buffer[k][1] != NONE then error "request buffer overflow"; endif;
      if buffer[k][0] = NONE then
        buffer[k][0] := slice[k].mreq;
      else
        buffer[k][1] := slice[k].mreq;
      endif;
      slice[k].mreq := NONE;
    endif;
  endfor;

  -- mreq registers: a load needs a credit, held or on the pin, and an ordered
  -- head needs a release counted before this edge
  for k: SliceId do
    next_mreq[k] := NONE;
    if slice[k].credits != 0 | old_credit_pulse[k] then
      head := ordered_head(k);
      if slice[k].releases != 0 & head != NONE then
        if request[head].state = REQ_READY then next_mreq[k] := head; endif;
      endif;
      if next_mreq[k] = NONE then
        for i: Id do
          if next_mreq[k] = NONE & i < accepted & request[i].relaxed & slice_of(request[i].line) = k & request[i].state = REQ_READY then
            next_mreq[k] := i;
          endif;
        endfor;
      endif;
    endif;
    if old_credit_pulse[k] & slice[k].credits = 2 & next_mreq[k] = NONE then
      error "credit counter overflow";
    endif;
    if old_credit_pulse[k] then slice[k].credits := slice[k].credits + 1; endif;
    if next_mreq[k] != NONE then
      slice[k].credits := slice[k].credits - 1;
      if !request[next_mreq[k]].relaxed then slice[k].releases := slice[k].releases - 1; endif;
      slice[k].mreq := next_mreq[k];
      request[next_mreq[k]].state := REQ_LOADED;
    endif;
    if old_release_pin[k] then
      if slice[k].releases = 2 then error "slice holds more than two releases"; endif;
      slice[k].releases := slice[k].releases + 1;
    endif;
  endfor;

  -- release FIFO. The slice counts a release one cycle after it is on the
  -- pin, so while our own release is still there a further one needs both
  -- ready bits.
  for k: SliceId do release_pin[k] := false; endfor;
  while release_next < accepted & request[release_next].relaxed do release_next := release_next + 1; endwhile;
  if release_next < accepted then
    kk := slice_of(request[release_next].line);
    if (old_release_pin[kk] & old_ord_ready[kk][1]) | (!old_release_pin[kk] & old_ord_ready[kk][0]) then
      if !old_ready[release_next] then error "release of a request that is not ready"; endif;
      release_pin[kk] := true;
      release_next := release_next + 1;
    endif;
  endif;

  -- ready bits after this edge, from readiness before it: [0] one more
  -- release can be taken, [1] two more
  for k: SliceId do
    nth := NONE;
    if slice[k].releases < 2 then nth := ordered_nth(k, slice[k].releases); endif;
    slice[k].ord_ready[0] := nth != NONE;
    if nth != NONE then slice[k].ord_ready[0] := old_ready[nth]; endif;
    slice[k].ord_ready[1] := false;
    if slice[k].releases = 0 & ordered_nth(k, 0) != NONE & ordered_nth(k, 1) != NONE then
      slice[k].ord_ready[1] := old_ready[ordered_nth(k, 0)] & old_ready[ordered_nth(k, 1)];
    endif;
    slice[k].hold := parked_on(k);
    hold_seen[k] := old_hold[k];
  endfor;

  -- acceptance, with ready from the queue credit counters
  input := NONE;
  if arrival != 0 then
    request[accepted].write := (arrival - 1) >= 2*LINES;
    request[accepted].relaxed := ((arrival - 1) / LINES) % 2 = 1;
    request[accepted].line := (arrival - 1) % LINES;
    used := 0;
    for i: Id do
      if i < accepted & request[i].relaxed = request[accepted].relaxed & request[i].state != REQ_IDLE then
        if (request[i].relaxed & bypass_slot(i) != DEPTH) | (!request[i].relaxed & order_slot(i) != DEPTH) | request[i].state = REQ_INPUT | request[i].state = REQ_QUEUED then
          used := used + 1;
        endif;
      endif;
    endfor;
    if used < DEPTH then
      request[accepted].state := REQ_INPUT;
      input := accepted;
      accepted := accepted + 1;
    else
      undefine request[accepted].write;
      undefine request[accepted].relaxed;
      undefine request[accepted].line;
    endif;
  endif;

  phase := !phase;
end;
endruleset;

startstate
begin
  for i: Id do
    request[i].state := REQ_IDLE;
    undefine request[i].write;
    undefine request[i].relaxed;
    undefine request[i].line;
  endfor;
  accepted := 0;
  input := NONE;
  phase := false;
  for s: Slot do
    order[s].valid := false;
    undefine order[s].id;
    order[s].dependency := DEPTH;
    order[s].line_pointer := DEPTH;
    order[s].dispatched := false;
    bypass[s].valid := false;
    undefine bypass[s].id;
    bypass[s].dependency := DEPTH;
    bypass[s].line_pointer := DEPTH;
    bypass[s].dispatched := false;
    bypass[s].retired := false;
  endfor;
  last_alloc := NONE;
  on_schedule := false;
  ret := NONE;
  fills := 0;
  release_next := 0;
  for l: Line do
    granted[l] := false;
    dir[l].sharers := false;
    dir[l].row := ROW_FREE;
    undefine dir[l].row_id;
    dir[l].deferred := false;
  endfor;
  for k: SliceId do
    hold_seen[k] := false;
    release_pin[k] := false;
    credit_pulse[k] := false;
    buffer[k][0] := NONE;
    buffer[k][1] := NONE;
    slice[k].capture := NONE;
    for p: 0..2 do
      slice[k].pipe[p].valid := false;
      undefine slice[k].pipe[p].line;
      undefine slice[k].pipe[p].sharers;
    endfor;
    for p: 0..PARK-1 do slice[k].park[p] := NONE; endfor;
    slice[k].hold := false;
    slice[k].ord_ready[0] := false;
    slice[k].ord_ready[1] := false;
    slice[k].releases := 0;
    slice[k].credits := 2;
    slice[k].mreq := NONE;
  endfor;
end;

-- Every wait points at an older request, so no wait can close a cycle.
invariant "a parked write waits only for an older row"
  forall k: SliceId do forall p: 0..PARK-1 do
    slice[k].park[p] != NONE ->
      (dir[request[slice[k].park[p]].line].row = ROW_FREE | dir[request[slice[k].park[p]].line].row_id < slice[k].park[p])
  endforall endforall;

liveness "every accepted request reaches memory and every row frees"
  forall i: Id do request[i].state = REQ_IDLE | request[i].state = REQ_ACCEPTED endforall &
  forall l: Line do dir[l].row = ROW_FREE & !dir[l].deferred endforall;
