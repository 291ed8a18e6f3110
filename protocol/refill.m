-- Refill pipeline of one donghae-seq site, one rule per clk_vec edge

const
  SETS: 2;
  WAYS: 2;
  LINES: 4;
  VECTORS: 2;
  BUFFERS: 2;
  PIN_LIMIT: WAYS - 1;

  -- The victim of a fill also skips the way that port B reads in the same
  -- cycle. Without it the first write of a fill can meet port B.
  VICTIM_SKIPS_READ: true;

  -- Planted faults, 0 for the design as specified:
  -- 1 no filling mark (the tag is set at the last write),
  -- 2 port B may read the vector that port A writes in the same cycle,
  -- 3 a fill starts from a buffer that an invalidate frees in the same cycle,
  -- 4 a demand miss requests a line that is filling or in a buffer,
  -- 5 a cancelled fill keeps port A busy
  BUG: 0;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  vector_t: 0..VECTORS-1;
  count_t: 0..VECTORS;
  buffer_index_t: 0..BUFFERS-1;

  buffer_state_t: enum { FREE, WAITING, FULL };
  bus_action_t: enum { QUIET, READ_0, READ_1, INVALIDATE };
  loop_action_t: enum { KEEP, ENTER, LEAVE };

  -- Next address: NEXT goes on in the line or stalls, JUMP starts another line
  address_action_t: enum { NEXT, JUMP };

  tag_t: record
    line: line_t;
    valid: boolean;
    filling: boolean;
    written: count_t;
    pinned: boolean;
  end;

  -- Data is tracked as the line it came from and whether it is still current
  entry_t: record
    line: line_t;
    current: boolean;
  end;

  buffer_t: record
    state: buffer_state_t;
    line: line_t;
    current: boolean;
  end;

  fill_t: record
    active: boolean;
    buffer: buffer_index_t;
    line: line_t;
    current: boolean;
    way: way_t;
    vector: vector_t;
  end;

var
  tag: array [set_t] of array [way_t] of tag_t;
  data: array [set_t] of array [way_t] of array [vector_t] of entry_t;
  pointer: array [set_t] of way_t;
  buffer: array [buffer_index_t] of buffer_t;
  fill: fill_t;
  issue_line: line_t;
  issue_vector: vector_t;
  loop_running: boolean;

-- Helpers

-- Lines 0 to 2 share set 0, so a third line must evict, and line 3 has set 1
function set_of(x: line_t): set_t;
begin
  return (x = LINES-1) ? 1 : 0;
end;

procedure clear_tag(var t: tag_t);
begin
  undefine t.line;
  t.valid := false;
  t.filling := false;
  undefine t.written;
  t.pinned := false;
end;

procedure clear_buffer(var b: buffer_t);
begin
  b.state := FREE;
  undefine b.line;
  undefine b.current;
end;

procedure clear_fill();
begin
  fill.active := false;
  undefine fill.buffer;
  undefine fill.line;
  undefine fill.current;
  undefine fill.way;
  undefine fill.vector;
end;

function holds(t: tag_t; x: line_t): boolean;
begin
  return (t.valid | t.filling) & t.line = x;
end;

function in_cache(x: line_t): boolean;
begin
  for w: way_t do
    if holds(tag[set_of(x)][w], x) then
      return true;
    end;
  end;
  return false;
end;

function in_buffer(x: line_t): boolean;
begin
  for b: buffer_index_t do
    if buffer[b].state != FREE & buffer[b].line = x then
      return true;
    end;
  end;
  return false;
end;

function free_buffer_exists(): boolean;
begin
  for b: buffer_index_t do
    if buffer[b].state = FREE then
      return true;
    end;
  end;
  return false;
end;

function pinned_count(s: set_t): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if tag[s][w].pinned then
      n := n + 1;
    end;
  end;
  return n;
end;

-- One clk_vec edge
-- Every decision below is taken on the state before the edge, as the
-- registers would see it, and the updates follow in edge order.

procedure clock(address_action: address_action_t; jump_line: line_t; walk: boolean; walk_line: line_t;
                bus_action: bus_action_t; bus_line: line_t; loop_action: loop_action_t);
var
  hit: boolean;
  hit_way: way_t;
  hit_set: set_t;
  request: boolean;
  request_line: line_t;
  start: boolean;
  start_buffer: buffer_index_t;
  start_way: way_t;
  start_set: set_t;
  start_line: line_t;
  start_current: boolean;
  write: boolean;
  write_set: set_t;
  write_way: way_t;
  write_vector: vector_t;
  invalidate: boolean;
  cancel: boolean;
  found: boolean;
  w: way_t;
  x: line_t;
begin
  invalidate := bus_action = INVALIDATE;

  -- Lookup of the issue address
  hit := false;
  undefine hit_way;
  hit_set := set_of(issue_line);
  for k: way_t do
    if holds(tag[hit_set][k], issue_line) then
      if tag[hit_set][k].valid then
        hit := true;
        hit_way := k;
      elsif tag[hit_set][k].written > issue_vector | (BUG = 2 & tag[hit_set][k].written = issue_vector) then
        hit := true;
        hit_way := k;
      end;
    end;
  end;

  -- Demand miss first, then the walk
  -- A miss on a line that is filling or in a buffer waits without a request.
  request := false;
  undefine request_line;
  if !hit & ((!in_cache(issue_line) & !in_buffer(issue_line)) | BUG = 4) & free_buffer_exists() then
    request := true;
    request_line := issue_line;
  elsif walk & !in_cache(walk_line) & !in_buffer(walk_line) & free_buffer_exists() then
    request := true;
    request_line := walk_line;
  end;

  -- Port A: the next write of a fill, or the first write of a new one
  write := false;
  undefine write_set;
  undefine write_way;
  undefine write_vector;
  start := false;
  undefine start_buffer;
  undefine start_way;
  undefine start_set;
  undefine start_line;
  undefine start_current;
  if fill.active then
    if BUG != 5 | tag[set_of(fill.line)][fill.way].filling then
      write := true;
      write_set := set_of(fill.line);
      write_way := fill.way;
      write_vector := fill.vector;
    end;
  else
    for b: buffer_index_t do
      if !start & buffer[b].state = FULL then
        start_set := set_of(buffer[b].line);
        found := false;
        for k: way_t do
          if !found & !tag[start_set][k].valid & !tag[start_set][k].filling then
            found := true;
            start_way := k;
          end;
        end;
        for offset: way_t do
          if !found then
            w := (pointer[start_set] + offset) % WAYS;
            if !tag[start_set][w].pinned & !tag[start_set][w].filling &
               !(VICTIM_SKIPS_READ & hit & hit_set = start_set & hit_way = w) then
              found := true;
              start_way := w;
            end;
            cover "the victim skips the way that port B reads" hit & hit_set = start_set & hit_way = w & !tag[start_set][w].pinned;
          end;
        end;
        cover "a full buffer waits for a victim" !found;
        if found then
          start := true;
          start_buffer := b;
          start_line := buffer[b].line;
          start_current := buffer[b].current;
        else
          undefine start_set;
          undefine start_way;
        end;
      end;
    end;
    if start then
      write := true;
      write_set := start_set;
      write_way := start_way;
      write_vector := 0;
    end;
  end;

  -- Port B reads the vector that the lookup found
  if hit then
    cover "port B reads a line that is still filling" !tag[hit_set][hit_way].valid & loop_running;
    if write then
      assert !(write_set = hit_set & write_way = hit_way & write_vector = issue_vector) "ports A and B address one entry in one cycle";
    end;
    assert !isundefined(data[hit_set][hit_way][issue_vector].line) "port B reads an entry never written";
    assert data[hit_set][hit_way][issue_vector].line = issue_line "port B plays another line's data";
    assert data[hit_set][hit_way][issue_vector].current "port B plays a line older than the last invalidate";
  end;

  -- Edge: port B pins what it reads
  if hit & loop_running & !tag[hit_set][hit_way].pinned then
    if pinned_count(hit_set) < PIN_LIMIT then
      tag[hit_set][hit_way].pinned := true;
    end;
  end;

  -- Edge: invalidate, on the tags and buffers as they were in the cycle
  cancel := false;
  if invalidate then
    for s: set_t do
      for k: way_t do
        for v: vector_t do
          if !isundefined(data[s][k][v].line) then
            if data[s][k][v].line = bus_line then
              data[s][k][v].current := false;
            end;
          end;
        end;
        if holds(tag[s][k], bus_line) then
          cover "an invalidate clears a pinned line while its loop runs" tag[s][k].pinned & loop_running;
          if fill.active then
            if fill.way = k & set_of(fill.line) = s then
              cancel := true;
            end;
          end;
          clear_tag(tag[s][k]);
          for v: vector_t do
            undefine data[s][k][v];
          end;
        end;
      end;
    end;
    if fill.active then
      if fill.line = bus_line then
        fill.current := false;
      end;
    end;
    for b: buffer_index_t do
      if buffer[b].state = FULL & buffer[b].line = bus_line then
        clear_buffer(buffer[b]);
      end;
    end;
  end;

  -- Edge: port A write and tag update
  -- A fill whose buffer an invalidate frees in this cycle does not start.
  cover "an invalidate frees the buffer that port A would start from" start & invalidate & bus_line = start_line;
  if cancel then
    cover "an invalidate cancels a fill" true;
    if BUG != 5 then
      clear_fill();
    end;
    write := false;
  end;
  if start & (BUG = 3 | buffer[start_buffer].state = FULL) then
    cover "a fill evicts a valid line" tag[start_set][start_way].valid;
    fill.active := true;
    fill.buffer := start_buffer;
    fill.line := start_line;
    fill.current := start_current & !(invalidate & bus_line = start_line);
    fill.way := start_way;
    fill.vector := 0;
    tag[start_set][start_way].line := fill.line;
    tag[start_set][start_way].valid := false;
    tag[start_set][start_way].filling := BUG != 1;
    tag[start_set][start_way].written := 0;
    tag[start_set][start_way].pinned := false;
    for v: vector_t do
      undefine data[start_set][start_way][v];
    end;
    pointer[start_set] := (start_way + 1) % WAYS;
  elsif start then
    write := false;
  end;
  if write then
    data[write_set][write_way][write_vector].line := fill.line;
    data[write_set][write_way][write_vector].current := fill.current;
    if write_vector = VECTORS-1 then
      tag[write_set][write_way].valid := true;
      tag[write_set][write_way].filling := false;
      undefine tag[write_set][write_way].written;
      if buffer[fill.buffer].state = FULL then
        if buffer[fill.buffer].line = fill.line then
          clear_buffer(buffer[fill.buffer]);
        end;
      end;
      clear_fill();
    else
      tag[write_set][write_way].written := write_vector + 1;
      fill.vector := write_vector + 1;
    end;
  end;

  -- Edge: bus capture
  if bus_action = READ_0 | bus_action = READ_1 then
    x := (bus_action = READ_1) ? 1 : 0;
    if buffer[x].state = WAITING then
      buffer[x].state := FULL;
      buffer[x].current := true;
    end;
  end;

  -- Edge: the new request takes a free buffer
  if request then
    found := false;
    for b: buffer_index_t do
      if !found & buffer[b].state = FREE then
        found := true;
        buffer[b].state := WAITING;
        buffer[b].line := request_line;
        undefine buffer[b].current;
      end;
    end;
  end;

  -- Edge: loop stack
  if loop_action = ENTER then
    loop_running := true;
  elsif loop_action = LEAVE then
    loop_running := false;
    for s: set_t do
      for k: way_t do
        tag[s][k].pinned := false;
      end;
    end;
  end;

  -- Edge: sequencer
  if address_action = JUMP then
    issue_line := jump_line;
    issue_vector := 0;
  elsif hit then
    if issue_vector = VECTORS-1 then
      issue_vector := 0;
      x := issue_line;
      issue_line := (x = LINES-1) ? 0 : x + 1;
    else
      issue_vector := issue_vector + 1;
    end;
  end;
end;

-- Initial state: cold cache, no loop

startstate
begin
  for s: set_t do
    for k: way_t do
      clear_tag(tag[s][k]);
      for v: vector_t do
        undefine data[s][k][v];
      end;
    end;
    pointer[s] := 0;
  end;
  for b: buffer_index_t do
    clear_buffer(buffer[b]);
  end;
  clear_fill();
  issue_line := 0;
  issue_vector := 0;
  loop_running := false;
end;

-- Environment choices for one edge
-- Choices that would change nothing are left out: a walk step that makes
-- no request, a read for a buffer that does not wait, an invalidate of a
-- line that the site does not hold. The loop stack only moves with a
-- vector that is played.

function issue_hits(): boolean;
begin
  for k: way_t do
    if holds(tag[set_of(issue_line)][k], issue_line) then
      if tag[set_of(issue_line)][k].valid | tag[set_of(issue_line)][k].written > issue_vector then
        return true;
      end;
    end;
  end;
  return false;
end;

function walk_useful(y: line_t): boolean;
begin
  return !in_cache(y) & !in_buffer(y) & free_buffer_exists();
end;

function held(z: line_t): boolean;
begin
  if in_cache(z) then
    return true;
  end;
  for b: buffer_index_t do
    if buffer[b].state = FULL & buffer[b].line = z then
      return true;
    end;
  end;
  return false;
end;

ruleset a: address_action_t; j: line_t; walk: boolean; y: line_t; bus: bus_action_t; z: line_t; l: loop_action_t do
  rule "edge"
    (a = NEXT -> j = 0) &
    (walk -> walk_useful(y)) & (walk | y = 0) &
    (bus = READ_0 -> buffer[0].state = WAITING) &
    (bus = READ_1 -> buffer[1].state = WAITING) &
    (bus = INVALIDATE -> held(z)) & (bus = INVALIDATE | z = 0) &
    (l != ENTER | !loop_running) & (l != LEAVE | loop_running) & (l = KEEP | issue_hits())
  ==>
  begin
    clock(a, j, walk, y, bus, z, l);
  end;
end;

-- Properties

invariant "no set holds one line twice"
  forall s: set_t do
    forall k: way_t do
      forall m: way_t do
        (k < m & (tag[s][k].valid | tag[s][k].filling) & (tag[s][m].valid | tag[s][m].filling)) ->
          tag[s][k].line != tag[s][m].line
      end
    end
  end;

invariant "no line sits in two buffers"
  forall b: buffer_index_t do
    forall c: buffer_index_t do
      (b < c & buffer[b].state != FREE & buffer[c].state != FREE) -> buffer[b].line != buffer[c].line
    end
  end;

invariant "a valid way holds current data of its own line"
  forall s: set_t do
    forall k: way_t do
      tag[s][k].valid ->
        forall v: vector_t do
          !isundefined(data[s][k][v].line) & data[s][k][v].line = tag[s][k].line & data[s][k][v].current
        end
    end
  end;

liveness "the sequencer can always play a vector"
  issue_hits();

liveness "port A can always drain the full buffers"
  !fill.active & forall b: buffer_index_t do buffer[b].state != FULL end;
