-- PTM protection protocol

const
  SEQ_SIZE : 16;
  SEQ_HALF : 8;
  LATE_WINDOW : 4;
  STAMP_SIZE : 8;
  FRAMES : 6;
  PATH_DEPTH : 2;
  FRAMES_PER_TICK : 2;

  -- A copy may see at most this many tick edges between send and receive.
  MAX_DELAY : 1;

type
  seq_t : 0 .. SEQ_SIZE - 1;
  stamp_t : 0 .. STAMP_SIZE - 1;
  path_t : 0 .. 1;
  frame_t : 0 .. FRAMES - 1;
  slot_t : 0 .. PATH_DEPTH - 1;
  mode_t : enum { ONE_PLUS_ONE, ONE_FOR_ONE };

  copy_t : record
    id : frame_t;
    seq : seq_t;
    age : 0 .. MAX_DELAY;
  end;

  line_t : record
    count : 0 .. PATH_DEPTH;
    slot : array [slot_t] of copy_t;
  end;

  entry_t : record
    valid : boolean;
    mode : mode_t;
    active : path_t;
    sync : boolean;
    expected : seq_t;
    stamp : stamp_t;
  end;

var
  -- far end
  far_seq : seq_t;
  far_active : path_t;
  far_bridged : boolean;
  far_switched : boolean;
  sent : 0 .. FRAMES;
  sent_in_tick : 0 .. FRAMES_PER_TICK;
  restarted : boolean;
  restart_id : frame_t;

  -- paths and time
  line : array [path_t] of line_t;
  now : stamp_t;

  -- near end
  selector : entry_t;
  near_switched : boolean;

  -- ghost state for the checks
  delivered : array [frame_t] of boolean;
  last_delivered : frame_t;
  lost : array [path_t] of boolean;
  led : array [path_t] of boolean;
  quiet_ticks : 0 .. 2;

-- functions

function age(stamp : stamp_t) : stamp_t;
begin
  return (now + STAMP_SIZE - stamp) % STAMP_SIZE;
end;

function allowed(path : path_t) : boolean;
begin
  switch selector.mode
    case ONE_PLUS_ONE: return true;
    case ONE_FOR_ONE: return path = selector.active;
  end;
end;

function in_flight(id : frame_t) : boolean;
begin
  for p : path_t do
    for i : slot_t do
      if i < line[p].count & line[p].slot[i].id = id then
        return true;
      end;
    end;
  end;
  return false;
end;

function older_in_flight(path : path_t; id : frame_t) : boolean;
begin
  for i : slot_t do
    if i < line[path].count & line[path].slot[i].id < id then
      return true;
    end;
  end;
  return false;
end;

procedure push(path : path_t; id : frame_t; seq : seq_t);
begin
  if line[path].count = PATH_DEPTH then
    lost[path] := true;
  else
    line[path].slot[line[path].count].id := id;
    line[path].slot[line[path].count].seq := seq;
    line[path].slot[line[path].count].age := 0;
    line[path].count := line[path].count + 1;
  end;
end;

procedure remove(path : path_t; index : slot_t);
begin
  for i : slot_t do
    if i >= index & i + 1 < line[path].count then
      line[path].slot[i] := line[path].slot[i + 1];
    end;
  end;
  line[path].count := line[path].count - 1;
  undefine line[path].slot[line[path].count];
end;

procedure deliver(id : frame_t);
begin
  assert "frame delivered twice or out of order"
    isundefined(last_delivered) | id > last_delivered;
  delivered[id] := true;
  last_delivered := id;
  quiet_ticks := 0;
end;

-- start: any first sequence number, selector freshly provisioned or in step

ruleset first : seq_t; mode : mode_t; in_step : boolean do
  startstate "provision"
  begin
    undefine far_seq;
    undefine line;
    undefine selector;
    undefine restart_id;
    undefine last_delivered;

    far_seq := first;
    far_active := 0;
    far_bridged := false;
    far_switched := false;
    sent := 0;
    sent_in_tick := 0;
    restarted := false;
    for p : path_t do
      line[p].count := 0;
      lost[p] := false;
      led[p] := false;
    end;
    now := 0;

    selector.valid := true;
    selector.mode := mode;
    selector.active := 0;
    selector.sync := in_step;
    if in_step then
      selector.expected := first;
      selector.stamp := 0;
    end;
    near_switched := false;

    for f : frame_t do
      delivered[f] := false;
    end;
    quiet_ticks := in_step ? 0 : 2;
  end;
end;

-- far-end bridge

rule "bridge sends"
  sent < FRAMES & sent_in_tick < FRAMES_PER_TICK
==>
begin
  if selector.mode = ONE_PLUS_ONE | far_bridged then
    push(0, sent, far_seq);
    push(1, sent, far_seq);
  else
    push(far_active, sent, far_seq);
  end;
  far_seq := (far_seq + 1) % SEQ_SIZE;
  sent := sent + 1;
  sent_in_tick := sent_in_tick + 1;
end;

rule "far end bridges both paths"
  selector.mode = ONE_FOR_ONE & !far_switched & !far_bridged
==>
begin
  far_bridged := true;
end;

rule "far end switches"
  selector.mode = ONE_FOR_ONE & !far_switched
==>
begin
  far_active := 1 - far_active;
  far_bridged := false;
  far_switched := true;
end;

-- A restart is taken only with both paths empty. Old copies still in flight
-- would otherwise be accepted after the new sequence and delivered again.
rule "far end restarts"
  !restarted & sent < FRAMES & line[0].count = 0 & line[1].count = 0
==>
begin
  far_seq := 0;
  restarted := true;
  restart_id := sent;
end;

-- paths

ruleset p : path_t; i : slot_t do
  rule "path loses a copy"
    i < line[p].count
  ==>
  begin
    remove(p, i);
    lost[p] := true;
  end;
end;

rule "coarse tick"
  forall p : path_t do
    forall i : slot_t do
      i < line[p].count -> line[p].slot[i].age < MAX_DELAY
    end
  end
==>
begin
  if selector.sync then
    now := (now + 1) % STAMP_SIZE;
  end;
  sent_in_tick := 0;
  if quiet_ticks < 2 then
    quiet_ticks := quiet_ticks + 1;
  end;
  for p : path_t do
    for i : slot_t do
      if i < line[p].count then
        line[p].slot[i].age := line[p].slot[i].age + 1;
      end;
    end;
  end;

  -- Clear sync once the last accepted frame is two ticks old. Acceptance is
  -- unchanged by it, and it keeps the 3-bit stamp from aliasing to a young age.
  if selector.sync & age(selector.stamp) >= 2 then
    selector.sync := false;
    undefine selector.stamp;
    undefine selector.expected;
    now := 0;
  end;
end;

-- near-end selector

rule "selector switches"
  selector.mode = ONE_FOR_ONE & !near_switched
==>
begin
  selector.active := 1 - selector.active;
  near_switched := true;
end;

ruleset p : path_t do
  rule "selector receives"
    line[p].count > 0
  ==>
  var
    copy : copy_t;
    distance : seq_t;
    accept : boolean;
  begin
    copy := line[p].slot[0];
    remove(p, 0);

    if older_in_flight(1 - p, copy.id) then
      led[p] := true;
    end;

    -- decide
    if !selector.valid then
      error "descriptor for an invalid service";
    elsif !allowed(p) then
      accept := false;
    elsif !selector.sync then
      accept := true;
    else
      distance := (copy.seq + SEQ_SIZE - selector.expected) % SEQ_SIZE;
      if distance < SEQ_HALF then
        accept := true;
      elsif SEQ_SIZE - distance <= LATE_WINDOW & age(selector.stamp) < 2 then
        cover "late copy dropped" true;
        accept := false;
      else
        cover "sequence restarted" true;
        accept := true;
      end;
    end;

    -- check restart recovery
    if restarted & copy.id >= restart_id & allowed(p) & quiet_ticks = 2 then
      assert "restarted far end not followed after two quiet ticks" accept;
    end;

    -- write back and deliver
    if accept then
      selector.sync := true;
      selector.expected := (copy.seq + 1) % SEQ_SIZE;
      deliver(copy.id);

      -- Re-base the clock on the new stamp. Only the age of the stamp is
      -- observable, so this folds eight equivalent states into one.
      now := 0;
      selector.stamp := 0;
    end;
  end;
end;

-- checks

invariant "1+1 loses nothing to a loss on the lagging path"
  selector.mode = ONE_PLUS_ONE & !restarted & !(lost[0] & lost[1])
  & !(lost[0] & led[0]) & !(lost[1] & led[1])
  -> forall f : frame_t do
       f < sent & !in_flight(f) -> delivered[f]
     end;

cover "1+1 loss on the leading path loses a frame"
  selector.mode = ONE_PLUS_ONE & !restarted & !(lost[0] & lost[1])
  & exists f : frame_t do f < sent & !in_flight(f) & !delivered[f] end;

cover "restart followed"
  restarted & !isundefined(last_delivered) & last_delivered >= restart_id;
