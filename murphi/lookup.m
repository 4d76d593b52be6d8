-- Lookup pipeline of iommu_ctx_msi, cycle by cycle, on one device-context set

const
  HEADER_COUNT: 3;
  DEVICE_COUNT: 2;
  WAY_COUNT: 2;
  WALK_COUNT: 2;
  CONTEXT_SLOTS: 2;
  CONTEXT_CHANGES: 1;
  BOUNCES: 1;
  LAST_AGE: 5;

type
  Header: 0..HEADER_COUNT - 1;
  HeaderCount: 0..HEADER_COUNT;
  Device: 0..DEVICE_COUNT - 1;
  DeviceOffer: 0..DEVICE_COUNT;
  Way: 0..WAY_COUNT - 1;
  WayRef: 0..WAY_COUNT;
  Walk: 0..WALK_COUNT - 1;
  WalkRef: 0..WALK_COUNT;
  Version: 0..CONTEXT_CHANGES;
  Age: 0..LAST_AGE;
  SlotCount: 0..CONTEXT_SLOTS;

  Where: enum { UNBORN, IN_PIPE, MISSED, REPLAY_READY, NORTH, RESULT_OWED, DONE };
  OpKind: enum { OP_NONE, OP_HEADER, OP_FILL, OP_INVALIDATE, OP_RESULT };
  WalkPhase: enum { WALK_FREE, WALK_READING, WALK_RESPONDING, WALK_READY, WALK_FILLING };

  Op: record
    kind: OpKind;
    header: Header;
    walk: Walk;
    device: Device;
    hit: WayRef;
    install: boolean;
    data_device: Device;
    data_version: Version;
  end;

  CacheWay: record
    valid: boolean;
    tag: Device;
    data_device: Device;
    data_version: Version;
  end;

  WalkEntry: record
    phase: WalkPhase;
    device: Device;
    stale: boolean;
    version: Version;
  end;

var
  -- headers, kept per header for the checks
  arrived: HeaderCount;
  where: array [Header] of Where;
  device: array [Header] of Device;
  first_stage: array [Header] of boolean;
  visible_at_arrival: array [Header] of Version;
  walk_of: array [Header] of WalkRef;
  replaying: array [Header] of boolean;

  -- pipeline, cache set and walker
  pipe: array [Age] of Op;
  cache: array [Way] of CacheWay;
  walks: array [Walk] of WalkEntry;

  -- north side
  context_reserved: SlotCount;
  context_store: SlotCount;
  candidate_busy: boolean;
  result_held: boolean;

  -- memory and invalidation
  memory_version: array [Device] of Version;
  visible_version: array [Device] of Version;
  command_pending: boolean;
  command_device: Device;
  changes_left: 0..CONTEXT_CHANGES;
  bounces_left: 0..BOUNCES;
  idle_phase: boolean;

-- functions

function Busy(a: Age): boolean;
begin
  return pipe[a].kind != OP_NONE;
end;

procedure Vacate(a: Age);
begin
  undefine pipe[a];
  pipe[a].kind := OP_NONE;
end;

-- A header joins the miss buffer while an older header of its device is
-- there or is being replayed, so a hit never passes it. An older replay still
-- ahead of the hit register was granted after this header, so for a replay it
-- is one that went back and came out again behind it.
function DeviceWaiting(d: Device; h: Header): boolean;
begin
  for k: Header do
    if k < h & k < arrived then
      if device[k] = d & (where[k] = MISSED | where[k] = REPLAY_READY | (where[k] = IN_PIPE & replaying[k])) then
        return true;
      end;
    end;
  end;
  return false;
end;

function WalkFor(d: Device): WalkRef;
begin
  for w: Walk do
    if walks[w].phase != WALK_FREE then
      if walks[w].device = d then
        return w;
      end;
    end;
  end;
  return WALK_COUNT;
end;

function FreeWalk(): WalkRef;
begin
  for w: Walk do
    if walks[w].phase = WALK_FREE then
      return w;
    end;
  end;
  return WALK_COUNT;
end;

function OldestReplay(): HeaderCount;
begin
  for h: Header do
    if h < arrived then
      if where[h] = REPLAY_READY then
        return h;
      end;
    end;
  end;
  return HEADER_COUNT;
end;

function OldestUnwalked(): HeaderCount;
begin
  for h: Header do
    if h < arrived then
      if where[h] = MISSED & walk_of[h] = WALK_COUNT then
        return h;
      end;
    end;
  end;
  return HEADER_COUNT;
end;

procedure CheckOrder(h: Header);
begin
  for k: Header do
    if k < h then
      assert !(device[k] = device[h] & where[k] != DONE & where[k] != NORTH & where[k] != RESULT_OWED)
        "header leaves ahead of an older header of its device";
    end;
  end;
end;

-- Miss or join at the hit register
procedure Miss(h: Header);
var w: WalkRef;
var older_missed: boolean;
begin
  w := WalkFor(device[h]);
  older_missed := false;
  for k: Header do
    if k < h then
      if device[k] = device[h] & where[k] = MISSED then
        older_missed := true;
      end;
    end;
  end;
  where[h] := MISSED;
  walk_of[h] := w;
  replaying[h] := false;
  if w = WALK_COUNT & !older_missed & DeviceWaiting(device[h], h) then
    where[h] := REPLAY_READY;
  end;
end;

-- One clock edge

ruleset offer: DeviceOffer; offer_first_stage: boolean; north_ready: boolean;
        walk_step: WalkRef; victim: Way; change: DeviceOffer; bounce: boolean do
  rule "clock edge"
    (offer = DEVICE_COUNT -> !offer_first_stage) &
    (offer != DEVICE_COUNT -> arrived < HEADER_COUNT) &
    (walk_step != WALK_COUNT -> (walks[walk_step].phase = WALK_READING | walks[walk_step].phase = WALK_RESPONDING)) &
    (change != DEVICE_COUNT -> changes_left > 0 & !command_pending) &
    (bounce -> bounces_left > 0) &
    (result_held -> !north_ready)
  ==>
  var h: Header;
  var w: WalkRef;
  var granted: boolean;
  var next: HeaderCount;
  begin

    -- north output: the translation block keeps ready low while it holds
    -- a first-stage result that we have not taken
    if north_ready & context_store > 0 then
      context_store := context_store - 1;
      context_reserved := context_reserved - 1;
      for k: Header do
        if k < arrived then
          if where[k] = NORTH then
            where[k] := DONE;
            if first_stage[k] then
              where[k] := RESULT_OWED;
              result_held := true;
            end;
          end;
        end;
      end;
    end;

    -- walk read: memory is read, and the answer comes back later
    if walk_step != WALK_COUNT then
      if walks[walk_step].phase = WALK_READING then
        walks[walk_step].phase := WALK_RESPONDING;
        walks[walk_step].version := memory_version[walks[walk_step].device];
      else
        walks[walk_step].phase := WALK_READY;
      end;
    end;

    -- age 5: context register
    if pipe[5].kind = OP_HEADER then
      h := pipe[5].header;
      CheckOrder(h);
      where[h] := NORTH;
      context_store := context_store + 1;
      assert context_store <= CONTEXT_SLOTS "context store overflows";
    end;

    -- age 3: data SRAM
    switch pipe[3].kind
    case OP_HEADER:
      h := pipe[3].header;
      assert cache[pipe[3].hit].data_device = device[h] "header leaves with another device's context";
      assert cache[pipe[3].hit].data_version >= visible_at_arrival[h] "header leaves with stale context";
    case OP_FILL:
      if pipe[3].install then
        cache[pipe[3].hit].data_device := pipe[3].data_device;
        cache[pipe[3].hit].data_version := pipe[3].data_version;
      end;
      for k: Header do
        if k < arrived then
          if where[k] = MISSED & walk_of[k] = pipe[3].walk then
            where[k] := REPLAY_READY;
            walk_of[k] := WALK_COUNT;
          end;
        end;
      end;
      undefine walks[pipe[3].walk];
      walks[pipe[3].walk].phase := WALK_FREE;
    else
    end;

    -- age 2: hit register
    if pipe[2].kind = OP_HEADER then
      h := pipe[2].header;
      if pipe[2].hit = WAY_COUNT | DeviceWaiting(device[h], h) then
        Miss(h);
        context_reserved := context_reserved - 1;
        Vacate(2);
      elsif bounce & replaying[h] then
        -- A replay may go back ready at once, as a write replay does when it
        -- finds that it needs a candidate entry.
        bounces_left := bounces_left - 1;
        where[h] := REPLAY_READY;
        replaying[h] := false;
        context_reserved := context_reserved - 1;
        Vacate(2);
      else
        replaying[h] := false;
      end;
    end;

    -- age 1: tag SRAM
    switch pipe[1].kind
    case OP_HEADER:
      pipe[1].hit := WAY_COUNT;
      for v: Way do
        if cache[v].valid & cache[v].tag = pipe[1].device then
          pipe[1].hit := v;
        end;
      end;
    case OP_FILL:
      pipe[1].install := !walks[pipe[1].walk].stale;
      if pipe[1].install then
        cache[pipe[1].hit].valid := true;
        cache[pipe[1].hit].tag := pipe[1].device;
      end;
    case OP_INVALIDATE:
      for v: Way do
        if cache[v].valid & cache[v].tag = pipe[1].device then
          cache[v].valid := false;
        end;
      end;
      for u: Walk do
        if walks[u].phase != WALK_FREE then
          if walks[u].device = pipe[1].device then
            walks[u].stale := true;
          end;
        end;
      end;
    case OP_RESULT:
      where[pipe[1].header] := DONE;
      candidate_busy := false;
    else
    end;

    -- start walks for headers that missed
    next := OldestUnwalked();
    if next != HEADER_COUNT then
      w := FreeWalk();
      if w != WALK_COUNT then
        walks[w].phase := WALK_READING;
        walks[w].device := device[next];
        walks[w].stale := false;
        undefine walks[w].version;
        for k: Header do
          if k < arrived then
            if where[k] = MISSED & walk_of[k] = WALK_COUNT & device[k] = device[next] then
              walk_of[k] := w;
            end;
          end;
        end;
      end;
    end;

    -- advance the pipeline
    for a: Age do
      if a < LAST_AGE then
        pipe[LAST_AGE - a] := pipe[LAST_AGE - a - 1];
      end;
    end;
    Vacate(0);

    -- software writes a context and queues its invalidation
    if change != DEVICE_COUNT then
      changes_left := changes_left - 1;
      memory_version[change] := memory_version[change] + 1;
      command_pending := true;
      command_device := change;
    end;

    -- arbiter: fills, invalidations, replays, first-stage results, headers
    granted := false;
    for u: Walk do
      if !granted & walks[u].phase = WALK_READY then
        granted := true;
        walks[u].phase := WALK_FILLING;
        pipe[0].kind := OP_FILL;
        pipe[0].walk := u;
        pipe[0].device := walks[u].device;
        pipe[0].data_device := walks[u].device;
        pipe[0].data_version := walks[u].version;
        pipe[0].hit := victim;
        for v: Way do
          if cache[v].valid & cache[v].tag = walks[u].device then
            pipe[0].hit := v;
          end;
        end;
      end;
    end;

    if !granted & command_pending then
      granted := true;
      pipe[0].kind := OP_INVALIDATE;
      pipe[0].device := command_device;
      visible_version[command_device] := memory_version[command_device];
      command_pending := false;
      undefine command_device;
    end;

    next := OldestReplay();
    if !granted & next != HEADER_COUNT & context_reserved < CONTEXT_SLOTS then
      granted := true;
      context_reserved := context_reserved + 1;
      where[next] := IN_PIPE;
      walk_of[next] := WALK_COUNT;
      replaying[next] := true;
      pipe[0].kind := OP_HEADER;
      pipe[0].header := next;
      pipe[0].device := device[next];
    end;

    if !granted & result_held then
      for k: Header do
        if !granted & k < arrived then
          if where[k] = RESULT_OWED then
            granted := true;
            result_held := false;
            pipe[0].kind := OP_RESULT;
            pipe[0].header := k;
          end;
        end;
      end;
    end;

    if !granted & offer != DEVICE_COUNT & context_reserved < CONTEXT_SLOTS & !(offer_first_stage & candidate_busy) then
      h := arrived;
      arrived := arrived + 1;
      where[h] := IN_PIPE;
      device[h] := offer;
      first_stage[h] := offer_first_stage;
      visible_at_arrival[h] := visible_version[offer];
      walk_of[h] := WALK_COUNT;
      replaying[h] := false;
      if offer_first_stage then
        candidate_busy := true;
      end;
      context_reserved := context_reserved + 1;
      pipe[0].kind := OP_HEADER;
      pipe[0].header := h;
      pipe[0].device := offer;
    end;
  end;
end;

startstate
begin
  arrived := 0;
  undefine where;
  undefine device;
  undefine first_stage;
  undefine visible_at_arrival;
  undefine walk_of;
  undefine replaying;
  for a: Age do
    undefine pipe[a];
    pipe[a].kind := OP_NONE;
  end;
  for v: Way do
    undefine cache[v];
    cache[v].valid := false;
  end;
  for w: Walk do
    undefine walks[w];
    walks[w].phase := WALK_FREE;
  end;
  context_reserved := 0;
  context_store := 0;
  candidate_busy := false;
  result_held := false;
  for d: Device do
    memory_version[d] := 0;
    visible_version[d] := 0;
  end;
  command_pending := false;
  undefine command_device;
  changes_left := CONTEXT_CHANGES;
  bounces_left := BOUNCES;
  idle_phase := false;
end;

-- Once every header is done the model only marks time. The toggle keeps
-- that final state from being taken for a deadlock, and any other state in
-- which no rule changes anything is one.

rule "drained"
  arrived = HEADER_COUNT & (forall h: Header do where[h] = DONE end)
==>
begin
  idle_phase := !idle_phase;
end;
