-- Kongur-IOCU slice and mesh messages, write-invalidate mode

const
  CLUSTERS: 2;
  LINES: 2;
  WAYS: 1;
  WRITES: 2;
  WRITE_ROWS: 2;
  EVICT_ROWS: 1;
  RESETS: 1;
  FILLS: 3;

type
  Cluster: 0..CLUSTERS-1;
  Line: 0..LINES-1;
  Way: 0..WAYS-1;
  Version: 0..WRITES;
  Row: 0..WRITE_ROWS+EVICT_ROWS-1;
  Mask: array[Cluster] of boolean;

  CacheState: enum { CACHE_INVALID, CACHE_WAIT_GRANT, CACHE_GRANTED, CACHE_VALID };
  CacheLine: record
    state: CacheState;
    version: Version;
    keep: boolean;
  end;

  Entry: record
    valid: boolean;
    line: Line;
    sharers: Mask;
  end;

  RowKind: enum { ROW_FREE, ROW_WRITE, ROW_EVICT };
  PendingRow: record
    kind: RowKind;
    line: Line;
    waiting: Mask;
    deferred: Mask;
    version: Version;
    sent: boolean;
  end;

  GrantKind: enum { GRANT_NONE, GRANT_CACHED, GRANT_UNCACHED };

var
  -- clusters and memory
  cache: array[Cluster] of array[Line] of CacheLine;
  memory: array[Line] of Version;

  -- slice
  directory: array[Way] of Entry;
  pending: array[Row] of PendingRow;
  regrant: array[Line] of Mask;
  issued: 0..WRITES;
  fills: 0..FILLS;
  resets: 0..RESETS;

  -- channels, one flag per message that can be in flight
  mesh_inv: array[Cluster] of array[Row] of boolean;
  mesh_grant: array[Cluster] of array[Line] of GrantKind;
  mesh_snp: array[Cluster] of array[Row] of boolean;
  mesh_fill: array[Cluster] of array[Line] of boolean;
  mesh_req: array[Row] of boolean;
  mesh_rsp: array[Row] of boolean;

function row_of_line(l: Line): 0..WRITE_ROWS+EVICT_ROWS;
begin
  for r: Row do
    if pending[r].kind != ROW_FREE & pending[r].line = l then
      return r;
    endif;
  endfor;
  return WRITE_ROWS+EVICT_ROWS;
end;

function way_of_line(l: Line): 0..WAYS;
begin
  for w: Way do
    if directory[w].valid & directory[w].line = l then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function busy(l: Line): boolean;
begin
  return row_of_line(l) != WRITE_ROWS+EVICT_ROWS;
end;

function no_one(m: Mask): boolean;
begin
  for c: Cluster do
    if m[c] then
      return false;
    endif;
  endfor;
  return true;
end;

procedure clear_row(r: Row);
begin
  pending[r].kind := ROW_FREE;
  undefine pending[r].line;
  undefine pending[r].version;
  for c: Cluster do
    pending[r].waiting[c] := false;
    pending[r].deferred[c] := false;
  endfor;
  pending[r].sent := false;
end;

procedure clear_way(w: Way);
begin
  directory[w].valid := false;
  undefine directory[w].line;
  for c: Cluster do
    directory[w].sharers[c] := false;
  endfor;
end;

procedure send_inv(r: Row; m: Mask);
begin
  for c: Cluster do
    if m[c] then
      if mesh_inv[c][r] then
        error "second invalidate for one row in flight";
      endif;
      mesh_inv[c][r] := true;
    endif;
  endfor;
end;

procedure send_grant(c: Cluster; l: Line; kind: GrantKind);
begin
  if mesh_grant[c][l] != GRANT_NONE then
    error "second grant in flight";
  endif;
  mesh_grant[c][l] := kind;
end;

-- Fill lookup, shared by fill requests and by deferred grants after a row frees
procedure fill_lookup(c: Cluster; l: Line);
var r: 0..WRITE_ROWS+EVICT_ROWS;
var w: 0..WAYS;
var victim: 0..WAYS;
var free_row: 0..WRITE_ROWS+EVICT_ROWS;
begin
  r := row_of_line(l);
  if r != WRITE_ROWS+EVICT_ROWS then
    pending[r].deferred[c] := true;
    return;
  endif;

  w := way_of_line(l);
  if w = WAYS then
    for v: Way do
      if w = WAYS & !directory[v].valid then
        w := v;
      endif;
    endfor;
  endif;

  -- evict a way that is not busy, if an eviction row is free
  if w = WAYS then
    victim := WAYS;
    for v: Way do
      if victim = WAYS & !busy(directory[v].line) then
        victim := v;
      endif;
    endfor;
    free_row := WRITE_ROWS+EVICT_ROWS;
    for e: Row do
      if e >= WRITE_ROWS & pending[e].kind = ROW_FREE then
        free_row := e;
      endif;
    endfor;
    if victim != WAYS & (free_row != WRITE_ROWS+EVICT_ROWS | no_one(directory[victim].sharers)) then
      if !no_one(directory[victim].sharers) then
        pending[free_row].kind := ROW_EVICT;
        pending[free_row].line := directory[victim].line;
        pending[free_row].waiting := directory[victim].sharers;
        pending[free_row].sent := false;
        send_inv(free_row, directory[victim].sharers);
      endif;
      clear_way(victim);
      w := victim;
    endif;
  endif;

  if w = WAYS then
    send_grant(c, l, GRANT_UNCACHED);
  else
    directory[w].valid := true;
    directory[w].line := l;
    directory[w].sharers[c] := true;
    send_grant(c, l, GRANT_CACHED);
  endif;
end;

-- Cluster side

ruleset c: Cluster; l: Line do
  rule "cluster sends fill request"
    cache[c][l].state = CACHE_INVALID & !mesh_fill[c][l] & fills < FILLS
  ==>
    fills := fills + 1;
    mesh_fill[c][l] := true;
    cache[c][l].state := CACHE_WAIT_GRANT;
    cache[c][l].keep := true;
  endrule;

  rule "cluster drops clean line"
    cache[c][l].state = CACHE_VALID
  ==>
    cache[c][l].state := CACHE_INVALID;
    undefine cache[c][l].version;
    undefine cache[c][l].keep;
  endrule;

  rule "cluster receives grant"
    mesh_grant[c][l] != GRANT_NONE
  ==>
    if cache[c][l].state != CACHE_WAIT_GRANT then
      error "grant without a fill request";
    endif;
    -- an invalidate that overtook the grant cancels the keep
    cache[c][l].keep := cache[c][l].keep & mesh_grant[c][l] = GRANT_CACHED;
    cache[c][l].state := CACHE_GRANTED;
    mesh_grant[c][l] := GRANT_NONE;
  endrule;

  rule "cluster reads memory"
    cache[c][l].state = CACHE_GRANTED
  ==>
    if cache[c][l].keep then
      cache[c][l].state := CACHE_VALID;
      cache[c][l].version := memory[l];
    else
      cache[c][l].state := CACHE_INVALID;
      undefine cache[c][l].version;
    endif;
    undefine cache[c][l].keep;
  endrule;
endruleset;

ruleset c: Cluster; r: Row do
  rule "cluster receives invalidate"
    mesh_inv[c][r]
  ==>
    if pending[r].kind = ROW_FREE then
      error "invalidate for a free row";
    endif;
    if mesh_snp[c][r] then
      error "second snoop response for one row";
    endif;
    switch cache[c][pending[r].line].state
    case CACHE_VALID:
      cache[c][pending[r].line].state := CACHE_INVALID;
      undefine cache[c][pending[r].line].version;
    case CACHE_GRANTED, CACHE_WAIT_GRANT:
      cache[c][pending[r].line].keep := false;
    endswitch;
    mesh_inv[c][r] := false;
    mesh_snp[c][r] := true;
  endrule;
endruleset;

-- Slice side

ruleset c: Cluster; l: Line do
  rule "slice takes fill request"
    mesh_fill[c][l]
  ==>
    mesh_fill[c][l] := false;
    fill_lookup(c, l);
  endrule;

  rule "slice sends deferred grant"
    regrant[l][c]
  ==>
    regrant[l][c] := false;
    fill_lookup(c, l);
  endrule;
endruleset;

-- A write whose line is busy stays parked, so its dispatch waits here
ruleset l: Line; r: Row do
  rule "slice looks up dispatched write"
    issued < WRITES & r < WRITE_ROWS & pending[r].kind = ROW_FREE & !busy(l)
  ==>
    issued := issued + 1;
    pending[r].kind := ROW_WRITE;
    pending[r].line := l;
    pending[r].version := issued;
    pending[r].sent := false;
    if way_of_line(l) != WAYS then
      pending[r].waiting := directory[way_of_line(l)].sharers;
    endif;
    if no_one(pending[r].waiting) then
      if way_of_line(l) != WAYS then
        clear_way(way_of_line(l));
      endif;
      pending[r].sent := true;
      mesh_req[r] := true;
    else
      send_inv(r, pending[r].waiting);
    endif;
  endrule;
endruleset;

ruleset c: Cluster; r: Row do
  rule "slice receives snoop response"
    mesh_snp[c][r]
  ==>
    mesh_snp[c][r] := false;
    if pending[r].kind = ROW_FREE | !pending[r].waiting[c] then
      error "snoop response that no row waits for";
    endif;
    pending[r].waiting[c] := false;

    if no_one(pending[r].waiting) then
      if pending[r].kind = ROW_WRITE then
        if way_of_line(pending[r].line) != WAYS then
          clear_way(way_of_line(pending[r].line));
        endif;
        pending[r].sent := true;
        mesh_req[r] := true;
      else
        for d: Cluster do
          regrant[pending[r].line][d] := regrant[pending[r].line][d] | pending[r].deferred[d];
        endfor;
        clear_row(r);
      endif;
    endif;
  endrule;
endruleset;

ruleset r: Row do
  rule "mesh accepts memory write"
    mesh_req[r]
  ==>
    mesh_req[r] := false;
    memory[pending[r].line] := pending[r].version;
    mesh_rsp[r] := true;
  endrule;

  -- the row frees here and the completion goes south
  rule "slice receives write acknowledgement"
    mesh_rsp[r]
  ==>
    mesh_rsp[r] := false;
    if pending[r].kind != ROW_WRITE | !pending[r].sent then
      error "acknowledgement that no row waits for";
    endif;
    if memory[pending[r].line] != pending[r].version then
      error "completion before the write is visible";
    endif;
    for d: Cluster do
      regrant[pending[r].line][d] := regrant[pending[r].line][d] | pending[r].deferred[d];
    endfor;
    clear_row(r);
  endrule;
endruleset;

-- Block reset with mesh_active low. The mesh stop drops every message to or
-- from the block and invalidates every copy that a grant of the block gave.
rule "block reset"
  resets < RESETS
==>
  resets := resets + 1;
  for w: Way do
    clear_way(w);
  endfor;
  for r: Row do
    clear_row(r);
    mesh_req[r] := false;
    mesh_rsp[r] := false;
  endfor;
  for c: Cluster do
    for r: Row do
      mesh_inv[c][r] := false;
      mesh_snp[c][r] := false;
    endfor;
    for l: Line do
      regrant[l][c] := false;
      mesh_fill[c][l] := false;
      mesh_grant[c][l] := GRANT_NONE;
      cache[c][l].state := CACHE_INVALID;
      undefine cache[c][l].version;
      undefine cache[c][l].keep;
    endfor;
  endfor;
endrule;

startstate
begin
  for c: Cluster do
    for l: Line do
      cache[c][l].state := CACHE_INVALID;
      undefine cache[c][l].version;
      undefine cache[c][l].keep;
      mesh_grant[c][l] := GRANT_NONE;
      mesh_fill[c][l] := false;
      regrant[l][c] := false;
    endfor;
    for r: Row do
      mesh_inv[c][r] := false;
      mesh_snp[c][r] := false;
    endfor;
  endfor;
  for l: Line do
    memory[l] := 0;
  endfor;
  for w: Way do
    clear_way(w);
  endfor;
  for r: Row do
    clear_row(r);
    mesh_req[r] := false;
    mesh_rsp[r] := false;
  endfor;
  issued := 0;
  fills := 0;
  resets := 0;
end;

-- Checks

invariant "data: a cached copy holds the memory value"
  forall c: Cluster do forall l: Line do
    cache[c][l].state = CACHE_VALID -> cache[c][l].version = memory[l]
  endforall endforall;

invariant "ownership: no copy once a write's invalidates are answered"
  forall r: Row do
    (pending[r].kind = ROW_WRITE & no_one(pending[r].waiting)) ->
      forall c: Cluster do
        cache[c][pending[r].line].state != CACHE_VALID &
        !(cache[c][pending[r].line].state = CACHE_GRANTED & cache[c][pending[r].line].keep)
      endforall
  endforall;

liveness "every row and message drains"
  forall r: Row do pending[r].kind = ROW_FREE & !mesh_req[r] & !mesh_rsp[r] endforall &
  forall c: Cluster do
    forall r: Row do !mesh_inv[c][r] & !mesh_snp[c][r] endforall &
    forall l: Line do
      !mesh_fill[c][l] & mesh_grant[c][l] = GRANT_NONE & !regrant[l][c] &
      cache[c][l].state != CACHE_WAIT_GRANT & cache[c][l].state != CACHE_GRANTED
    endforall
  endforall;
