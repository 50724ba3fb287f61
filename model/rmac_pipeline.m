-- Heaven-RMAC lookup pipeline, cycle by cycle

const
  LINE_COUNT: 2;
  SET_COUNT: 2;         -- line l sits in set l
  CTX_COUNT: 1;
  WAY_COUNT: 2;
  ENTRY_COUNT: 2;
  ID_COUNT: 2;
  EPOCH_COUNT: 2;       -- one epoch bit, so the second bump wraps
  HOST_QUEUE_DEPTH: 2;
  RESPONSE_QUEUE_DEPTH: 2;
  SWEEP_TURN: 3;        -- a pending sweep takes every fourth slot
  WRITE_LIMIT: 1;
  STORE_LIMIT: 1;
  FLUSH_LIMIT: 1;       -- the make target also runs two flushes without writes
  WATCHED_LINE: 0;      -- writes and stores go to this line only
  WATCHED_CTX: 0;

type
  line_t: 0..LINE_COUNT-1;
  set_t: 0..SET_COUNT-1;
  ctx_t: 0..CTX_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  id_t: 0..ID_COUNT-1;
  epoch_t: 0..EPOCH_COUNT-1;
  write_t: 0..WRITE_LIMIT;
  store_t: 0..STORE_LIMIT;

  data_t: record
    line: line_t;       -- line the bytes belong to
    write: write_t;     -- engine bytes
    store: store_t;     -- host bytes
  end;

  way_r: record
    valid: boolean;     -- flop
    line: line_t;       -- tag word in the tag macro
    ctx: ctx_t;
    epoch: epoch_t;
    data: data_t;       -- data macros
  end;

  entry_r: record
    busy: boolean;
    line: line_t;
    ctx: ctx_t;
    epoch: epoch_t;
    poison: boolean;
    waiter: array [id_t] of boolean;
  end;

  slot_kind_t: enum {EMPTY, LOOKUP, WRITE_READ, WRITE_GAP, MERGE, INSTALL, RESPONSE, FLUSH, SWEEP};

  slot_r: record
    kind: slot_kind_t;
    id: id_t;           -- lookup, response
    line: line_t;       -- lookup
    ctx: ctx_t;
    set: set_t;         -- install, sweep, hit
    way: way_t;         -- install victim, hit way
    hit: boolean;       -- lookup and write read, after compare
    last: boolean;      -- last set of a sweep job
  end;

  tag_t: record
    nonalloc: boolean;
    entry: entry_t;
    id: id_t;
  end;

  queue_kind_t: enum {FILL_REQUEST, HOST_WRITE};

  host_entry_r: record
    kind: queue_kind_t;
    tag: tag_t;
    line: line_t;
    ctx: ctx_t;
    write: write_t;     -- host write data, or the newest write before a fill request
  end;

  response_r: record
    id: id_t;
    err: boolean;
    data: data_t;
  end;

  write_phase_t: enum {WRITE_WAITING, READ_GRANTED, GAP_GRANTED, MERGE_GRANTED};
  fill_phase_t: enum {FILL_WAITING, INSTALL_GRANTED, ANSWERING};
  flush_kind_t: enum {CONTEXT_FLUSH, RANGE_FLUSH};
  sweep_mode_t: enum {SWEEP_IDLE, SWEEP_RANGE, SWEEP_PASS};

  -- one transfer into the block at an edge
  input_kind_t: enum {NO_INPUT, LOOKUP_INPUT, WRITE_INPUT, FLUSH_INPUT, FILL_INPUT};
  input_r: record
    kind: input_kind_t;
    id: id_t;
    line: line_t;
    ctx: ctx_t;
    flush: flush_kind_t;
    base: line_t;
    limit: line_t;
    tag: tag_t;
    err: boolean;
  end;

var
  -- TABLES
  way: array [set_t] of array [way_t] of way_r;
  entry: array [entry_t] of entry_r;
  request_busy: array [id_t] of boolean;
  request_nonalloc: array [id_t] of boolean;
  epoch: array [ctx_t] of epoch_t;
  bumps: 0..EPOCH_COUNT-1;          -- since the start of the last completed pass
  pass_bumps: 0..EPOCH_COUNT-1;     -- since the start of the running pass
  pass_needed: boolean;
  range: record active: boolean; ctx: ctx_t; base: line_t; limit: line_t; end;
  range_job: boolean;               -- range flush taken, its sweep not started
  sweep: record mode: sweep_mode_t; pointer: set_t; finish: set_t; granted_last: boolean; end;
  sweep_wait: 0..SWEEP_TURN;

  -- SLOTS
  grant: slot_r;                    -- slot entering the tag stage at the next edge
  tag_stage: slot_r;
  compare_stage: slot_r;
  data_stage: slot_r;

  -- INPUT REGISTERS
  write_reg: record full: boolean; line: line_t; ctx: ctx_t; write: write_t;
             phase: write_phase_t; hit: boolean; set: set_t; way: way_t; merged: data_t; end;
  flush_reg: record full: boolean; kind: flush_kind_t; ctx: ctx_t; base: line_t; limit: line_t;
             granted: boolean; end;
  fill_reg: record full: boolean; tag: tag_t; err: boolean; data: data_t;
            phase: fill_phase_t; answer: array [id_t] of boolean; end;
  host_write_busy: boolean;         -- host write data register

  -- OUTPUT QUEUES
  host_queue: array [0..HOST_QUEUE_DEPTH-1] of host_entry_r;
  host_count: 0..HOST_QUEUE_DEPTH;
  response_queue: array [0..RESPONSE_QUEUE_DEPTH-1] of response_r;
  response_count: 0..RESPONSE_QUEUE_DEPTH;

  -- HOST
  memory: array [line_t] of array [ctx_t] of data_t;
  entry_fill: array [entry_t] of record pending: boolean; data: data_t; end;
  read_fill: array [id_t] of record pending: boolean; data: data_t; end;
  stores: store_t;

  -- ENGINE AND ORDER BOOKKEEPING
  engine: array [id_t] of record busy: boolean; line: line_t; ctx: ctx_t; floor: data_t; end;
  writes: write_t;
  flushes: 0..FLUSH_LIMIT;
  floor: array [line_t] of array [ctx_t] of data_t;    -- oldest data a new lookup may see
  draining: boolean;

-- HELPERS

function set_of(l: line_t): set_t;
begin
  return l % SET_COUNT;
end;

function in_range(l: line_t; c: ctx_t): boolean;
begin
  return range.active & range.ctx = c & range.base <= l & l <= range.limit;
end;

function hits(s: set_t; w: way_t; l: line_t; c: ctx_t): boolean;
begin
  return way[s][w].valid & way[s][w].line = l & way[s][w].ctx = c
         & way[s][w].epoch = epoch[c] & !in_range(l, c);
end;

procedure clear_slot(var slot: slot_r);
begin
  slot.kind := EMPTY;
  undefine slot.id;
  undefine slot.line;
  undefine slot.ctx;
  undefine slot.set;
  undefine slot.way;
  undefine slot.hit;
  undefine slot.last;
end;

procedure clear_entry(e: entry_t);
begin
  entry[e].busy := false;
  undefine entry[e].line;
  undefine entry[e].ctx;
  undefine entry[e].epoch;
  undefine entry[e].poison;
  for i: id_t do
    entry[e].waiter[i] := false;
  end;
end;

procedure clear_write_reg();
begin
  write_reg.full := false;
  undefine write_reg.line;
  undefine write_reg.ctx;
  undefine write_reg.write;
  undefine write_reg.phase;
  undefine write_reg.hit;
  undefine write_reg.set;
  undefine write_reg.way;
  undefine write_reg.merged;
end;

procedure clear_flush_reg();
begin
  flush_reg.full := false;
  undefine flush_reg.kind;
  undefine flush_reg.ctx;
  undefine flush_reg.base;
  undefine flush_reg.limit;
  undefine flush_reg.granted;
end;

procedure clear_fill_reg();
begin
  fill_reg.full := false;
  undefine fill_reg.tag;
  undefine fill_reg.err;
  undefine fill_reg.data;
  undefine fill_reg.phase;
  for i: id_t do
    fill_reg.answer[i] := false;
  end;
end;

function base_data(l: line_t): data_t;
var
  d: data_t;
begin
  d.line := l;
  d.write := 0;
  d.store := 0;
  return d;
end;

-- A lookup grant counts only when a lookup is accepted with it.
function slots_of(kind_a: slot_kind_t; kind_b: slot_kind_t; lookup_taken: boolean): 0..4;
var
  n: 0..4;
begin
  n := 0;
  if (grant.kind = kind_a | grant.kind = kind_b) & (grant.kind != LOOKUP | lookup_taken) then
    n := n + 1;
  end;
  if tag_stage.kind = kind_a | tag_stage.kind = kind_b then n := n + 1; end;
  if compare_stage.kind = kind_a | compare_stage.kind = kind_b then n := n + 1; end;
  return n;
end;

-- Response slots granted and not yet in the queue, the one popped now counted free.
function response_room(popped: boolean; lookup_taken: boolean): boolean;
var
  n: 0..8;
begin
  n := response_count + slots_of(LOOKUP, RESPONSE, lookup_taken);
  if data_stage.kind = RESPONSE | (data_stage.kind = LOOKUP & data_stage.hit) then
    n := n + 1;
  end;
  if popped then
    n := n - 1;
  end;
  return n < RESPONSE_QUEUE_DEPTH;
end;

function host_room(popped: boolean; lookup_taken: boolean): boolean;
var
  n: 0..8;
begin
  n := host_count + slots_of(LOOKUP, WRITE_READ, lookup_taken);
  if popped then
    n := n - 1;
  end;
  return n < HOST_QUEUE_DEPTH;
end;

function sweep_pending(): boolean;
begin
  return (sweep.mode = SWEEP_IDLE & (range_job | pass_needed))
         | (sweep.mode != SWEEP_IDLE & !sweep.granted_last);
end;

function quiescent(): boolean;
begin
  return (forall i: id_t do !engine[i].busy & !read_fill[i].pending end)
         & (forall e: entry_t do !entry_fill[e].pending end)
         & !write_reg.full & !flush_reg.full & !fill_reg.full & host_count = 0;
end;

procedure push_host(kind: queue_kind_t; l: line_t; c: ctx_t; w: write_t);
begin
  assert host_count < HOST_QUEUE_DEPTH "host queue overflow";
  host_queue[host_count].kind := kind;
  host_queue[host_count].line := l;
  host_queue[host_count].ctx := c;
  host_queue[host_count].write := w;
  host_count := host_count + 1;
end;

procedure push_response(i: id_t; err: boolean; d: data_t);
begin
  assert response_count < RESPONSE_QUEUE_DEPTH "response queue overflow";
  if !request_busy[i] then
    error "response for an idle request";
  end;
  response_queue[response_count].id := i;
  response_queue[response_count].err := err;
  if !err then
    response_queue[response_count].data := d;
  end;
  response_count := response_count + 1;
  request_busy[i] := false;
  request_nonalloc[i] := false;
end;

procedure poison_matching(c: ctx_t; base: line_t; limit: line_t);
begin
  for e: entry_t do
    if entry[e].busy then
      if entry[e].ctx = c & base <= entry[e].line & entry[e].line <= limit then
        entry[e].poison := true;
      end;
    end;
  end;
end;

-- ENVIRONMENT AT THE EDGE

procedure host_takes_head();
begin
  alias head: host_queue[0]; l: host_queue[0].line; c: host_queue[0].ctx do
    if head.kind = HOST_WRITE then
      assert head.write > memory[l][c].write "host writes out of slot order";
      memory[l][c].write := head.write;
      host_write_busy := false;
    else
      assert memory[l][c].write >= head.write "fill request passed an older host write";
      if head.tag.nonalloc then
        if read_fill[head.tag.id].pending then
          error "fill request for a read already in flight";
        end;
        read_fill[head.tag.id].pending := true;
        read_fill[head.tag.id].data := memory[l][c];
      else
        if entry_fill[head.tag.entry].pending then
          error "fill request for an entry already in flight";
        end;
        entry_fill[head.tag.entry].pending := true;
        entry_fill[head.tag.entry].data := memory[l][c];
      end;
    end;
  end;
  for n: 0..HOST_QUEUE_DEPTH-1 do
    if n < HOST_QUEUE_DEPTH - 1 then
      host_queue[n] := host_queue[n + 1];
    end;
  end;
  undefine host_queue[HOST_QUEUE_DEPTH - 1];
  host_count := host_count - 1;
end;

procedure engine_takes_head();
begin
  alias r: response_queue[0]; i: response_queue[0].id do
    if !engine[i].busy then
      error "response for an ID not in flight";
    end;
    if !r.err then
      assert r.data.line = engine[i].line "data of another line";
      assert r.data.write >= engine[i].floor.write "stale write data";
      assert r.data.store >= engine[i].floor.store "stale host data";
      assert r.data.write <= writes & r.data.store <= stores "data never written";
    end;
    engine[i].busy := false;
    undefine engine[i].line;
    undefine engine[i].ctx;
    undefine engine[i].floor;
  end;
  for n: 0..RESPONSE_QUEUE_DEPTH-1 do
    if n < RESPONSE_QUEUE_DEPTH - 1 then
      response_queue[n] := response_queue[n + 1];
    end;
  end;
  undefine response_queue[RESPONSE_QUEUE_DEPTH - 1];
  response_count := response_count - 1;
end;

-- SLOT ARBITER

-- The grant for the next edge, from the state before this edge.
procedure arbitrate(var next: slot_r; host_popped: boolean; engine_popped: boolean; lookup_taken: boolean);
var
  chosen: boolean;
begin
  clear_slot(next);
  chosen := false;

  -- write-through sequence runs unbroken
  if write_reg.full then
    if write_reg.phase = READ_GRANTED then
      next.kind := WRITE_GAP;
      chosen := true;
    elsif write_reg.phase = GAP_GRANTED then
      next.kind := MERGE;
      chosen := true;
    end;
  end;

  -- fill install and fill responses
  if !chosen & fill_reg.full then
    if !fill_reg.tag.nonalloc & fill_reg.phase = FILL_WAITING then
      next.kind := INSTALL;
      chosen := true;
    elsif fill_reg.tag.nonalloc & fill_reg.phase = FILL_WAITING & response_room(engine_popped, lookup_taken) then
      next.kind := RESPONSE;
      next.id := fill_reg.tag.id;
      chosen := true;
    elsif fill_reg.phase = ANSWERING & response_room(engine_popped, lookup_taken) then
      for i: id_t do
        if !chosen & fill_reg.answer[i] then
          next.kind := RESPONSE;
          next.id := i;
          chosen := true;
        end;
      end;
    end;
  end;

  -- sweep turn
  if !chosen & sweep_pending() & sweep_wait = SWEEP_TURN then
    next.kind := SWEEP;
    chosen := true;
  end;

  -- flush
  if !chosen & flush_reg.full & !flush_reg.granted then
    if (flush_reg.kind = CONTEXT_FLUSH & bumps < EPOCH_COUNT - 1)
       | (flush_reg.kind = RANGE_FLUSH & !range.active & !range_job) then
      next.kind := FLUSH;
      chosen := true;
    end;
  end;

  -- write-through read
  if !chosen & write_reg.full & !host_write_busy & host_room(host_popped, lookup_taken) then
    if write_reg.phase = WRITE_WAITING then
      next.kind := WRITE_READ;
      chosen := true;
    end;
  end;

  -- lookups
  if !chosen & host_room(host_popped, lookup_taken) & response_room(engine_popped, lookup_taken) then
    next.kind := LOOKUP;
  end;
end;

-- Bookkeeping for a grant, done at the edge that loads it.
procedure take_grant(var next: slot_r);
begin
  switch next.kind
  case WRITE_READ:
    write_reg.phase := READ_GRANTED;
  case WRITE_GAP:
    write_reg.phase := GAP_GRANTED;
  case MERGE:
    write_reg.phase := MERGE_GRANTED;
  case INSTALL:
    fill_reg.phase := INSTALL_GRANTED;
  case RESPONSE:
    if fill_reg.tag.nonalloc then
      fill_reg.phase := ANSWERING;
    else
      fill_reg.answer[next.id] := false;
    end;
  case FLUSH:
    flush_reg.granted := true;
  case SWEEP:
    if sweep.mode = SWEEP_IDLE then
      if range_job then
        sweep.mode := SWEEP_RANGE;
        range_job := false;
        if range.limit - range.base >= SET_COUNT - 1 then
          sweep.pointer := 0;
          sweep.finish := SET_COUNT - 1;
        else
          sweep.pointer := set_of(range.base);
          sweep.finish := set_of(range.limit);
        end;
      else
        sweep.mode := SWEEP_PASS;
        pass_needed := false;
        pass_bumps := 0;
        sweep.pointer := 0;
        sweep.finish := SET_COUNT - 1;
      end;
    end;
    next.set := sweep.pointer;
    next.last := sweep.pointer = sweep.finish;
    if next.last then
      sweep.granted_last := true;
    else
      sweep.pointer := (sweep.pointer + 1) % SET_COUNT;
    end;
  else
  end;

  if next.kind = SWEEP then
    sweep_wait := 0;
  elsif sweep_pending() & sweep_wait < SWEEP_TURN then
    sweep_wait := sweep_wait + 1;
  end;
end;

-- CLOCK EDGE

procedure data_cycle();
var
  d: data_t;
  others: boolean;
begin
  alias slot: data_stage do
    switch slot.kind
    case LOOKUP:
      if slot.hit then
        push_response(slot.id, false, way[slot.set][slot.way].data);
      end;
    case WRITE_READ:
      if slot.hit then
        d := way[slot.set][slot.way].data;
        d.write := write_reg.write;
        write_reg.merged := d;
      end;
    case MERGE:
      if write_reg.hit then
        way[write_reg.set][write_reg.way].data := write_reg.merged;
      end;
      floor[write_reg.line][write_reg.ctx].write := write_reg.write;
      clear_write_reg();
    case INSTALL:
      if fill_reg.err then
        undefine way[slot.set][slot.way].data;
      else
        way[slot.set][slot.way].data := fill_reg.data;
      end;
    case RESPONSE:
      push_response(slot.id, fill_reg.err, fill_reg.data);
      others := compare_stage.kind = RESPONSE | tag_stage.kind = RESPONSE | grant.kind = RESPONSE
                | exists i: id_t do fill_reg.answer[i] end;
      if !others then
        clear_fill_reg();
      end;
    else
    end;
  end;
end;

procedure compare_cycle();
var
  joined: boolean;
begin
  alias slot: compare_stage do
    switch slot.kind
    case LOOKUP:
      if request_busy[slot.id] then
        error "lookup for an ID already in flight";
      end;
      request_busy[slot.id] := true;
      slot.hit := false;
      slot.set := set_of(slot.line);
      for w: way_t do
        if hits(slot.set, w, slot.line, slot.ctx) then
          if slot.hit then
            error "lookup hits two ways";
          end;
          slot.hit := true;
          slot.way := w;
        end;
      end;
      joined := slot.hit;
      for e: entry_t do
        if !joined & entry[e].busy then
          if !entry[e].poison & entry[e].line = slot.line & entry[e].ctx = slot.ctx then
            entry[e].waiter[slot.id] := true;
            joined := true;
          end;
        end;
      end;
      for e: entry_t do
        if !joined & !entry[e].busy then
          entry[e].busy := true;
          entry[e].line := slot.line;
          entry[e].ctx := slot.ctx;
          entry[e].epoch := epoch[slot.ctx];
          entry[e].poison := false;
          entry[e].waiter[slot.id] := true;
          push_host(FILL_REQUEST, slot.line, slot.ctx, floor[slot.line][slot.ctx].write);
          host_queue[host_count - 1].tag.nonalloc := false;
          host_queue[host_count - 1].tag.entry := e;
          joined := true;
        end;
      end;
      if !joined then
        request_nonalloc[slot.id] := true;
        push_host(FILL_REQUEST, slot.line, slot.ctx, floor[slot.line][slot.ctx].write);
        host_queue[host_count - 1].tag.nonalloc := true;
        host_queue[host_count - 1].tag.id := slot.id;
      end;

    case WRITE_READ:
      alias l: write_reg.line; c: write_reg.ctx do
        slot.hit := false;
        slot.set := set_of(l);
        for w: way_t do
          if hits(slot.set, w, l, c) then
            slot.hit := true;
            slot.way := w;
          end;
        end;
        write_reg.hit := slot.hit;
        if slot.hit then
          write_reg.set := slot.set;
          write_reg.way := slot.way;
        end;
        for e: entry_t do
          if entry[e].busy then
            if entry[e].line = l & entry[e].ctx = c then
              entry[e].poison := true;
            end;
          end;
        end;
        push_host(HOST_WRITE, l, c, write_reg.write);
        host_write_busy := true;
      end;

    case INSTALL:
      alias e: fill_reg.tag.entry do
        if !entry[e].busy then
          error "install for a free entry";
        end;
        way[slot.set][slot.way].valid :=
          !entry[e].poison & !in_range(entry[e].line, entry[e].ctx) & !fill_reg.err;
        assert exists i: id_t do entry[e].waiter[i] end "install with no waiter";
        for i: id_t do
          fill_reg.answer[i] := entry[e].waiter[i];
        end;
        fill_reg.phase := ANSWERING;
        clear_entry(e);
      end;

    case FLUSH:
      alias c: flush_reg.ctx do
        if flush_reg.kind = CONTEXT_FLUSH then
          epoch[c] := (epoch[c] + 1) % EPOCH_COUNT;
          bumps := bumps + 1;
          if sweep.mode = SWEEP_PASS then
            pass_bumps := pass_bumps + 1;
          end;
          pass_needed := true;
          poison_matching(c, 0, LINE_COUNT - 1);
          for l: line_t do
            floor[l][c].store := memory[l][c].store;
          end;
        else
          poison_matching(c, flush_reg.base, flush_reg.limit);
          range.active := true;
          range.ctx := c;
          range.base := flush_reg.base;
          range.limit := flush_reg.limit;
          range_job := true;
          for l: line_t do
            if flush_reg.base <= l & l <= flush_reg.limit then
              floor[l][c].store := memory[l][c].store;
            end;
          end;
        end;
      end;
      clear_flush_reg();

    case SWEEP:
      for w: way_t do
        alias x: way[slot.set][w] do
          if x.valid then
            if in_range(x.line, x.ctx) | x.epoch != epoch[x.ctx] then
              x.valid := false;
            end;
          end;
        end;
      end;
      if slot.last then
        if sweep.mode = SWEEP_RANGE then
          range.active := false;
          undefine range.ctx;
          undefine range.base;
          undefine range.limit;
        else
          bumps := pass_bumps;
        end;
        sweep.mode := SWEEP_IDLE;
        undefine sweep.pointer;
        undefine sweep.finish;
        sweep.granted_last := false;
        pass_bumps := 0;
      end;
    else
    end;
  end;
end;

-- An idle way keeps no tag word or data in the state, unless a slot in flight
-- still reads or writes it.
procedure normalize();
var
  keep: boolean;
begin
  for s: set_t do
    for w: way_t do
      keep := way[s][w].valid;
      if compare_stage.kind = INSTALL then
        keep := keep | (compare_stage.set = s & compare_stage.way = w);
      end;
      if data_stage.kind = INSTALL | ((data_stage.kind = LOOKUP | data_stage.kind = WRITE_READ) & data_stage.hit) then
        keep := keep | (data_stage.set = s & data_stage.way = w);
      end;
      if write_reg.full then
        if !isundefined(write_reg.hit) then
          if write_reg.hit then
            keep := keep | (write_reg.set = s & write_reg.way = w);
          end;
        end;
      end;
      if !keep then
        undefine way[s][w].line;
        undefine way[s][w].ctx;
        undefine way[s][w].epoch;
        undefine way[s][w].data;
      end;
    end;
  end;
end;

-- The engine holds rsp_ready high. The victim is free only when the install
-- finds every way valid.
function edge_allowed(host_take: boolean; engine_take: boolean; victim: way_t): boolean;
begin
  return (host_take -> host_count > 0) & (engine_take = (response_count > 0))
         & (victim != 0 -> (tag_stage.kind = INSTALL
                            & forall w: way_t do way[set_of(entry[fill_reg.tag.entry].line)][w].valid end));
end;

procedure edge(host_take: boolean; engine_take: boolean; victim: way_t; input: input_r);
var
  next: slot_r;
  victim_way: way_t;
  install_set: set_t;
  floor_before: array [line_t] of array [ctx_t] of data_t;
begin
  -- A lookup accepted at this edge is not yet ordered after a write-through
  -- or flush whose register frees at this edge.
  floor_before := floor;

  -- the grant, from the state before the edge
  arbitrate(next, host_take, engine_take, input.kind = LOOKUP_INPUT);

  -- victim choice in the tag cycle reads the valid bits before this edge
  if tag_stage.kind = INSTALL then
    install_set := set_of(entry[fill_reg.tag.entry].line);
    victim_way := victim;
    for w: way_t do
      if !way[install_set][WAY_COUNT - 1 - w].valid & victim = 0 then
        victim_way := WAY_COUNT - 1 - w;
      end;
    end;
  end;

  -- outputs taken
  if host_take then
    host_takes_head();
  end;
  if engine_take then
    engine_takes_head();
  end;

  data_cycle();
  compare_cycle();

  -- tag cycle: an install writes its tag word with the epoch saved at allocation
  if tag_stage.kind = INSTALL then
    alias e: fill_reg.tag.entry do
      tag_stage.set := install_set;
      tag_stage.way := victim_way;
      way[install_set][victim_way].line := entry[e].line;
      way[install_set][victim_way].ctx := entry[e].ctx;
      way[install_set][victim_way].epoch := entry[e].epoch;
    end;
  end;

  -- shift
  data_stage := compare_stage;
  compare_stage := tag_stage;
  if grant.kind = LOOKUP & input.kind = LOOKUP_INPUT then
    clear_slot(tag_stage);
    tag_stage.kind := LOOKUP;
    tag_stage.id := input.id;
    tag_stage.line := input.line;
    tag_stage.ctx := input.ctx;
    engine[input.id].busy := true;
    engine[input.id].line := input.line;
    engine[input.id].ctx := input.ctx;
    engine[input.id].floor := floor_before[input.line][input.ctx];
  elsif grant.kind = LOOKUP then
    clear_slot(tag_stage);
  else
    tag_stage := grant;
  end;
  if data_stage.kind != LOOKUP & data_stage.kind != WRITE_READ & data_stage.kind != INSTALL then
    undefine data_stage.hit;
  end;
  if compare_stage.kind = LOOKUP then
    undefine compare_stage.hit;
  end;

  -- ports, whose ready flops were set from the state before the edge
  switch input.kind
  case WRITE_INPUT:
    writes := writes + 1;
    write_reg.full := true;
    write_reg.line := input.line;
    write_reg.ctx := input.ctx;
    write_reg.write := writes;
    write_reg.phase := WRITE_WAITING;
  case FLUSH_INPUT:
    flushes := flushes + 1;
    flush_reg.full := true;
    flush_reg.kind := input.flush;
    flush_reg.ctx := input.ctx;
    if input.flush = RANGE_FLUSH then
      flush_reg.base := input.base;
      flush_reg.limit := input.limit;
    end;
    flush_reg.granted := false;
  case FILL_INPUT:
    fill_reg.full := true;
    fill_reg.tag := input.tag;
    fill_reg.err := input.err;
    if input.tag.nonalloc then
      if !request_nonalloc[input.tag.id] then
        error "fill data for an idle read";
      end;
      if !input.err then
        fill_reg.data := read_fill[input.tag.id].data;
      end;
      read_fill[input.tag.id].pending := false;
      undefine read_fill[input.tag.id].data;
    else
      if !entry[input.tag.entry].busy then
        error "fill data for a free entry";
      end;
      if !input.err then
        fill_reg.data := entry_fill[input.tag.entry].data;
      end;
      entry_fill[input.tag.entry].pending := false;
      undefine entry_fill[input.tag.entry].data;
    end;
    fill_reg.phase := FILL_WAITING;
  else
  end;

  -- grant for the next edge
  take_grant(next);
  grant := next;

  normalize();
end;

procedure clear_input(var input: input_r);
begin
  input.kind := NO_INPUT;
  undefine input.id;
  undefine input.line;
  undefine input.ctx;
  undefine input.flush;
  undefine input.base;
  undefine input.limit;
  undefine input.tag;
  undefine input.err;
end;

-- CLOCK EDGES, AT MOST ONE TRANSFER INTO THE BLOCK EACH

ruleset host_take: boolean; engine_take: boolean; victim: way_t do
  rule "edge"
    edge_allowed(host_take, engine_take, victim)
  ==>
  var
    input: input_r;
  begin
    clear_input(input);
    edge(host_take, engine_take, victim, input);
  end;

  ruleset i: id_t; l: line_t; c: ctx_t do
    rule "edge accepting lookup"
      edge_allowed(host_take, engine_take, victim) & !draining & grant.kind = LOOKUP & !engine[i].busy
    ==>
    var
      input: input_r;
    begin
      clear_input(input);
      input.kind := LOOKUP_INPUT;
      input.id := i;
      input.line := l;
      input.ctx := c;
      edge(host_take, engine_take, victim, input);
    end;
  end;

  rule "edge accepting write-through"
    edge_allowed(host_take, engine_take, victim) & !draining & !write_reg.full & writes < WRITE_LIMIT
  ==>
  var
    input: input_r;
  begin
    clear_input(input);
    input.kind := WRITE_INPUT;
    input.line := WATCHED_LINE;
    input.ctx := WATCHED_CTX;
    edge(host_take, engine_take, victim, input);
  end;

  ruleset c: ctx_t do
    rule "edge accepting context flush"
      edge_allowed(host_take, engine_take, victim) & !draining & !flush_reg.full
             & flushes < FLUSH_LIMIT
    ==>
    var
      input: input_r;
    begin
      clear_input(input);
      input.kind := FLUSH_INPUT;
      input.flush := CONTEXT_FLUSH;
      input.ctx := c;
      edge(host_take, engine_take, victim, input);
    end;
  end;

  ruleset c: ctx_t; b: line_t; m: line_t do
    rule "edge accepting range flush"
      edge_allowed(host_take, engine_take, victim) & !draining & !flush_reg.full
             & flushes < FLUSH_LIMIT & b <= m
    ==>
    var
      input: input_r;
    begin
      clear_input(input);
      input.kind := FLUSH_INPUT;
      input.flush := RANGE_FLUSH;
      input.ctx := c;
      input.base := b;
      input.limit := m;
      edge(host_take, engine_take, victim, input);
    end;
  end;

  ruleset e: entry_t do
    rule "edge accepting entry fill data"
      edge_allowed(host_take, engine_take, victim) & !fill_reg.full & entry_fill[e].pending
    ==>
    var
      input: input_r;
    begin
      clear_input(input);
      input.kind := FILL_INPUT;
      input.tag.nonalloc := false;
      input.tag.entry := e;
      input.err := false;
      edge(host_take, engine_take, victim, input);
    end;
  end;

  ruleset i: id_t do
    rule "edge accepting read fill data"
      edge_allowed(host_take, engine_take, victim) & !fill_reg.full & read_fill[i].pending
    ==>
    var
      input: input_r;
    begin
      clear_input(input);
      input.kind := FILL_INPUT;
      input.tag.nonalloc := true;
      input.tag.id := i;
      input.err := false;
      edge(host_take, engine_take, victim, input);
    end;
  end;
end;


-- HOST BETWEEN EDGES

rule "host stores"
  !draining & stores < STORE_LIMIT & !flush_reg.full
==>
begin
  stores := stores + 1;
  memory[WATCHED_LINE][WATCHED_CTX].store := stores;
end;

-- Once the engine and the host stop sending, the clock alone must bring the
-- block back to quiescence. A clock edge that changes nothing before that is
-- a deadlock.
rule "engine and host stop sending"
  !draining
==>
begin
  draining := true;
end;

rule "engine and host start again"
  draining & quiescent()
==>
begin
  draining := false;
end;

-- START

startstate "reset"
begin
  for s: set_t do
    for w: way_t do
      way[s][w].valid := false;
      undefine way[s][w].line;
      undefine way[s][w].ctx;
      undefine way[s][w].epoch;
      undefine way[s][w].data;
    end;
  end;
  for e: entry_t do
    clear_entry(e);
    entry_fill[e].pending := false;
    undefine entry_fill[e].data;
  end;
  for i: id_t do
    request_busy[i] := false;
    request_nonalloc[i] := false;
    read_fill[i].pending := false;
    undefine read_fill[i].data;
    engine[i].busy := false;
    undefine engine[i].line;
    undefine engine[i].ctx;
    undefine engine[i].floor;
  end;
  for c: ctx_t do
    epoch[c] := 0;
  end;
  bumps := 0;
  pass_bumps := 0;
  pass_needed := false;
  range.active := false;
  undefine range.ctx;
  undefine range.base;
  undefine range.limit;
  range_job := false;
  sweep.mode := SWEEP_IDLE;
  undefine sweep.pointer;
  undefine sweep.finish;
  sweep.granted_last := false;
  sweep_wait := 0;

  clear_slot(tag_stage);
  clear_slot(compare_stage);
  clear_slot(data_stage);
  clear_slot(grant);
  grant.kind := LOOKUP;

  clear_write_reg();
  clear_flush_reg();
  clear_fill_reg();
  host_write_busy := false;
  undefine host_queue;
  host_count := 0;
  undefine response_queue;
  response_count := 0;

  for l: line_t do
    for c: ctx_t do
      memory[l][c] := base_data(l);
      floor[l][c] := base_data(l);
    end;
  end;
  stores := 0;
  writes := 0;
  flushes := 0;
  draining := false;
end;

-- PROPERTIES

function settled(s: set_t; w: way_t): boolean;
begin
  return way[s][w].valid & !(compare_stage.kind = INSTALL & compare_stage.set = s & compare_stage.way = w);
end;

-- A victim keeps its old valid bit under the new tag word until the install's
-- compare cycle, and no slot reads the pair in that cycle.
invariant "no set holds two valid ways with equal tag, context and epoch"
  forall s: set_t do forall a: way_t do forall b: way_t do
    (a != b & settled(s, a) & settled(s, b))
    -> !(way[s][a].line = way[s][b].line & way[s][a].ctx = way[s][b].ctx
         & way[s][a].epoch = way[s][b].epoch)
  end end end;

invariant "a valid way holds its own line"
  forall s: set_t do forall w: way_t do
    (way[s][w].valid & !(data_stage.kind = INSTALL & data_stage.set = s & data_stage.way = w))
    -> (isundefined(way[s][w].data.line) | way[s][w].data.line = way[s][w].line)
  end end;

-- SLOT PAIRS THAT MUST BE REACHED

cover "flush in compare, install of a poisoned entry in tag"
  compare_stage.kind = FLUSH & tag_stage.kind = INSTALL & entry[fill_reg.tag.entry].poison;

cover "lookup joins the entry whose install is one slot behind"
  compare_stage.kind = LOOKUP & tag_stage.kind = INSTALL
  & compare_stage.line = entry[fill_reg.tag.entry].line & compare_stage.ctx = entry[fill_reg.tag.entry].ctx;

cover "merge write in compare, install of the entry the write poisoned in tag"
  compare_stage.kind = MERGE & tag_stage.kind = INSTALL & entry[fill_reg.tag.entry].poison;

cover "install inside the active range after its set was swept"
  compare_stage.kind = INSTALL & in_range(entry[fill_reg.tag.entry].line, entry[fill_reg.tag.entry].ctx)
  & sweep.mode = SWEEP_RANGE & set_of(entry[fill_reg.tag.entry].line) = 0 & sweep.pointer != 0
  & tag_stage.kind != SWEEP;

cover "lookup of a line accepted while its write-through waits"
  tag_stage.kind = LOOKUP & write_reg.full & write_reg.phase = WRITE_WAITING
  & tag_stage.line = write_reg.line & tag_stage.ctx = write_reg.ctx
  & exists w: way_t do hits(set_of(write_reg.line), w, write_reg.line, write_reg.ctx) end;
