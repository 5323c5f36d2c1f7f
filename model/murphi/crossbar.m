-- Crossbar message model

const
  LANE_COUNT: 2;
  WORD_COUNT: 3;
  PORT_COUNT: 2;
  FOOTPRINT_COUNT: 2;
  QUEUE_DEPTH: 4;
  PRIORITY_MAX: 7;
  DENIAL_LIMIT: 1;          -- most denials that one footprint may meet
  QUIET_CYCLES: 11;
  HUB_WRITE_CYCLE: 9;
  WRITE_EDGE_CYCLE: 11;
  RETIRE_TO_DEPTH: 5;       -- registered grant (3) to depth request (8)
  READOUT_CYCLES: 2;

  -- Variant switches. The specified design has every switch at 1.
  RISING_PRIORITY: 1;
  TIE_MOVES_ON_TIE: 1;
  GO_BACK_REPLAY: 1;
  BARRIER_WAITS_FOR_MARKERS: 1;
  LOOKUP_OPEN_HELD: 1;

type
  lane_id: scalarset(LANE_COUNT);
  word_id: 0..WORD_COUNT-1;
  footprint_id: 1..FOOTPRINT_COUNT;
  slot_id: 0..QUEUE_DEPTH-1;
  slot_count: 0..QUEUE_DEPTH;
  denial_count: 0..DENIAL_LIMIT;
  priority_level: 0..PRIORITY_MAX;
  stage_id: 0..3;
  depth_age: -RETIRE_TO_DEPTH..WRITE_EDGE_CYCLE;

  fragment: record
    footprint: footprint_id;
    denials: denial_count;
    in_flight: boolean;
  end;

  -- lane's record of one lookup presentation, cycles 0 to 3
  presentation: record
    valid: boolean;
    live: boolean;
    slot: slot_id;
    granted: boolean;
  end;

  lane_phase: enum { LANE_PASS1, LANE_WAIT_LOOKUP, LANE_PASS2, LANE_WAIT_TILE };

  lane_state: record
    phase: lane_phase;
    input_open: boolean;
    queue: array [slot_id] of fragment;
    queue_count: slot_count;
    stage: array [stage_id] of presentation;
    data_expected: array [4..5] of boolean;
    last_issued: boolean;
    last_retired: boolean;
    write_in_flight: boolean;
    write_age: depth_age;
    write_to_shadow: boolean;
    end_of_pass: boolean;
  end;

  hub_request: record
    valid: boolean;
    footprint: footprint_id;
    priority: priority_level;
  end;

  hub_grant: record
    valid: boolean;
    granted: boolean;
  end;

  hub_phase: enum { HUB_PASS1, HUB_PASS2, HUB_READOUT };

  hub_state: record
    phase: hub_phase;
    lookup_open: boolean;
    tile_start: boolean;
    marker_seen: array [lane_id] of boolean;
    quiet: 0..QUIET_CYCLES;
    tie_lane: lane_id;
    request: array [lane_id] of hub_request;
    grant: array [lane_id] of hub_grant;
    access: array [lane_id] of array [3..5] of boolean;
    readout_left: 0..READOUT_CYCLES;
  end;

var
  lane: array [lane_id] of lane_state;
  hub: hub_state;

-- Footprint 1 takes words 0 and 1, footprint 2 takes word 2.
function uses(footprint: footprint_id; word: word_id): boolean;
begin
  if footprint = 1 then
    return word != 2;
  else
    return word = 2;
  endif;
end;

function ports_needed(first: hub_request; second: hub_request): 0..WORD_COUNT;
var
  count: 0..WORD_COUNT;
begin
  count := 0;
  for word: word_id do
    if (first.valid & uses(first.footprint, word)) | (second.valid & uses(second.footprint, word)) then
      count := count + 1;
    endif;
  end;
  return count;
end;

function shown_priority(denials: denial_count): priority_level;
begin
  if RISING_PRIORITY = 0 then
    return 0;
  elsif denials > PRIORITY_MAX then
    return PRIORITY_MAX;
  else
    return denials;
  endif;
end;

procedure clear_presentation(var entry: presentation);
begin
  entry.valid := false;
  undefine entry.live;
  undefine entry.slot;
  undefine entry.granted;
end;

-- remove a granted fragment from the replay queue
procedure pop_fragment(l: lane_id; slot: slot_id);
begin
  for s: slot_id do
    if s >= slot & s + 1 < lane[l].queue_count then
      lane[l].queue[s] := lane[l].queue[s + 1];
    endif;
  end;
  undefine lane[l].queue[lane[l].queue_count - 1];
  lane[l].queue_count := lane[l].queue_count - 1;
  for k: stage_id do
    if lane[l].stage[k].valid & lane[l].stage[k].live then
      if lane[l].stage[k].slot > slot then
        lane[l].stage[k].slot := lane[l].stage[k].slot - 1;
      endif;
    endif;
  end;
end;

-- act on the grant registered in cycle 3, and retire to the depth stage
procedure resolve_grant(l: lane_id);
var
  slot: slot_id;
begin
  alias entry: lane[l].stage[3] do
    if entry.valid & entry.live then
      slot := entry.slot;
      if entry.granted then
        -- The queue holds fragments in issue order, so only slot 0 may retire.
        assert slot = 0 "fragment retired out of issue order";
        pop_fragment(l, slot);
        -- Follow only the depth request of the pass's last fragment. It is the
        -- youngest, because retirement is in order, so it alone sets the barrier.
        if lane[l].last_issued & lane[l].queue_count = 0 then
          lane[l].last_retired := true;
          lane[l].write_in_flight := true;
          lane[l].write_age := -RETIRE_TO_DEPTH;
          lane[l].write_to_shadow := false;
        endif;
      else
        assert lane[l].queue[slot].denials < DENIAL_LIMIT "footprint starves";
        lane[l].queue[slot].denials := lane[l].queue[slot].denials + 1;
        lane[l].queue[slot].in_flight := false;
        -- Discard the later presentations so they are presented again behind
        -- the denied one. The hub has registered them, so they still take ports.
        if GO_BACK_REPLAY = 1 then
          for k: 0..2 do
            if lane[l].stage[k].valid & lane[l].stage[k].live then
              lane[l].queue[lane[l].stage[k].slot].in_flight := false;
              lane[l].stage[k].live := false;
              undefine lane[l].stage[k].slot;
            endif;
          end;
        endif;
      endif;
    endif;
  end;
end;

function first_pending(l: lane_id): slot_count;
begin
  for s: slot_id do
    if s < lane[l].queue_count then
      if !lane[l].queue[s].in_flight then
        return s;
      endif;
    endif;
  end;
  return QUEUE_DEPTH;
end;

function lane_drained(l: lane_id): boolean;
begin
  if lane[l].queue_count != 0 | !lane[l].last_retired then
    return false;
  endif;
  if lane[l].write_in_flight & lane[l].write_age < 1 then
    return false;
  endif;
  for k: stage_id do
    if lane[l].stage[k].valid & lane[l].stage[k].live then
      return false;
    endif;
  end;
  return true;
end;

function lookup_in_flight(): boolean;
begin
  for l: lane_id do
    if hub.request[l].valid | hub.grant[l].valid then
      return true;
    endif;
    for k: 3..5 do
      if hub.access[l][k] then
        return true;
      endif;
    end;
  end;
  return false;
end;

ruleset first_tie: lane_id do
startstate
begin
  for l: lane_id do
    lane[l].phase := LANE_PASS1;
    lane[l].input_open := true;
    undefine lane[l].queue;
    lane[l].queue_count := 0;
    for k: stage_id do
      clear_presentation(lane[l].stage[k]);
    end;
    for k: 4..5 do
      lane[l].data_expected[k] := false;
    end;
    lane[l].last_issued := false;
    lane[l].last_retired := false;
    lane[l].write_in_flight := false;
    undefine lane[l].write_age;
    undefine lane[l].write_to_shadow;
    lane[l].end_of_pass := false;

    hub.marker_seen[l] := false;
    hub.request[l].valid := false;
    undefine hub.request[l].footprint;
    undefine hub.request[l].priority;
    hub.grant[l].valid := false;
    undefine hub.grant[l].granted;
    for k: 3..5 do
      hub.access[l][k] := false;
    end;
  end;
  hub.phase := HUB_PASS1;
  hub.lookup_open := false;
  hub.tile_start := false;
  hub.quiet := QUIET_CYCLES;
  hub.tie_lane := first_tie;
  undefine hub.readout_left;
end;
end;

-- Fragment source, one choice per lane and cycle

ruleset l: lane_id do
  rule "bubble"
    lane[l].input_open
  ==>
  begin
    lane[l].input_open := false;
  end;

  rule "pass-1 depth request"
    lane[l].input_open & lane[l].phase = LANE_PASS1
  ==>
  begin
    lane[l].input_open := false;
    lane[l].write_in_flight := true;
    lane[l].write_age := 0;
    lane[l].write_to_shadow := true;
  end;

  rule "pass-1 end-of-pass marker"
    lane[l].input_open & lane[l].phase = LANE_PASS1
  ==>
  begin
    lane[l].input_open := false;
    lane[l].end_of_pass := true;
    lane[l].phase := LANE_WAIT_LOOKUP;
  end;

  ruleset footprint: footprint_id; last: boolean do
    rule "new lookup"
      lane[l].input_open & lane[l].phase = LANE_PASS2 & !lane[l].last_issued & hub.lookup_open
    ==>
    var
      slot: slot_id;
    begin
      assert lane[l].queue_count < QUEUE_DEPTH "replay queue overflows";
      slot := lane[l].queue_count;
      lane[l].queue[slot].footprint := footprint;
      lane[l].queue[slot].denials := 0;
      lane[l].queue[slot].in_flight := true;
      lane[l].queue_count := lane[l].queue_count + 1;
      lane[l].last_issued := last;
      lane[l].stage[0].valid := true;
      lane[l].stage[0].live := true;
      lane[l].stage[0].slot := slot;
      lane[l].input_open := false;
    end;
  end;

  rule "pass-2 end-of-pass marker"
    lane[l].input_open & lane[l].phase = LANE_PASS2 & lane_drained(l)
  ==>
  begin
    lane[l].input_open := false;
    lane[l].end_of_pass := true;
    lane[l].last_issued := false;
    lane[l].last_retired := false;
    lane[l].phase := LANE_WAIT_TILE;
  end;
end;

-- One core clock edge for the hub and both lanes

rule "clock"
  forall l: lane_id do !lane[l].input_open end
==>
var
  next_request: array [lane_id] of hub_request;
  next_grant: array [lane_id] of hub_grant;
  tie: boolean;
  loser: lane_id;
  activity: boolean;
  barrier_done: boolean;
  lookup_open: boolean;
  tile_start: boolean;
  phase: hub_phase;
  slot: slot_count;
begin
  lookup_open := hub.lookup_open;
  tile_start := hub.tile_start;
  phase := hub.phase;

  -- take the lanes' request registers into the hub
  for l: lane_id do
    if lane[l].stage[0].valid then
      if !lookup_open then
        error "lookup request while lookups are closed";
      endif;
      next_request[l].valid := true;
      next_request[l].footprint := lane[l].queue[lane[l].stage[0].slot].footprint;
      next_request[l].priority := shown_priority(lane[l].queue[lane[l].stage[0].slot].denials);
    else
      next_request[l].valid := false;
      undefine next_request[l].footprint;
      undefine next_request[l].priority;
    endif;
  end;

  -- match grants and data returns with the lanes' records
  for l: lane_id do
    if hub.grant[l].valid != lane[l].stage[2].valid then
      error "grant or denial without a request";
    endif;
    if hub.access[l][5] != lane[l].data_expected[5] then
      error "data return does not match a granted presentation";
    endif;
  end;

  -- check lookup reads at the SRAM edge against writes still in flight
  for l: lane_id do
    if hub.access[l][3] then
      for other: lane_id do
        assert !(lane[other].write_in_flight & lane[other].write_to_shadow) "lookup reads a shadow word before its pass-1 write lands";
      end;
    endif;
  end;

  -- arbitrate the requests in the hub request register
  for l: lane_id do
    next_grant[l].valid := hub.request[l].valid;
    if hub.request[l].valid then
      next_grant[l].granted := true;
    else
      undefine next_grant[l].granted;
    endif;
  end;
  tie := false;
  for first: lane_id do
    for second: lane_id do
      if first != second & hub.request[first].valid & hub.request[second].valid then
        if ports_needed(hub.request[first], hub.request[second]) > PORT_COUNT then
          if hub.request[first].priority = hub.request[second].priority then
            if hub.tie_lane = first then
              next_grant[second].granted := false;
              tie := true;
              loser := second;
            endif;
          elsif hub.request[first].priority > hub.request[second].priority then
            next_grant[second].granted := false;
          endif;
        endif;
      endif;
    end;
  end;
  if TIE_MOVES_ON_TIE = 0 | tie then
    for other: lane_id do
      if other != hub.tie_lane then
        loser := other;
      endif;
    end;
    hub.tie_lane := loser;
  endif;

  -- act on the registered grants
  for l: lane_id do
    resolve_grant(l);
  end;

  -- move the lookup pipeline on by one cycle
  for l: lane_id do
    lane[l].data_expected[5] := lane[l].data_expected[4];
    lane[l].data_expected[4] := lane[l].stage[3].valid & lane[l].stage[3].granted;
    for k := 3 to 1 by -1 do
      lane[l].stage[k] := lane[l].stage[k - 1];
    end;
    clear_presentation(lane[l].stage[0]);
    if lane[l].stage[3].valid then
      lane[l].stage[3].granted := hub.grant[l].granted;
    endif;

    hub.access[l][5] := hub.access[l][4];
    hub.access[l][4] := hub.access[l][3];
    hub.access[l][3] := hub.grant[l].valid & hub.grant[l].granted;
    hub.grant[l] := next_grant[l];
    hub.request[l] := next_request[l];
  end;

  -- age depth writes and count quiet cycles at the hub
  activity := false;
  for l: lane_id do
    if lane[l].write_in_flight & lane[l].write_age = 0 & hub.marker_seen[l] then
      error "depth request after the end-of-pass marker";
    endif;
    if lane[l].write_in_flight then
      if lane[l].write_age = 0 | lane[l].write_age = HUB_WRITE_CYCLE - 1 then
        activity := true;
      endif;
      if lane[l].write_age = WRITE_EDGE_CYCLE then
        lane[l].write_in_flight := false;
        undefine lane[l].write_age;
        undefine lane[l].write_to_shadow;
      else
        lane[l].write_age := lane[l].write_age + 1;
      endif;
    endif;
  end;

  -- open the next phase behind the barrier
  barrier_done := hub.quiet >= QUIET_CYCLES;
  if BARRIER_WAITS_FOR_MARKERS = 1 then
    for l: lane_id do
      barrier_done := barrier_done & hub.marker_seen[l];
    end;
  endif;
  hub.tile_start := false;
  switch phase
  case HUB_PASS1:
    if barrier_done then
      hub.phase := HUB_PASS2;
      hub.lookup_open := true;
      for l: lane_id do
        hub.marker_seen[l] := false;
      end;
    endif;
  case HUB_PASS2:
    if barrier_done then
      assert !lookup_in_flight() "shadow clear starts with a lookup in flight";
      for l: lane_id do
        assert !lane[l].write_in_flight "read-out starts with a camera write in flight";
        hub.marker_seen[l] := false;
      end;
      hub.phase := HUB_READOUT;
      hub.lookup_open := false;
      hub.readout_left := READOUT_CYCLES;
    endif;
  case HUB_READOUT:
    for l: lane_id do
      assert !lane[l].write_in_flight "depth write during the read-out";
    end;
    if hub.readout_left = 0 then
      hub.phase := HUB_PASS1;
      undefine hub.readout_left;
      hub.tile_start := true;
    else
      hub.readout_left := hub.readout_left - 1;
    endif;
  endswitch;

  if activity then
    hub.quiet := 0;
  elsif hub.quiet < QUIET_CYCLES then
    hub.quiet := hub.quiet + 1;
  endif;

  -- receive end-of-pass markers
  for l: lane_id do
    if lane[l].end_of_pass then
      if hub.marker_seen[l] | phase = HUB_READOUT then
        error "unexpected end-of-pass marker";
      endif;
      hub.marker_seen[l] := true;
      if LOOKUP_OPEN_HELD = 0 & phase = HUB_PASS2 then
        hub.lookup_open := false;
      endif;
      lane[l].end_of_pass := false;
    endif;
  end;

  -- follow the hub's phase outputs in the lanes
  for l: lane_id do
    switch lane[l].phase
    case LANE_PASS1:
      if lookup_open then
        error "lookup_open reaches a lane still in pass 1";
      endif;
    case LANE_WAIT_LOOKUP:
      if lookup_open then
        lane[l].phase := LANE_PASS2;
      endif;
    case LANE_PASS2:
      if tile_start then
        error "tile start reaches a lane in pass 2";
      endif;
    case LANE_WAIT_TILE:
      if tile_start then
        lane[l].phase := LANE_PASS1;
      endif;
    endswitch;
  end;

  -- present a replay, or open the request register to the fragment source
  for l: lane_id do
    slot := first_pending(l);
    if lane[l].phase = LANE_PASS2 & slot < QUEUE_DEPTH & hub.lookup_open then
      lane[l].queue[slot].in_flight := true;
      lane[l].stage[0].valid := true;
      lane[l].stage[0].live := true;
      lane[l].stage[0].slot := slot;
      lane[l].input_open := false;
    else
      lane[l].input_open := lane[l].phase = LANE_PASS1 | lane[l].phase = LANE_PASS2;
    endif;
  end;
end;

liveness "a tile always reaches its read-out" hub.phase = HUB_READOUT;
