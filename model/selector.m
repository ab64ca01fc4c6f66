-- PTM selector pipeline

const
  SEQ_SIZE : 16;
  SEQ_HALF : 8;
  LATE_WINDOW : 4;
  MAX_SKEW : 8;

  -- Every frame carries this sequence number. The coarse clock does not move
  -- in this model, so the last accepted frame is always young.
  FRAME_SEQ : 3;

type
  seq_t : 0 .. SEQ_SIZE - 1;
  service_t : 0 .. 1;
  port_t : 0 .. 1;
  path_t : enum { WORKING, PROTECTION };
  mode_t : enum { ONE_PLUS_ONE, ONE_FOR_ONE };
  write_t : enum { PATH_SWITCH, PROVISION };

  entry_t : record
    valid : boolean;
    mode : mode_t;
    working_port : port_t;
    active : path_t;
    sync : boolean;
    expected : seq_t;
    drops : 0 .. 1;
  end;

  input_t : record
    full : boolean;
    service : service_t;
  end;

  -- one register per pipeline stage
  stage_t : record
    full : boolean;
    service : service_t;
    port : port_t;
    entry : entry_t;
    accept : boolean;
  end;

  engine_t : record
    posted : boolean;
    done : boolean;
    kind : write_t;
    service : service_t;
    mode : mode_t;
    working_port : port_t;
    active : path_t;
  end;

var
  input : array [port_t] of input_t;
  arbitration : stage_t;
  read_data : stage_t;
  decision : stage_t;
  write_back : stage_t;
  bank : array [service_t] of entry_t;
  engine : engine_t;

  -- traffic state
  arrived : array [service_t] of array [port_t] of boolean;
  skew : array [service_t] of 0 .. MAX_SKEW;

  -- ghost state for the checks
  reference : array [service_t] of entry_t;
  deliveries : array [service_t] of 0 .. 2;
  touched : array [service_t] of boolean;

-- functions

function path_of(entry : entry_t; port : port_t) : path_t;
begin
  return port = entry.working_port ? WORKING : PROTECTION;
end;

function same_entry(a : entry_t; b : entry_t) : boolean;
begin
  return a.valid = b.valid & a.mode = b.mode & a.working_port = b.working_port
    & a.active = b.active & a.sync = b.sync & a.drops = b.drops
    & (a.sync -> a.expected = b.expected);
end;

function accepts(entry : entry_t; port : port_t) : boolean;
var
  distance : seq_t;
begin
  if !entry.valid then
    error "descriptor for an invalid service";
  end;
  if entry.mode = ONE_FOR_ONE & path_of(entry, port) != entry.active then
    return false;
  end;
  if !entry.sync then
    return true;
  end;
  distance := (FRAME_SEQ + SEQ_SIZE - entry.expected) % SEQ_SIZE;
  return distance < SEQ_HALF | SEQ_SIZE - distance > LATE_WINDOW;
end;

function updated(entry : entry_t; accept : boolean) : entry_t;
var
  next : entry_t;
begin
  next := entry;
  if accept then
    next.sync := true;
    next.expected := (FRAME_SEQ + 1) % SEQ_SIZE;
  else
    next.drops := 1 - entry.drops;
  end;
  return next;
end;

-- Masked engine write. A switch writes only the active path. A provisioning
-- write sets valid, mode, working port and active path and clears sync.
function engine_written(entry : entry_t) : entry_t;
var
  next : entry_t;
begin
  next := entry;
  next.active := engine.active;
  if engine.kind = PROVISION then
    next.valid := true;
    next.mode := engine.mode;
    next.working_port := engine.working_port;
    next.sync := false;
    undefine next.expected;
  end;
  return next;
end;

function idle() : boolean;
begin
  return !input[0].full & !input[1].full & !arbitration.full
    & !read_data.full & !decision.full & !write_back.full;
end;

function all_arrived() : boolean;
begin
  return forall s : service_t do arrived[s][0] & arrived[s][1] end;
end;

function finished() : boolean;
begin
  return idle() & all_arrived() & (engine.posted -> engine.done);
end;

-- start: each service in 1+1, or 1:1 on either path, in step or not

ruleset mode0 : mode_t; active0 : path_t; sync0 : boolean;
        mode1 : mode_t; active1 : path_t; sync1 : boolean do
  startstate "provision"
  begin
    undefine input;
    undefine arbitration;
    undefine read_data;
    undefine decision;
    undefine write_back;
    undefine bank;
    undefine engine;

    bank[0].mode := mode0;
    bank[0].active := active0;
    bank[0].sync := sync0;
    bank[1].mode := mode1;
    bank[1].active := active1;
    bank[1].sync := sync1;
    for s : service_t do
      bank[s].valid := true;
      bank[s].working_port := 0;
      bank[s].drops := 0;
      if bank[s].sync then
        bank[s].expected := FRAME_SEQ;
      end;
      for p : port_t do
        arrived[s][p] := false;
      end;
      skew[s] := 0;
      deliveries[s] := 0;
      touched[s] := false;
    end;
    reference := bank;

    for p : port_t do
      input[p].full := false;
    end;
    arbitration.full := false;
    read_data.full := false;
    decision.full := false;
    write_back.full := false;
    engine.posted := false;
    engine.done := false;
  end;
end;

-- environment

ruleset s : service_t; p : port_t do
  rule "copy arrives"
    !arrived[s][p] & !input[p].full
  ==>
  begin
    if arrived[s][1 - p] then
      cover "copies at skew 0" skew[s] = 0;
      cover "copies at skew 8" skew[s] = MAX_SKEW;
      skew[s] := 0;
    end;
    arrived[s][p] := true;
    input[p].full := true;
    input[p].service := s;
  end;
end;

ruleset s : service_t; kind : write_t; mode : mode_t; port : port_t; active : path_t do
  rule "engine posts a path write"
    !engine.posted & (kind = PATH_SWITCH -> mode = bank[s].mode & port = 0)
  ==>
  begin
    engine.posted := true;
    engine.kind := kind;
    engine.service := s;
    engine.mode := mode;
    engine.working_port := port;
    engine.active := active;
  end;
end;

-- one clock cycle

ruleset winner : port_t do
  rule "clock"
    (input[winner].full | !input[1 - winner].full & winner = 0)
    & !finished()
    & forall s : service_t do
        forall p : port_t do
          arrived[s][1 - p] & !arrived[s][p] & skew[s] = MAX_SKEW -> input[p].full
        end
      end
  ==>
  var
    written : boolean;
    engine_now : boolean;
    entry : entry_t;
    next_read_data : stage_t;
    next_decision : stage_t;
    next_write_back : stage_t;
  begin
    written := false;
    engine_now := false;

    -- write the bank, or give a free cycle to the engine
    if write_back.full then
      bank[write_back.service] := write_back.entry;
      written := true;
      if write_back.accept then
        deliveries[write_back.service] := deliveries[write_back.service] + 1;
        assert "frame delivered twice"
          touched[write_back.service] & engine.kind = PROVISION
          | deliveries[write_back.service] = 1;
      end;
    elsif engine.posted & !engine.done then
      bank[engine.service] := engine_written(bank[engine.service]);
      reference[engine.service] := engine_written(reference[engine.service]);
      written := true;
      engine_now := true;
      engine.done := true;
      touched[engine.service] := true;
      cover "engine write beside a read" arbitration.full & arbitration.service = engine.service;
      cover "engine write into a decision" read_data.full & read_data.service = engine.service;
      cover "engine write into write-back" decision.full & decision.service = engine.service;
      cover "engine write between copies"
        reference[engine.service].sync & deliveries[engine.service] = 0
        & (arrived[engine.service][0] != arrived[engine.service][1]);
    end;

    -- decide, taking the newest copy of the entry
    undefine next_decision;
    next_decision.full := false;
    if read_data.full then
      entry := read_data.entry;
      if write_back.full & write_back.service = read_data.service then
        entry := write_back.entry;
      end;
      if decision.full & decision.service = read_data.service then
        entry := decision.entry;
      end;
      if engine_now & engine.service = read_data.service then
        entry := engine_written(entry);
      end;
      assert "decision sees a stale entry"
        same_entry(entry, reference[read_data.service]);

      next_decision := read_data;
      next_decision.accept := accepts(entry, read_data.port);
      next_decision.entry := updated(entry, next_decision.accept);
      reference[read_data.service] := next_decision.entry;
    end;

    -- carry the decision to write-back, with the engine fields merged
    next_write_back := decision;
    if engine_now & decision.full & decision.service = engine.service then
      next_write_back.entry := engine_written(decision.entry);
    end;

    -- read the bank unless it is written this cycle
    undefine next_read_data;
    next_read_data.full := false;
    if arbitration.full & !written then
      next_read_data := arbitration;
      next_read_data.entry := bank[arbitration.service];
      undefine arbitration;
      arbitration.full := false;
    end;

    -- arbitrate the two ports
    if !arbitration.full & input[winner].full then
      arbitration.full := true;
      arbitration.service := input[winner].service;
      arbitration.port := winner;
      undefine input[winner];
      input[winner].full := false;
    end;

    read_data := next_read_data;
    decision := next_decision;
    write_back := next_write_back;

    -- count skew
    for s : service_t do
      if arrived[s][0] != arrived[s][1] & skew[s] < MAX_SKEW then
        skew[s] := skew[s] + 1;
      end;
    end;
  end;
end;

-- Hold the final state, so that only a stuck pipeline counts as a deadlock.
rule "finished"
  finished()
==>
begin
end;

-- checks

invariant "bank matches the reference when idle"
  idle() -> forall s : service_t do same_entry(bank[s], reference[s]) end;

cover "provisioning between the copies delivers both"
  finished() & exists s : service_t do deliveries[s] = 2 end;

cover "1:1 switch between the copies loses the frame"
  finished() & exists s : service_t do deliveries[s] = 0 end;

invariant "exactly one delivery unless a path write changed the outcome"
  finished() -> forall s : service_t do
       deliveries[s] = 1
       | touched[s] & (engine.kind = PROVISION | bank[s].mode = ONE_FOR_ONE)
     end;
