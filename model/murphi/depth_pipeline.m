-- Depth read-modify-write pipeline of one lane

const
  BANK_COUNT: 2;
  ADDRESS_COUNT: 1;
  DEPTH_MAX: 2;
  REQUESTS_PER_PASS: 3;
  WINDOW_CYCLES: 8;
  QUIET_CYCLES: 11;
  READ_EDGE: 3;
  RETURN_STAGE: 5;
  COMPARE_STAGE: 7;
  HUB_WRITE_STAGE: 9;
  WRITE_EDGE: 11;

  -- Variant switches. The specified design has the first five at 1 and the
  -- last two at 0. CORRUPT_WHOLE_WORD describes the SRAM, not the design.
  SUBSTITUTE_SAME_EDGE: 1;
  MATCH_BANK: 1;
  MATCH_ADDRESS: 1;
  MATCH_HALF: 1;
  WINDOW_BY_AGE: 1;
  CORRUPT_WHOLE_WORD: 0;
  WRITE_BOTH_HALVES: 0;

type
  bank_id: scalarset(BANK_COUNT);
  address_id: scalarset(ADDRESS_COUNT);
  half_id: 0..1;
  depth: 0..DEPTH_MAX;
  stage_id: 0..WRITE_EDGE;
  window_slot: 1..WINDOW_CYCLES;
  halves: array [half_id] of boolean;
  depths: array [half_id] of depth;

  access_kind: enum { NONE, DEPTH_REQUEST, LOOKUP };

  -- one access in flight, indexed by its cycle in the schedule
  access: record
    kind: access_kind;
    bank: bank_id;
    address: address_id;
    mask: halves;
    new: depths;
    expected: depths;
    forward: depths;
    read: depths;
    old: depths;
    write: halves;
  end;

  window_entry: record
    valid: boolean;
    address: address_id;
    mask: halves;
    new: depths;
  end;

  phase: enum { PASS1, BARRIER1, PASS2, BARRIER2 };

var
  stage: array [stage_id] of access;
  window: array [bank_id] of array [window_slot] of window_entry;
  memory: array [bank_id] of array [address_id] of depths;
  in_order: array [bank_id] of array [address_id] of depths;
  input_open: boolean;
  pass: phase;
  issued: 0..REQUESTS_PER_PASS;
  lookup_done: boolean;
  end_of_pass: boolean;
  quiet: 0..QUIET_CYCLES;

procedure clear_access(var entry: access);
begin
  undefine entry;
  entry.kind := NONE;
end;

procedure clear_window_entry(var entry: window_entry);
begin
  undefine entry;
  entry.valid := false;
end;

function smaller(a: depth; b: depth): depth;
begin
  if a < b then
    return a;
  else
    return b;
  endif;
end;

-- a same-edge write into this half of the word that the access reads
function write_collides(bank: bank_id; address: address_id; half: half_id): boolean;
begin
  if stage[WRITE_EDGE].kind != DEPTH_REQUEST then
    return false;
  endif;
  if stage[WRITE_EDGE].bank != bank | stage[WRITE_EDGE].address != address then
    return false;
  endif;
  if CORRUPT_WHOLE_WORD = 1 then
    return stage[WRITE_EDGE].write[0] | stage[WRITE_EDGE].write[1];
  endif;
  return stage[WRITE_EDGE].write[half];
end;

function read_collides(half: half_id): boolean;
begin
  if stage[READ_EDGE].kind = NONE then
    return false;
  endif;
  return write_collides(stage[READ_EDGE].bank, stage[READ_EDGE].address, half);
end;

function pipeline_empty(): boolean;
begin
  for k: stage_id do
    if stage[k].kind != NONE then
      return false;
    endif;
  end;
  return true;
end;

-- smallest pending new value in the window for one half
function forwarded(bank: bank_id; address: address_id; half: half_id): depth;
var
  result: depth;
begin
  result := DEPTH_MAX;
  for b: bank_id do
    if b = bank | MATCH_BANK = 0 then
      for slot: window_slot do
        alias entry: window[b][slot] do
          if entry.valid & (entry.address = address | MATCH_ADDRESS = 0) & (entry.mask[half] | MATCH_HALF = 0) then
            result := smaller(result, entry.new[half]);
          endif;
        end;
      end;
    endif;
  end;
  return result;
end;

procedure clear_memory();
begin
  for b: bank_id do
    for a: address_id do
      for h: half_id do
        memory[b][a][h] := DEPTH_MAX;
        in_order[b][a][h] := DEPTH_MAX;
      end;
    end;
  end;
end;

startstate
begin
  for k: stage_id do
    clear_access(stage[k]);
  end;
  for b: bank_id do
    for slot: window_slot do
      clear_window_entry(window[b][slot]);
    end;
  end;
  clear_memory();
  input_open := true;
  pass := PASS1;
  issued := 0;
  lookup_done := false;
  end_of_pass := false;
  quiet := QUIET_CYCLES;
end;

-- Lane request register, one choice a cycle

rule "bubble"
  input_open
==>
begin
  input_open := false;
end;

ruleset bank: bank_id; address: address_id; mask_code: 1..3; new0: depth; new1: depth do
  rule "depth request"
    input_open & pass = PASS1 & issued < REQUESTS_PER_PASS
    & (mask_code = 2 -> new0 = 0) & (mask_code = 1 -> new1 = 0)
  ==>
  begin
    input_open := false;
    issued := issued + 1;
    stage[0].kind := DEPTH_REQUEST;
    stage[0].bank := bank;
    stage[0].address := address;
    stage[0].mask[0] := mask_code != 2;
    stage[0].mask[1] := mask_code != 1;
    if stage[0].mask[0] then
      stage[0].new[0] := new0;
    endif;
    if stage[0].mask[1] then
      stage[0].new[1] := new1;
    endif;

    -- execute in order on the shadow copy
    for h: half_id do
      stage[0].expected[h] := in_order[bank][address][h];
      if stage[0].mask[h] then
        in_order[bank][address][h] := smaller(in_order[bank][address][h], stage[0].new[h]);
      endif;
    end;
  end;
end;

rule "end-of-pass marker"
  input_open & (pass = PASS1 | (pass = PASS2 & lookup_done))
==>
begin
  input_open := false;
  end_of_pass := true;
end;

ruleset bank: bank_id; address: address_id do
  rule "lookup"
    input_open & pass = PASS2 & !lookup_done
  ==>
  begin
    input_open := false;
    lookup_done := true;
    stage[0].kind := LOOKUP;
    stage[0].bank := bank;
    stage[0].address := address;
    for h: half_id do
      stage[0].mask[h] := true;
      stage[0].expected[h] := in_order[bank][address][h];
    end;
  end;
end;

-- One core clock edge

ruleset corrupt0: depth; corrupt1: depth do
  rule "clock"
    !input_open
    & (!read_collides(0) -> corrupt0 = 0)
    & (!read_collides(1) -> corrupt1 = 0)
  ==>
  var
    corrupt: depths;
    activity: boolean;
    entry: window_entry;
  begin
    corrupt[0] := corrupt0;
    corrupt[1] := corrupt1;

    -- read the SRAM at the edge of cycle 3, before the same-edge write
    alias reader: stage[READ_EDGE]; writer: stage[WRITE_EDGE] do
      if reader.kind != NONE then
        for h: half_id do
          if read_collides(h) then
            reader.read[h] := corrupt[h];
            if SUBSTITUTE_SAME_EDGE = 1 & writer.write[h] then
              reader.read[h] := writer.new[h];
            endif;
          else
            reader.read[h] := memory[reader.bank][reader.address][h];
          endif;
        end;
        if reader.kind = LOOKUP then
          assert pass = PASS2 | pass = BARRIER2 "lookup outside pass 2";
          for k: stage_id do
            assert !(k > READ_EDGE & stage[k].kind = DEPTH_REQUEST) "lookup reads while a pass-1 write is in flight";
          end;
        endif;
      endif;

      -- land the write at the edge of cycle 11
      if writer.kind = DEPTH_REQUEST then
        for h: half_id do
          if writer.write[h] then
            memory[writer.bank][writer.address][h] := writer.new[h];
          endif;
        end;
      endif;
    end;

    -- check the return of cycle 5 against in-order execution
    alias returning: stage[RETURN_STAGE] do
      if returning.kind != NONE then
        for h: half_id do
          if returning.kind = DEPTH_REQUEST then
            returning.old[h] := smaller(returning.read[h], returning.forward[h]);
          else
            returning.old[h] := returning.read[h];
          endif;
          assert returning.old[h] = returning.expected[h] "returned old value differs from in-order execution";
        end;
        if returning.kind = LOOKUP then
          clear_access(returning);
        else
          undefine returning.read;
          undefine returning.forward;
          undefine returning.expected;
        endif;
      endif;
    end;

    -- apply the depth test at the compare input of cycle 7
    alias comparing: stage[COMPARE_STAGE] do
      if comparing.kind = DEPTH_REQUEST then
        for h: half_id do
          comparing.write[h] := false;
          if comparing.mask[h] then
            comparing.write[h] := comparing.new[h] < comparing.old[h];
          endif;
        end;
        if WRITE_BOTH_HALVES = 1 & (comparing.write[0] | comparing.write[1]) then
          for h: half_id do
            if !comparing.write[h] then
              comparing.new[h] := comparing.old[h];
              comparing.write[h] := true;
            endif;
          end;
        endif;
        for h: half_id do
          if !comparing.write[h] then
            undefine comparing.new[h];
          endif;
        end;
        undefine comparing.old;
        undefine comparing.mask;
        if !comparing.write[0] & !comparing.write[1] then
          clear_access(comparing);
        endif;
      endif;
    end;

    -- look up the forwarding window as the request enters the hub
    alias arriving: stage[0] do
      if arriving.kind = DEPTH_REQUEST then
        for h: half_id do
          arriving.forward[h] := forwarded(arriving.bank, arriving.address, h);
        end;
      endif;
    end;

    -- age the window and enter the new request
    for b: bank_id do
      if WINDOW_BY_AGE = 1 | (stage[0].kind = DEPTH_REQUEST & stage[0].bank = b) then
        for slot := WINDOW_CYCLES to 2 by -1 do
          window[b][slot] := window[b][slot - 1];
        end;
        clear_window_entry(window[b][1]);
      endif;
    end;
    if stage[0].kind = DEPTH_REQUEST then
      entry.valid := true;
      entry.address := stage[0].address;
      entry.mask := stage[0].mask;
      for h: half_id do
        if stage[0].mask[h] then
          entry.new[h] := stage[0].new[h];
        else
          -- An unmasked half holds whatever the lane drives, so take the worst case.
          entry.new[h] := 0;
        endif;
      end;
      window[stage[0].bank][1] := entry;
    endif;

    -- shift the schedule by one cycle
    for k := WRITE_EDGE to 1 by -1 do
      stage[k] := stage[k - 1];
    end;
    clear_access(stage[0]);

    -- count quiet cycles at the hub registers
    activity := stage[1].kind = DEPTH_REQUEST | stage[HUB_WRITE_STAGE].kind = DEPTH_REQUEST;
    if activity then
      quiet := 0;
    elsif quiet < QUIET_CYCLES then
      quiet := quiet + 1;
    endif;

    -- open the next phase behind the barrier
    switch pass
    case PASS1:
      if end_of_pass then
        pass := BARRIER1;
      endif;
    case BARRIER1:
      if quiet >= QUIET_CYCLES then
        for b: bank_id do
          for a: address_id do
            assert memory[b][a] = in_order[b][a] "memory at the pass-1 barrier differs from in-order execution";
          end;
        end;
        pass := PASS2;
      endif;
    case PASS2:
      if end_of_pass then
        pass := BARRIER2;
      endif;
    case BARRIER2:
      if quiet >= QUIET_CYCLES & pipeline_empty() then
        for b: bank_id do
          for a: address_id do
            assert memory[b][a] = in_order[b][a] "final memory differs from in-order execution";
          end;
        end;
        clear_memory();
        pass := PASS1;
        issued := 0;
        lookup_done := false;
      endif;
    endswitch;
    end_of_pass := false;
    input_open := pass = PASS1 | pass = PASS2;
  end;
end;
