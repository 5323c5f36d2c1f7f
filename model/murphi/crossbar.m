-- Crossbar message model

const
  LANE_COUNT: 2;
  WORD_COUNT: 3;
  PORT_COUNT: 2;
  FOOTPRINT_COUNT: 2;
  LANE_CREDITS: 4;          -- requests a lane may have presented and not seen granted
  SKID_DEPTH: 2;            -- hub entries behind the head and prior registers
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
  MASK_AFTER_DENIAL: 1;
  BARRIER_WAITS_FOR_MARKERS: 1;
  LOOKUP_OPEN_HELD: 1;

type
  lane_id: scalarset(LANE_COUNT);
  word_id: 0..WORD_COUNT-1;
  footprint_id: 1..FOOTPRINT_COUNT;
  credit_count: 0..LANE_CREDITS;
  outstanding_id: 0..LANE_CREDITS-1;
  skid_id: 0..SKID_DEPTH-1;
  skid_count: 0..SKID_DEPTH;
  denial_count: 0..DENIAL_LIMIT;
  depth_age: -RETIRE_TO_DEPTH..WRITE_EDGE_CYCLE;

  -- A presented request, as the hub holds it. Its place counts the lane's
  -- older requests not yet retired, so the oldest is at place 0.
  request: record
    footprint: footprint_id;
    place: outstanding_id;
  end;

  lane_phase: enum { LANE_PASS1, LANE_WAIT_LOOKUP, LANE_PASS2, LANE_WAIT_TILE };

  lane_state: record
    phase: lane_phase;
    input_open: boolean;
    presenting: boolean;
    presented: request;
    outstanding_count: credit_count;
    grant_seen: boolean;
    grant_place: outstanding_id;
    data_expected: array [4..5] of boolean;
    last_issued: boolean;
    last_retired: boolean;
    write_in_flight: boolean;
    write_age: depth_age;
    write_to_shadow: boolean;
    end_of_pass: boolean;
  end;

  hub_entry: record
    valid: boolean;
    item: request;
    denials: denial_count;
  end;

  hub_grant: record
    valid: boolean;
    granted: boolean;
    place: outstanding_id;
  end;

  hub_phase: enum { HUB_PASS1, HUB_PASS2, HUB_READOUT };

  hub_state: record
    phase: hub_phase;
    lookup_open: boolean;
    tile_start: boolean;
    marker_seen: array [lane_id] of boolean;
    quiet: 0..QUIET_CYCLES;
    tie_lane: lane_id;
    head: array [lane_id] of hub_entry;
    prior: array [lane_id] of hub_entry;
    swap: array [lane_id] of boolean;
    skid: array [lane_id] of array [skid_id] of request;
    skid_used: array [lane_id] of skid_count;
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

function ports_needed(first: footprint_id; second: footprint_id): 0..WORD_COUNT;
var
  count: 0..WORD_COUNT;
begin
  count := 0;
  for word: word_id do
    if uses(first, word) | uses(second, word) then
      count := count + 1;
    endif;
  end;
  return count;
end;

function shown_priority(denials: denial_count): 0..PRIORITY_MAX;
begin
  if RISING_PRIORITY = 0 then
    return 0;
  elsif denials > PRIORITY_MAX then
    return PRIORITY_MAX;
  else
    return denials;
  endif;
end;

procedure clear_entry(var entry: hub_entry);
begin
  entry.valid := false;
  undefine entry.item;
  undefine entry.denials;
end;

-- the hub's registered denial of the request that arbitrated a cycle before
function denied(l: lane_id): boolean;
begin
  return hub.grant[l].valid & !hub.grant[l].granted;
end;

-- act on the grant that the lane registered in cycle 3, and retire the
-- oldest outstanding request to the depth stage
procedure move_up(var item: request);
begin
  assert item.place > 0 "fragment retired out of issue order";
  item.place := item.place - 1;
end;

procedure resolve_grant(l: lane_id);
begin
  if lane[l].grant_seen then
    if lane[l].outstanding_count = 0 then
      error "grant without an outstanding request";
    endif;
    assert lane[l].grant_place = 0 "fragment retired out of issue order";
    lane[l].outstanding_count := lane[l].outstanding_count - 1;
    -- every younger request moves up one place
    if lane[l].presenting then
      move_up(lane[l].presented);
    endif;
    if hub.head[l].valid then
      move_up(hub.head[l].item);
    endif;
    if hub.prior[l].valid then
      move_up(hub.prior[l].item);
    endif;
    for k: skid_id do
      if k < hub.skid_used[l] then
        move_up(hub.skid[l][k]);
      endif;
    end;
    if hub.grant[l].valid then
      assert hub.grant[l].place > 0 "fragment retired out of issue order";
      hub.grant[l].place := hub.grant[l].place - 1;
    endif;
    -- Follow only the depth request of the pass's last fragment. It is the
    -- youngest, because retirement is in order, so it alone sets the barrier.
    if lane[l].last_issued & lane[l].outstanding_count = 0 then
      lane[l].last_retired := true;
      lane[l].write_in_flight := true;
      lane[l].write_age := -RETIRE_TO_DEPTH;
      lane[l].write_to_shadow := false;
    endif;
  endif;
end;

function lane_drained(l: lane_id): boolean;
begin
  if lane[l].outstanding_count != 0 | !lane[l].last_retired | lane[l].presenting then
    return false;
  endif;
  if lane[l].write_in_flight & lane[l].write_age < 1 then
    return false;
  endif;
  return true;
end;

function lookup_in_flight(): boolean;
begin
  for l: lane_id do
    if hub.head[l].valid | hub.prior[l].valid | hub.skid_used[l] != 0 | hub.grant[l].valid then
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
    lane[l].presenting := false;
    undefine lane[l].presented;
    lane[l].outstanding_count := 0;
    lane[l].grant_seen := false;
    undefine lane[l].grant_place;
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
    clear_entry(hub.head[l]);
    clear_entry(hub.prior[l]);
    hub.swap[l] := false;
    undefine hub.skid[l];
    hub.skid_used[l] := 0;
    hub.grant[l].valid := false;
    undefine hub.grant[l].granted;
    undefine hub.grant[l].place;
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

  -- A lane presents a request only with a credit: fewer than LANE_CREDITS
  -- requests presented and not yet retired on their registered grant.
  ruleset footprint: footprint_id; last: boolean do
    rule "new lookup"
      lane[l].input_open & lane[l].phase = LANE_PASS2 & !lane[l].last_issued & hub.lookup_open
      & lane[l].outstanding_count < LANE_CREDITS
    ==>
    begin
      lane[l].presenting := true;
      lane[l].presented.footprint := footprint;
      lane[l].presented.place := lane[l].outstanding_count;
      lane[l].outstanding_count := lane[l].outstanding_count + 1;
      lane[l].last_issued := last;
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
  next_grant: array [lane_id] of hub_grant;
  arbitrating: array [lane_id] of boolean;
  tie: boolean;
  loser: lane_id;
  activity: boolean;
  barrier_done: boolean;
  lookup_open: boolean;
  tile_start: boolean;
  phase: hub_phase;
  deny: boolean;
  use_prior: boolean;
  take_skid: boolean;
  to_skid: boolean;
  head: hub_entry;
begin
  lookup_open := hub.lookup_open;
  tile_start := hub.tile_start;
  phase := hub.phase;

  for l: lane_id do
    if lane[l].presenting & !lookup_open then
      error "lookup request while lookups are closed";
    endif;
    if hub.access[l][5] != lane[l].data_expected[5] then
      error "data return does not match a granted request";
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

  -- the lane retires on the grant it registered a cycle before, which moves
  -- every younger request up one place
  for l: lane_id do
    resolve_grant(l);
  end;

  -- arbitrate the heads, except a head right behind a denial
  for l: lane_id do
    arbitrating[l] := hub.head[l].valid & !(MASK_AFTER_DENIAL = 1 & denied(l));
    next_grant[l].valid := arbitrating[l];
    if arbitrating[l] then
      next_grant[l].granted := true;
      next_grant[l].place := hub.head[l].item.place;
    else
      undefine next_grant[l].granted;
      undefine next_grant[l].place;
    endif;
  end;
  tie := false;
  for first: lane_id do
    for second: lane_id do
      if first != second & arbitrating[first] & arbitrating[second] then
        if ports_needed(hub.head[first].item.footprint, hub.head[second].item.footprint) > PORT_COUNT then
          if shown_priority(hub.head[first].denials) = shown_priority(hub.head[second].denials) then
            if hub.tie_lane = first then
              next_grant[second].granted := false;
              tie := true;
              loser := second;
            endif;
          elsif shown_priority(hub.head[first].denials) > shown_priority(hub.head[second].denials) then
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

  -- move the lookup pipeline on by one cycle
  for l: lane_id do
    lane[l].data_expected[5] := lane[l].data_expected[4];
    lane[l].data_expected[4] := lane[l].grant_seen;
    lane[l].grant_seen := hub.grant[l].valid & hub.grant[l].granted;
    if lane[l].grant_seen then
      lane[l].grant_place := hub.grant[l].place;
    else
      undefine lane[l].grant_place;
    endif;

    hub.access[l][5] := hub.access[l][4];
    hub.access[l][4] := hub.access[l][3];
    hub.access[l][3] := hub.grant[l].valid & hub.grant[l].granted;

    -- The head moves on as if granted. A denial seen in the grant register
    -- brings the denied request back from the prior register, and the
    -- cycle after that the request behind it returns to the head.
    deny := denied(l);
    head := hub.head[l];
    use_prior := deny | (hub.swap[l] & hub.prior[l].valid);
    take_skid := !use_prior & hub.skid_used[l] != 0;
    to_skid := lane[l].presenting & (use_prior | hub.skid_used[l] != 0);
    if use_prior then
      hub.head[l] := hub.prior[l];
      if deny then
        assert hub.prior[l].denials < DENIAL_LIMIT "footprint starves";
        hub.head[l].denials := hub.prior[l].denials + 1;
      endif;
    elsif take_skid then
      hub.head[l].valid := true;
      hub.head[l].item := hub.skid[l][0];
      hub.head[l].denials := 0;
    elsif lane[l].presenting then
      hub.head[l].valid := true;
      hub.head[l].item := lane[l].presented;
      hub.head[l].denials := 0;
    else
      clear_entry(hub.head[l]);
    endif;
    hub.prior[l] := head;
    hub.swap[l] := deny;
    if take_skid then
      for k: skid_id do
        if k + 1 < hub.skid_used[l] then
          hub.skid[l][k] := hub.skid[l][k + 1];
        endif;
      end;
      undefine hub.skid[l][hub.skid_used[l] - 1];
      hub.skid_used[l] := hub.skid_used[l] - 1;
    endif;
    if to_skid then
      assert hub.skid_used[l] < SKID_DEPTH "hub queue overflows";
      hub.skid[l][hub.skid_used[l]] := lane[l].presented;
      hub.skid_used[l] := hub.skid_used[l] + 1;
    endif;
    hub.grant[l] := next_grant[l];
    lane[l].presenting := false;
    undefine lane[l].presented;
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

  -- open the request register to the fragment source
  for l: lane_id do
    lane[l].input_open := lane[l].phase = LANE_PASS1 | lane[l].phase = LANE_PASS2;
  end;
end;

liveness "a tile always reaches its read-out" hub.phase = HUB_READOUT;
