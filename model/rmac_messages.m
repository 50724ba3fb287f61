-- Heaven-RMAC ordering rules, message level

const
  LINE_COUNT: 2;     -- both lines map to the one set
  CTX_COUNT: 1;      -- the make target also runs one line in two contexts
  WAY_COUNT: 2;
  ENTRY_COUNT: 2;
  ID_COUNT: 2;
  EPOCH_COUNT: 2;    -- one epoch bit, so the second bump wraps
  QUEUE_DEPTH: 2;
  WRITE_LIMIT: 2;
  STORE_LIMIT: 1;
  WATCHED_LINE: 0;   -- data is tracked for one address, the rest is background
  WATCHED_CTX: 0;

type
  line_t: 0..LINE_COUNT-1;
  ctx_t: 0..CTX_COUNT-1;
  way_t: scalarset(WAY_COUNT);
  entry_t: scalarset(ENTRY_COUNT);
  id_t: scalarset(ID_COUNT);
  epoch_t: 0..EPOCH_COUNT-1;
  slot_t: 0..QUEUE_DEPTH-1;
  count_t: 0..QUEUE_DEPTH;
  write_t: 0..WRITE_LIMIT;
  write_index_t: 1..WRITE_LIMIT;
  store_t: 0..STORE_LIMIT;
  store_index_t: 1..STORE_LIMIT;

  -- A line's bytes fall in two groups, those the engine writes and those the
  -- host stores, so a merge of a write into a stale line stays visible.
  data_t: record
    write: write_t;
    store: store_t;
  end;

  location_t: record
    line: line_t;
    ctx: ctx_t;
  end;

  way_r: record
    valid: boolean;
    line: line_t;
    ctx: ctx_t;
    epoch: epoch_t;
    data: data_t;
  end;

  entry_r: record
    busy: boolean;
    line: line_t;
    ctx: ctx_t;
    epoch: epoch_t;
    poison: boolean;
    waiter: array [id_t] of boolean;
  end;

  queue_kind_t: enum {FILL_REQUEST, HOST_WRITE};

  -- fill tag: a tracker entry, or a request ID for a non-allocating read
  tag_t: record
    nonalloc: boolean;
    entry: entry_t;
    id: id_t;
  end;

  queue_r: record
    kind: queue_kind_t;
    tag: tag_t;
    line: line_t;
    ctx: ctx_t;
    write: write_t;    -- host write data, or for a fill request the newest write before it
  end;

  flush_kind_t: enum {CONTEXT_FLUSH, RANGE_FLUSH};

  flush_r: record
    full: boolean;
    kind: flush_kind_t;
    ctx: ctx_t;
    base: line_t;
    limit: line_t;
  end;

  range_r: record
    active: boolean;
    ctx: ctx_t;
    base: line_t;
    limit: line_t;
  end;

var
  -- CACHE STATE
  way: array [way_t] of way_r;
  entry: array [entry_t] of entry_r;
  request_busy: array [id_t] of boolean;
  request_nonalloc: array [id_t] of boolean;
  epoch: array [ctx_t] of epoch_t;
  bumps: 0..EPOCH_COUNT-1;                   -- since the start of the last completed pass
  range: range_r;

  -- CHANNELS
  write_through: record full: boolean; line: line_t; ctx: ctx_t; write: write_t; end;
  flush: flush_r;
  fill_data: record full: boolean; tag: tag_t; err: boolean; data: data_t; end;
  queue: array [slot_t] of queue_r;
  queue_count: count_t;

  -- HOST
  memory: array [line_t] of array [ctx_t] of data_t;
  entry_fill: array [entry_t] of record pending: boolean; data: data_t; end;
  read_fill: array [id_t] of record pending: boolean; data: data_t; end;
  stores: store_t;
  store_location: array [store_index_t] of location_t;

  -- ENGINE AND ORDER BOOKKEEPING
  engine: array [id_t] of record busy: boolean; line: line_t; ctx: ctx_t; floor: data_t; end;
  writes: write_t;
  write_location: array [write_index_t] of location_t;
  floor: array [line_t] of array [ctx_t] of data_t;    -- oldest data a new lookup may see
  draining: boolean;                                    -- engine and host send nothing more

-- HELPERS

function in_range(line: line_t; ctx: ctx_t): boolean;
begin
  return range.active & range.ctx = ctx & range.base <= line & line <= range.limit;
end;

function hits(w: way_t; line: line_t; ctx: ctx_t): boolean;
begin
  return way[w].valid & way[w].line = line & way[w].ctx = ctx
         & way[w].epoch = epoch[ctx] & !in_range(line, ctx);
end;

function has_invalid_way(): boolean;
begin
  return exists w: way_t do !way[w].valid end;
end;

procedure clear_way(w: way_t);
begin
  way[w].valid := false;
  undefine way[w].line;
  undefine way[w].ctx;
  undefine way[w].epoch;
  undefine way[w].data;
end;

procedure free_entry(e: entry_t);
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

procedure push(kind: queue_kind_t; line: line_t; ctx: ctx_t; write: write_t);
begin
  assert queue_count < QUEUE_DEPTH "host queue overflow";
  queue[queue_count].kind := kind;
  queue[queue_count].line := line;
  queue[queue_count].ctx := ctx;
  queue[queue_count].write := write;
  queue_count := queue_count + 1;
end;

procedure pop();
begin
  for s: slot_t do
    if s < QUEUE_DEPTH - 1 then
      queue[s] := queue[s + 1];
    end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

-- The engine takes a response as it is sent.
procedure respond(i: id_t; err: boolean; data: data_t);
begin
  if !request_busy[i] | !engine[i].busy then
    error "response for an ID not in flight";
  end;
  if !err then
    alias l: engine[i].line; c: engine[i].ctx do
      assert data.write >= engine[i].floor.write "stale write data";
      assert data.store >= engine[i].floor.store "stale host data";
      assert data.write = 0 | (write_location[data.write].line = l & write_location[data.write].ctx = c)
        "write data of another line";
      assert data.store = 0 | (store_location[data.store].line = l & store_location[data.store].ctx = c)
        "host data of another line";
    end;
  end;
  request_busy[i] := false;
  request_nonalloc[i] := false;
  engine[i].busy := false;
  undefine engine[i].line;
  undefine engine[i].ctx;
  undefine engine[i].floor;
end;

procedure poison_matching(ctx: ctx_t; base: line_t; limit: line_t);
begin
  for e: entry_t do
    if entry[e].busy then
      if entry[e].ctx = ctx & base <= entry[e].line & entry[e].line <= limit then
        entry[e].poison := true;
      end;
    end;
  end;
end;

function owners(i: id_t): 0..ENTRY_COUNT+2;
var
  count: 0..ENTRY_COUNT+2;
begin
  count := 0;
  for e: entry_t do
    if entry[e].busy & entry[e].waiter[i] then
      count := count + 1;
    end;
  end;
  if request_nonalloc[i] then
    count := count + 1;
  end;
  return count;
end;

function quiescent(): boolean;
begin
  return (forall i: id_t do !engine[i].busy & !read_fill[i].pending end)
         & (forall e: entry_t do !entry_fill[e].pending end)
         & !write_through.full & !flush.full & !fill_data.full & queue_count = 0;
end;

-- START

startstate "reset"
begin
  for w: way_t do
    clear_way(w);
  end;
  for e: entry_t do
    free_entry(e);
  end;
  for i: id_t do
    request_busy[i] := false;
    request_nonalloc[i] := false;
    engine[i].busy := false;
    undefine engine[i].line;
    undefine engine[i].ctx;
    undefine engine[i].floor;
  end;
  for c: ctx_t do
    epoch[c] := 0;
  end;
  bumps := 0;
  range.active := false;
  undefine range.ctx;
  undefine range.base;
  undefine range.limit;

  write_through.full := false;
  undefine write_through.line;
  undefine write_through.ctx;
  undefine write_through.write;
  flush.full := false;
  undefine flush.kind;
  undefine flush.ctx;
  undefine flush.base;
  undefine flush.limit;
  fill_data.full := false;
  undefine fill_data.tag;
  undefine fill_data.err;
  undefine fill_data.data;
  undefine queue;
  queue_count := 0;

  for l: line_t do
    for c: ctx_t do
      memory[l][c].write := 0;
      memory[l][c].store := 0;
      floor[l][c].write := 0;
      floor[l][c].store := 0;
    end;
  end;
  for e: entry_t do
    entry_fill[e].pending := false;
    undefine entry_fill[e].data;
  end;
  for i: id_t do
    read_fill[i].pending := false;
    undefine read_fill[i].data;
  end;
  stores := 0;
  undefine store_location;
  writes := 0;
  undefine write_location;
  draining := false;
end;

-- ENGINE

ruleset l: line_t; c: ctx_t do
  rule "engine sends write-through"
    !draining & !write_through.full & writes < WRITE_LIMIT & l = WATCHED_LINE & c = WATCHED_CTX
  ==>
  begin
    writes := writes + 1;
    write_location[writes].line := l;
    write_location[writes].ctx := c;
    write_through.full := true;
    write_through.line := l;
    write_through.ctx := c;
    write_through.write := writes;
  end;
end;

-- HOST

ruleset l: line_t; c: ctx_t do
  rule "host stores"
    !draining & stores < STORE_LIMIT & !flush.full & l = WATCHED_LINE & c = WATCHED_CTX
  ==>
  begin
    stores := stores + 1;
    store_location[stores].line := l;
    store_location[stores].ctx := c;
    memory[l][c].store := stores;
  end;
end;

ruleset c: ctx_t do
  rule "host sends context flush"
    !draining & !flush.full
  ==>
  begin
    flush.full := true;
    flush.kind := CONTEXT_FLUSH;
    flush.ctx := c;
    undefine flush.base;
    undefine flush.limit;
  end;
end;

ruleset c: ctx_t; b: line_t; m: line_t do
  rule "host sends range flush"
    !draining & !flush.full & b <= m
  ==>
  begin
    flush.full := true;
    flush.kind := RANGE_FLUSH;
    flush.ctx := c;
    flush.base := b;
    flush.limit := m;
  end;
end;

rule "host takes queue head"
  queue_count > 0
==>
begin
  alias head: queue[0]; l: queue[0].line; c: queue[0].ctx do
    if head.kind = HOST_WRITE then
      assert head.write > memory[l][c].write "host writes out of slot order";
      memory[l][c].write := head.write;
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
  pop();
end;

ruleset e: entry_t; err: boolean do
  rule "host returns entry fill data"
    entry_fill[e].pending & !fill_data.full
  ==>
  begin
    fill_data.full := true;
    fill_data.tag.nonalloc := false;
    fill_data.tag.entry := e;
    fill_data.err := err;
    if !err then
      fill_data.data := entry_fill[e].data;
    end;
    entry_fill[e].pending := false;
    undefine entry_fill[e].data;
  end;
end;

ruleset i: id_t; err: boolean do
  rule "host returns read fill data"
    read_fill[i].pending & !fill_data.full
  ==>
  begin
    fill_data.full := true;
    fill_data.tag.nonalloc := true;
    fill_data.tag.id := i;
    fill_data.err := err;
    if !err then
      fill_data.data := read_fill[i].data;
    end;
    read_fill[i].pending := false;
    undefine read_fill[i].data;
  end;
end;

-- CACHE SLOTS

-- A lookup is taken in the slot that accepts it.
ruleset i: id_t; l: line_t; c: ctx_t do
  rule "lookup slot"
    !draining & !engine[i].busy & queue_count < QUEUE_DEPTH
  ==>
  var
    hit: boolean;
    joined: boolean;
  begin
    if request_busy[i] then
      error "lookup for an ID already in flight";
    end;
    engine[i].busy := true;
    engine[i].line := l;
    engine[i].ctx := c;
    engine[i].floor := floor[l][c];
    request_busy[i] := true;

    hit := false;
    for w: way_t do
      if hits(w, l, c) then
        if hit then
          error "lookup hits two ways";
        end;
        hit := true;
        respond(i, false, way[w].data);
      end;
    end;

    joined := hit;
    if !joined then
      for e: entry_t do
        if !joined & entry[e].busy then
          if !entry[e].poison & entry[e].line = l & entry[e].ctx = c then
            entry[e].waiter[i] := true;
            joined := true;
          end;
        end;
      end;
    end;

    if !joined then
      for e: entry_t do
        if !joined & !entry[e].busy then
          entry[e].busy := true;
          entry[e].line := l;
          entry[e].ctx := c;
          entry[e].epoch := epoch[c];
          entry[e].poison := false;
          entry[e].waiter[i] := true;
          push(FILL_REQUEST, l, c, floor[l][c].write);
          queue[queue_count - 1].tag.nonalloc := false;
          queue[queue_count - 1].tag.entry := e;
          joined := true;
        end;
      end;
    end;

    if !joined then
      request_nonalloc[i] := true;
      push(FILL_REQUEST, l, c, floor[l][c].write);
      queue[queue_count - 1].tag.nonalloc := true;
      queue[queue_count - 1].tag.id := i;
    end;
  end;
end;

rule "write-through slot"
  write_through.full & queue_count < QUEUE_DEPTH
==>
begin
  alias l: write_through.line; c: write_through.ctx; v: write_through.write do
    for w: way_t do
      if hits(w, l, c) then
        way[w].data.write := v;
      end;
    end;

    -- Poisoned entries are matched as well, so every fill of the line that
    -- predates this write is kept out of the cache.
    for e: entry_t do
      if entry[e].busy then
        if entry[e].line = l & entry[e].ctx = c then
          entry[e].poison := true;
        end;
      end;
    end;

    push(HOST_WRITE, l, c, v);
    floor[l][c].write := v;
  end;

  write_through.full := false;
  undefine write_through.line;
  undefine write_through.ctx;
  undefine write_through.write;
end;

rule "context flush slot"
  flush.full & flush.kind = CONTEXT_FLUSH & bumps < EPOCH_COUNT - 1
==>
begin
  alias c: flush.ctx do
    epoch[c] := (epoch[c] + 1) % EPOCH_COUNT;
    bumps := bumps + 1;
    poison_matching(c, 0, LINE_COUNT - 1);
    for l: line_t do
      floor[l][c].store := memory[l][c].store;
    end;
  end;

  flush.full := false;
  undefine flush.kind;
  undefine flush.ctx;
end;

rule "range flush slot"
  flush.full & flush.kind = RANGE_FLUSH & !range.active
==>
begin
  alias c: flush.ctx do
    poison_matching(c, flush.base, flush.limit);
    range.active := true;
    range.ctx := c;
    range.base := flush.base;
    range.limit := flush.limit;
    for l: line_t do
      if flush.base <= l & l <= flush.limit then
        floor[l][c].store := memory[l][c].store;
      end;
    end;
  end;

  flush.full := false;
  undefine flush.kind;
  undefine flush.ctx;
  undefine flush.base;
  undefine flush.limit;
end;

-- The one set is a whole pass, so a sweep slot ends the range and the pass.
rule "sweep slot"
  range.active | bumps > 0
==>
begin
  for w: way_t do
    if way[w].valid then
      if in_range(way[w].line, way[w].ctx) | way[w].epoch != epoch[way[w].ctx] then
        clear_way(w);
      end;
    end;
  end;
  range.active := false;
  undefine range.ctx;
  undefine range.base;
  undefine range.limit;
  bumps := 0;
end;

ruleset victim: way_t do
  rule "fill install slot"
    fill_data.full & !fill_data.tag.nonalloc
    & (has_invalid_way() -> !way[victim].valid)
  ==>
  begin
    alias e: fill_data.tag.entry do
      if !entry[e].busy then
        error "fill data for a free entry";
      end;

      -- The victim's tag word is overwritten even when the fill is not installed.
      clear_way(victim);
      if !entry[e].poison & !in_range(entry[e].line, entry[e].ctx) & !fill_data.err then
        way[victim].valid := true;
        way[victim].line := entry[e].line;
        way[victim].ctx := entry[e].ctx;
        way[victim].epoch := entry[e].epoch;
        way[victim].data := fill_data.data;
      end;

      for i: id_t do
        if entry[e].waiter[i] then
          respond(i, fill_data.err, fill_data.data);
        end;
      end;
      free_entry(e);
    end;

    fill_data.full := false;
    undefine fill_data.tag;
    undefine fill_data.err;
    undefine fill_data.data;
  end;
end;

rule "non-allocating fill slot"
  fill_data.full & fill_data.tag.nonalloc
==>
begin
  alias i: fill_data.tag.id do
    if !request_nonalloc[i] then
      error "fill data for an idle read";
    end;
    respond(i, fill_data.err, fill_data.data);
  end;

  fill_data.full := false;
  undefine fill_data.tag;
  undefine fill_data.err;
  undefine fill_data.data;
end;

-- PROPERTIES

invariant "no two valid copies of a line"
  forall a: way_t do forall b: way_t do
    (a != b & way[a].valid & way[b].valid)
    -> !(way[a].line = way[b].line & way[a].ctx = way[b].ctx & way[a].epoch = way[b].epoch)
  end end;

invariant "every waiting request has exactly one owner"
  forall i: id_t do
    owners(i) = (request_busy[i] ? 1 : 0)
  end;

-- Once the engine and the host stop sending, every request must be answered
-- and every channel must empty. A state left with no enabled rule is a deadlock.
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
