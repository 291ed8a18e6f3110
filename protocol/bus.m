-- Pattern bus of donghae-seq, one rule per clk_vec edge

const
  SITES: 2;
  LINES: 2;
  CREDITS: 2;
  STAGES: 2;
  LOADER_WAIT: 1;
  LOADER_LIMIT: 2;
  AGE_LIMIT: 2;

  -- A copy's lag counts the loader writes to its line since it was read.
  -- Three stands for three or more.
  LAG_LIMIT: STAGES + 1;

  -- Merge window over the bus slots, and with MERGE_E5 also over the line
  -- that left the bus at the last edge
  MERGE_E5: true;

  -- Planted faults, 0 for the design as specified:
  -- 1 no stale flag, 2 stale flag set at the loader write,
  -- 3 no owed credit count, 4 busy ignores credits,
  -- 5 merge window without the bus slot, 6 invalidate launched one slot late
  BUG: 0;

type
  site_t: 0..SITES-1;
  line_t: 0..LINES-1;
  lag_t: 0..LAG_LIMIT;
  credit_t: 0..CREDITS;
  entry_t: 0..CREDITS-1;
  stage_t: 0..STAGES-1;
  age_t: 0..AGE_LIMIT;

  slot_kind_t: enum { EMPTY, READ, INVALIDATE };
  action_t: enum { IDLE, PLAY_0, PLAY_1, AHEAD_0, AHEAD_1, STOP, START };
  loader_action_t: enum { NO_LINE, LINE_0, LINE_1 };
  power_action_t: enum { STEADY, TOGGLE };
  site_actions_t: array [site_t] of action_t;

  copy_t: record
    valid: boolean;
    lag: lag_t;
  end;

  request_t: record
    valid: boolean;
    line: line_t;
    demand: boolean;
    age: age_t;
  end;

  slot_t: record
    kind: slot_kind_t;
    line: line_t;
    lag: lag_t;
  end;

  site_state_t: record
    running: boolean;
    starting: boolean;
    stalled: boolean;
    stall_line: line_t;
    credits: credit_t;
    request: request_t;
    cache: array [line_t] of copy_t;
    waiting: array [line_t] of boolean;
  end;

  port_t: record
    gate: boolean;
    stale: boolean;
    queue: array [entry_t] of request_t;
    owed: credit_t;
    credit_pulse: boolean;
  end;

var
  site: array [site_t] of site_state_t;
  port: array [site_t] of port_t;
  stage: array [stage_t] of slot_t;
  last_bus: slot_t;
  round_robin_demand: site_t;
  round_robin_ahead: site_t;
  loader_pending: boolean;
  loader_line: line_t;
  loader_age: 0..LOADER_LIMIT;
  standby: boolean;

-- Helpers

procedure clear_request(var request: request_t);
begin
  request.valid := false;
  undefine request.line;
  undefine request.demand;
  undefine request.age;
end;

procedure clear_slot(var slot: slot_t);
begin
  slot.kind := EMPTY;
  undefine slot.line;
  undefine slot.lag;
end;

procedure clear_copy(var copy: copy_t);
begin
  copy.valid := false;
  undefine copy.lag;
end;

procedure age_copy(var copy: copy_t);
begin
  if copy.valid & copy.lag < LAG_LIMIT then
    copy.lag := copy.lag + 1;
  end;
end;

procedure reset_site(s: site_t);
begin
  site[s].running := false;
  site[s].starting := false;
  site[s].stalled := false;
  undefine site[s].stall_line;
  site[s].credits := CREDITS;
  clear_request(site[s].request);
  for x: line_t do
    clear_copy(site[s].cache[x]);
    site[s].waiting[x] := false;
  end;
end;

procedure reset_port(s: site_t);
begin
  for e: entry_t do
    clear_request(port[s].queue[e]);
  end;
  port[s].owed := 0;
  port[s].credit_pulse := false;
end;

function busy(s: site_t): boolean;
begin
  if site[s].running | site[s].starting | site[s].request.valid then
    return true;
  end;
  for x: line_t do
    if site[s].waiting[x] then
      return true;
    end;
  end;
  if BUG != 4 & site[s].credits < CREDITS then
    return true;
  end;
  return false;
end;

function queue_count(s: site_t): credit_t;
var n: credit_t;
begin
  n := 0;
  for e: entry_t do
    if port[s].queue[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Invalidates of a line still on their way to the sites
function invalidates_in_flight(x: line_t): 0..STAGES;
var n: 0..STAGES;
begin
  n := 0;
  for k: stage_t do
    if stage[k].kind = INVALIDATE & stage[k].line = x then
      n := n + 1;
    end;
  end;
  return n;
end;

function current(copy: copy_t; x: line_t): boolean;
begin
  return copy.lag <= invalidates_in_flight(x);
end;

function in_merge_window(x: line_t): boolean;
var reach: 0..STAGES;
begin
  reach := (BUG = 5) ? STAGES-1 : STAGES;
  for k: stage_t do
    if k < reach & stage[k].kind = READ & stage[k].line = x then
      return true;
    end;
  end;
  if MERGE_E5 & BUG != 5 & last_bus.kind = READ & last_bus.line = x then
    return true;
  end;
  return false;
end;

function action_line(a: action_t): line_t;
begin
  if a = PLAY_1 | a = AHEAD_1 then
    return 1;
  end;
  return 0;
end;

-- One clk_vec edge

procedure clock(action: site_actions_t; loader_action: loader_action_t; power_action: power_action_t);
var
  bus: slot_t;
  old_valid: array [site_t] of array [line_t] of boolean;
  old_waiting: array [site_t] of array [line_t] of boolean;
  old_current: array [site_t] of array [line_t] of boolean;
  old_credits: array [site_t] of credit_t;
  was_running: boolean;
  was_stalled: boolean;
  old_request: array [site_t] of request_t;
  old_pulse: array [site_t] of boolean;
  old_gate: array [site_t] of boolean;
  candidate: array [site_t] of entry_t;
  has_candidate: array [site_t] of boolean;
  index: 0..2*SITES;
  granted: boolean;
  grant_site: site_t;
  grant_line: line_t;
  demand_waiting: boolean;
  write: boolean;
  new_slot: slot_t;
  leaving: credit_t;
  e: entry_t;
  x: line_t;
  made_request: boolean;
begin
  -- Plays in this cycle are checked against the pipeline before the edge
  bus := stage[STAGES-1];
  for s: site_t do
    for y: line_t do
      old_valid[s][y] := site[s].cache[y].valid;
      old_waiting[s][y] := site[s].waiting[y];
      old_current[s][y] := !site[s].cache[y].valid | current(site[s].cache[y], y);
    end;
    old_credits[s] := site[s].credits;
    old_request[s] := site[s].request;
    old_pulse[s] := port[s].credit_pulse;
    old_gate[s] := port[s].gate;
  end;

  -- Candidates: the demand entry, else the older entry
  -- An entry whose line is already in flight is no candidate, because it
  -- leaves without a read in this cycle.
  demand_waiting := false;
  for s: site_t do
    has_candidate[s] := false;
    undefine candidate[s];
    for k: entry_t do
      if !has_candidate[s] & port[s].queue[k].valid then
        if port[s].queue[k].demand & !in_merge_window(port[s].queue[k].line) then
          has_candidate[s] := true;
          candidate[s] := k;
          demand_waiting := true;
        end;
      end;
    end;
    for k: entry_t do
      if !has_candidate[s] & port[s].queue[k].valid then
        if !in_merge_window(port[s].queue[k].line) then
          has_candidate[s] := true;
          candidate[s] := k;
        end;
      end;
    end;
  end;

  -- Arbiter: demand first, round robin in each class
  granted := false;
  undefine grant_site;
  undefine grant_line;
  for pass: 0..1 do
    for offset: site_t do
      if !granted then
        index := (pass = 0 ? round_robin_demand : round_robin_ahead) + offset;
        if index >= SITES then
          index := index - SITES;
        end;
        if has_candidate[index] then
          if port[index].queue[candidate[index]].demand = (pass = 0) then
            granted := true;
            grant_site := index;
          end;
        end;
      end;
    end;
  end;

  -- Loader write on the same bank
  write := false;
  if loader_pending then
    if !granted then
      write := true;
    elsif loader_age >= LOADER_WAIT & !demand_waiting then
      cover "a waiting loader line goes ahead of a lookahead read" true;
      write := true;
      granted := false;
      undefine grant_site;
    end;
  end;

  if granted then
    grant_line := port[grant_site].queue[candidate[grant_site]].line;
    assert site[grant_site].waiting[grant_line] "read granted for a line that its site no longer waits for";
    if port[grant_site].queue[candidate[grant_site]].demand then
      round_robin_demand := (grant_site = SITES-1) ? 0 : grant_site + 1;
    else
      round_robin_ahead := (grant_site = SITES-1) ? 0 : grant_site + 1;
    end;
  end;

  -- Queues: reads, merges, arrivals and credits
  for s: site_t do
    leaving := 0;
    for k: entry_t do
      if port[s].queue[k].valid then
        if granted & s = grant_site & k = candidate[s] then
          clear_request(port[s].queue[k]);
          leaving := leaving + 1;
        elsif granted & port[s].queue[k].line = grant_line then
          cover "a request leaves with the read granted to another site" s != grant_site;
          clear_request(port[s].queue[k]);
          leaving := leaving + 1;
        elsif in_merge_window(port[s].queue[k].line) then
          cover "a request leaves because its line is on the bus" stage[STAGES-1].kind = READ & stage[STAGES-1].line = port[s].queue[k].line;
          cover "a request leaves because its line has just left the bus" !(exists i: stage_t do stage[i].kind = READ & stage[i].line = port[s].queue[k].line end);
          clear_request(port[s].queue[k]);
          leaving := leaving + 1;
        else
          assert port[s].queue[k].age < AGE_LIMIT "request waits too long in its queue";
          port[s].queue[k].age := port[s].queue[k].age + 1;
        end;
      end;
    end;

    if !port[s].queue[0].valid & port[s].queue[1].valid then
      port[s].queue[0] := port[s].queue[1];
      clear_request(port[s].queue[1]);
    end;

    if old_request[s].valid & !standby then
      assert !port[s].queue[CREDITS-1].valid "request to a full queue";
      e := port[s].queue[0].valid ? 1 : 0;
      port[s].queue[e] := old_request[s];
      port[s].queue[e].age := 0;
    end;

    if BUG = 3 then
      port[s].credit_pulse := leaving > 0;
    else
      port[s].credit_pulse := port[s].owed > 0;
      port[s].owed := port[s].owed - (port[s].credit_pulse ? 1 : 0) + leaving;
      cover "two entries of one site leave on one edge" leaving = 2;
      cover "two credits are owed to one site" port[s].owed = 2;
    end;
  end;

  -- Stale flags
  for s: site_t do
    if BUG = 2 then
      if write & !old_gate[s] then
        port[s].stale := true;
      end;
    elsif BUG != 1 then
      if bus.kind = INVALIDATE & !old_gate[s] then
        cover "an invalidate passes a stopped site" !standby;
        port[s].stale := true;
      end;
    end;
  end;

  -- Pipeline, the write ageing every copy of its line
  clear_slot(new_slot);
  if granted then
    new_slot.kind := READ;
    new_slot.line := grant_line;
    new_slot.lag := 0;
  elsif write then
    new_slot.kind := INVALIDATE;
    new_slot.line := loader_line;
    for k: stage_t do
      if stage[k].kind = READ & stage[k].line = loader_line & stage[k].lag < LAG_LIMIT then
        stage[k].lag := stage[k].lag + 1;
      end;
    end;
    if bus.kind = READ & bus.line = loader_line & bus.lag < LAG_LIMIT then
      bus.lag := bus.lag + 1;
    end;
    for s: site_t do
      age_copy(site[s].cache[loader_line]);
    end;
    loader_pending := false;
    undefine loader_line;
    undefine loader_age;
  end;
  if loader_pending then
    assert loader_age < LOADER_LIMIT "loader line waits too long for its bank";
    loader_age := loader_age + 1;
  end;

  if MERGE_E5 then
    last_bus := bus;
    undefine last_bus.lag;
  end;
  for k := STAGES-1 to 1 by -1 do
    stage[k] := stage[k-1];
  end;
  stage[0] := new_slot;
  if BUG = 6 & new_slot.kind = INVALIDATE then
    stage[0] := stage[1];
    stage[1] := new_slot;
  end;

  -- Sites
  for s: site_t do
    if old_gate[s] then
      was_running := site[s].running;
      was_stalled := site[s].stalled;

      if site[s].starting then
        if port[s].stale then
          for y: line_t do
            clear_copy(site[s].cache[y]);
            site[s].waiting[y] := false;
          end;
          cover "a stale site is flushed at start" true;
          port[s].stale := false;
        end;
        site[s].starting := false;
        site[s].running := true;
      end;

      -- Bus capture and invalidate
      if bus.kind = READ then
        if old_waiting[s][bus.line] then
          site[s].waiting[bus.line] := false;
          site[s].cache[bus.line].valid := true;
          site[s].cache[bus.line].lag := bus.lag;
          cover "a site captures a line that its invalidate follows" bus.lag > 0;
          cover "both sites capture one read" old_gate[0] & old_gate[1] & old_waiting[0][bus.line] & old_waiting[1][bus.line];
        end;
      elsif bus.kind = INVALIDATE then
        clear_copy(site[s].cache[bus.line]);
      end;

      -- Sequencer and lookahead walk
      made_request := false;
      undefine x;
      clear_request(site[s].request);
      if was_running then
        if action[s] = STOP then
          site[s].running := false;
          site[s].stalled := false;
          undefine site[s].stall_line;
        elsif was_stalled then
          x := site[s].stall_line;
          if old_valid[s][x] then
            assert old_current[s][x] "site plays a line older than the last completed write";
            site[s].stalled := false;
            undefine site[s].stall_line;
          elsif !old_waiting[s][x] & old_credits[s] > 0 then
            made_request := true;
            site[s].request.demand := true;
          end;
        elsif action[s] = PLAY_0 | action[s] = PLAY_1 then
          x := action_line(action[s]);
          if old_valid[s][x] then
            assert old_current[s][x] "site plays a line older than the last completed write";
          else
            site[s].stalled := true;
            site[s].stall_line := x;
            if !old_waiting[s][x] & old_credits[s] > 0 then
              made_request := true;
              site[s].request.demand := true;
            end;
          end;
        end;

        if !made_request & (action[s] = AHEAD_0 | action[s] = AHEAD_1) then
          x := action_line(action[s]);
          if !old_valid[s][x] & !old_waiting[s][x] & old_credits[s] > 0 then
            made_request := true;
            site[s].request.demand := false;
          end;
        end;
      end;

      if made_request then
        site[s].request.valid := true;
        site[s].request.line := x;
        site[s].waiting[x] := true;
      end;

      -- Credit return
      if old_pulse[s] then
        assert old_credits[s] < CREDITS "credit returned to a site that holds all its credits";
      end;
      site[s].credits := old_credits[s] + (old_pulse[s] ? 1 : 0) - (made_request ? 1 : 0);
    else
      assert !old_pulse[s] "credit returned to a stopped site";
    end;
  end;

  -- Standby entry or power-up resets every site and its queue
  if power_action = TOGGLE then
    cover "standby aborts a site with a request outstanding" !standby & exists i: site_t do busy(i) & site[i].credits < CREDITS end;
    standby := !standby;
    for s: site_t do
      reset_site(s);
      reset_port(s);
    end;
  end;

  -- Start and clock gates
  for s: site_t do
    if action[s] = START & !standby & !port[s].gate & !busy(s) then
      site[s].starting := true;
    end;
    port[s].gate := !standby & busy(s);
  end;

  -- Loader offers a line
  if loader_action != NO_LINE & !loader_pending then
    loader_pending := true;
    loader_line := (loader_action = LINE_1) ? 1 : 0;
    loader_age := 0;
  end;
end;

-- Initial state: sites armed and stopped, caches cold

startstate
begin
  for s: site_t do
    reset_site(s);
    reset_port(s);
    port[s].gate := false;
    port[s].stale := false;
  end;
  for k: stage_t do
    clear_slot(stage[k]);
  end;
  clear_slot(last_bus);
  round_robin_demand := 0;
  round_robin_ahead := 0;
  loader_pending := false;
  undefine loader_line;
  undefine loader_age;
  standby := false;
end;

-- Environment choices for one edge
-- A play of a hit and a walk step that makes no request change nothing
-- but the checks, so only misses and requests are offered. Standby resets
-- the sites on its edge, so they do nothing else then.

function useful(s: site_t; a: action_t): boolean;
var x: line_t;
begin
  if a = IDLE then
    return true;
  end;
  if a = START then
    return !standby & !site[s].running & !port[s].gate;
  end;
  if !site[s].running then
    return false;
  end;
  if a = STOP then
    return true;
  end;
  x := action_line(a);
  if a = PLAY_0 | a = PLAY_1 then
    return !site[s].stalled & !site[s].cache[x].valid;
  end;
  return !site[s].cache[x].valid & !site[s].waiting[x] & site[s].credits > 0;
end;

ruleset a0: action_t; a1: action_t; l: loader_action_t; p: power_action_t do
  rule "edge"
    useful(0, a0) & useful(1, a1) & (l = NO_LINE | !loader_pending) &
    (p = STEADY | (a0 = IDLE & a1 = IDLE))
  ==>
  var action: site_actions_t;
  begin
    action[0] := a0;
    action[1] := a1;
    clock(action, l, p);
  end;
end;

-- Properties

invariant "a site that is not stale holds no line older than the last completed write"
  forall s: site_t do
    !port[s].stale ->
      forall x: line_t do
        site[s].cache[x].valid -> current(site[s].cache[x], x)
      end
  end;

invariant "credits are conserved"
  forall s: site_t do
    site[s].credits + (site[s].request.valid ? 1 : 0) + queue_count(s) + port[s].owed +
      (port[s].credit_pulse ? 1 : 0) = CREDITS
  end;

invariant "every waiting buffer has its read coming"
  forall s: site_t do
    forall x: line_t do
      site[s].waiting[x] ->
        ((site[s].request.valid & site[s].request.line = x) |
         (exists e: entry_t do port[s].queue[e].valid & port[s].queue[e].line = x end) |
         (exists k: stage_t do stage[k].kind = READ & stage[k].line = x end))
    end
  end;

invariant "a stopped site is idle"
  forall s: site_t do
    !port[s].gate -> !busy(s)
  end;
