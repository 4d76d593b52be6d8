-- MRIF path of iommu_ctx_msi: queue, head re-lookup, tracker and a reordering fabric

const
  MSI_COUNT: 3;
  PTE_COUNT: 2;
  QUEUE_WORDS: 2;
  ENTRY_COUNT: 3;
  PTE_CHANGES: 1;
  CORE_RESETS: 1;
  VERSION_MAX: PTE_CHANGES;

type
  Msi: 0..MSI_COUNT - 1;
  MsiCount: 0..MSI_COUNT;
  Pte: 0..PTE_COUNT - 1;
  Identity: 0..3;
  Doubleword: 0..1;
  Version: 0..VERSION_MAX;
  Slot: 0..QUEUE_WORDS - 1;
  SlotCount: 0..QUEUE_WORDS;
  Entry: 0..ENTRY_COUNT - 1;
  EntryRef: 0..ENTRY_COUNT;

  Mode: enum { MODE_MRIF, MODE_FLAT, MODE_INVALID };
  Outcome: enum { PENDING, OR_AND_NOTICE, FLAT_WRITE, FAULT, LOST };
  Lookup: enum { LOOK_IDLE, LOOK_IN_FLIGHT, LOOK_READY, LOOK_WALKING };
  Result: enum { RESULT_MRIF, RESULT_FLAT, RESULT_FAULT };
  Phase: enum { FREE, WAITING, REQUEST, RESPONSE, ACKED };
  Stale: enum { STALE_NONE, STALE_REQUEST, STALE_RESPONSE };
  Port: enum { PORT_OPEN, PORT_QUIET };
  Software: enum { SW_IDLE, SW_CHANGED, SW_PENDING };

  QueueWord: record
    msi: Msi;
    look: Lookup;
    result: Result;
    version: Version;
    older: boolean;
  end;

  TrackerEntry: record
    phase: Phase;
    mrif: Pte;
    doubleword: Doubleword;
    member: array [Msi] of boolean;
    pred: EntryRef;
    status_ok: boolean;
    older: boolean;
  end;

var
  -- per MSI, kept for the checks only
  arrived: MsiCount;
  msi_pte: array [Msi] of Pte;
  msi_doubleword: array [Msi] of Doubleword;
  msi_version: array [Msi] of Version;
  applied: array [Msi] of boolean;
  outcome: array [Msi] of Outcome;

  -- PTEs in memory and in the MSI PTE cache
  memory_mode: array [Pte] of Mode;
  memory_version: array [Pte] of Version;
  retired: array [Pte] of boolean;
  acked_version: array [Pte] of Version;
  cached: array [Pte] of boolean;
  cache_mode: array [Pte] of Mode;
  cache_version: array [Pte] of Version;

  -- queue, head walk and tracker
  queue: array [Slot] of QueueWord;
  queue_count: SlotCount;
  walk_busy: boolean;
  walk_pte: Pte;
  walk_stale: boolean;
  tracker: array [Entry] of TrackerEntry;
  tail: array [Pte] of EntryRef;

  -- fabric port and core reset
  port: Port;
  stale_tag: array [Entry] of Stale;
  resets_left: 0..CORE_RESETS;

  -- software and invalidation command
  software: Software;
  command_pte: Pte;
  command_retires: boolean;
  changes_left: 0..PTE_CHANGES;

-- helpers

function Born(j: Msi): boolean;
begin
  return j < arrived;
end;

function UsableVersion(j: Msi): boolean;
begin
  return !retired[msi_pte[j]] & msi_version[j] >= acked_version[msi_pte[j]];
end;

function FreeEntry(): EntryRef;
begin
  for e: Entry do
    if tracker[e].phase = FREE then
      return e;
    end;
  end;
  return ENTRY_COUNT;
end;

function AbsorbTarget(m: Pte; d: Doubleword): EntryRef;
begin
  for e: Entry do
    if tracker[e].phase = WAITING & tracker[e].mrif = m & tracker[e].doubleword = d & e = tail[m] then
      return e;
    end;
  end;
  return ENTRY_COUNT;
end;

function CanTrack(j: Msi): boolean;
begin
  return AbsorbTarget(msi_pte[j], msi_doubleword[j]) != ENTRY_COUNT | FreeEntry() != ENTRY_COUNT;
end;

procedure FreeTracker(e: Entry);
begin
  if tail[tracker[e].mrif] = e then
    tail[tracker[e].mrif] := ENTRY_COUNT;
  end;
  undefine tracker[e];
  tracker[e].phase := FREE;
end;

procedure Finish(j: Msi; o: Outcome);
begin
  assert outcome[j] = PENDING "MSI ends twice";
  outcome[j] := o;
end;

procedure Dequeue();
begin
  for s: Slot do
    if s + 1 < queue_count then
      queue[s] := queue[s + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure Track(j: Msi; older: boolean);
var target: EntryRef;
var e: Entry;
var m: Pte;
begin
  m := msi_pte[j];
  target := AbsorbTarget(m, msi_doubleword[j]);
  if target != ENTRY_COUNT then
    tracker[target].member[j] := true;
    tracker[target].older := tracker[target].older | older;
  else
    e := FreeEntry();
    tracker[e].phase := WAITING;
    tracker[e].mrif := m;
    tracker[e].doubleword := msi_doubleword[j];
    for k: Msi do
      tracker[e].member[k] := k = j;
    end;
    tracker[e].pred := ENTRY_COUNT;
    if tail[m] != ENTRY_COUNT then
      if tracker[tail[m]].phase = WAITING | tracker[tail[m]].phase = REQUEST | tracker[tail[m]].phase = RESPONSE then
        tracker[e].pred := tail[m];
      end;
    end;
    tracker[e].older := older;
    tail[m] := e;
  end;
end;

-- An entry's MSIs must not pass an older MSI to the same MRIF that is still
-- queued or sits in an entry that has not issued.
procedure CheckIssueOrder(e: Entry);
var covered: boolean;
begin
  for j: Msi do
    if tracker[e].member[j] then
      for k: Msi do
        if k < j & Born(k) & outcome[k] = PENDING & msi_pte[k] = msi_pte[j] then
          covered := false;
          for f: Entry do
            if tracker[f].phase != FREE then
              if tracker[f].member[k] & (f = e | tracker[f].phase != WAITING) then
                covered := true;
              end;
            end;
          end;
          assert covered "atomic OR issued ahead of an older MSI to the same MRIF";
        end;
      end;
    end;
  end;
end;

procedure CheckApplyOrder(e: Entry);
begin
  for j: Msi do
    if tracker[e].member[j] then
      for k: Msi do
        if k < j & Born(k) & outcome[k] = PENDING & msi_pte[k] = msi_pte[j] then
          assert applied[k] | tracker[e].member[k] "MRIF updated ahead of an older MSI";
        end;
      end;
    end;
  end;
end;

function EffectiveMode(p: Pte): Mode;
begin
  if cached[p] then
    return cache_mode[p];
  end;
  return memory_mode[p];
end;

function EffectiveVersion(p: Pte): Version;
begin
  if cached[p] then
    return cache_version[p];
  end;
  return memory_version[p];
end;

function OlderOutstanding(): boolean;
begin
  for s: Slot do
    if s < queue_count then
      if queue[s].older then
        return true;
      end;
    end;
  end;
  for e: Entry do
    if tracker[e].phase != FREE then
      if tracker[e].older then
        return true;
      end;
    end;
  end;
  return false;
end;

-- MSI arrival
-- The first lookup is taken as one step here. A miss installs the PTE as if
-- its walk had just returned, because the lookup model covers that walk.
-- Once a retiring command has taken effect the device context is gone too,
-- so new MSIs of that device resolve to its new table.

ruleset p: Pte; i: Identity do
  rule "msi arrives"
    arrived < MSI_COUNT & !retired[p] &
    !(software = SW_PENDING & command_retires & command_pte = p) &
    (cached[p] | port = PORT_OPEN) &
    !(EffectiveMode(p) = MODE_FLAT & port = PORT_QUIET) &
    !(EffectiveMode(p) = MODE_MRIF & queue_count = QUEUE_WORDS)
  ==>
  var j: Msi;
  begin
    j := arrived;
    arrived := arrived + 1;
    msi_pte[j] := p;
    msi_doubleword[j] := i / 2;
    msi_version[j] := EffectiveVersion(p);
    applied[j] := false;
    outcome[j] := PENDING;

    if !cached[p] & memory_mode[p] != MODE_INVALID then
      cached[p] := true;
      cache_mode[p] := memory_mode[p];
      cache_version[p] := memory_version[p];
    end;

    switch EffectiveMode(p)
    case MODE_FLAT:
      assert UsableVersion(j) "flat write uses an invalidated PTE";
      Finish(j, FLAT_WRITE);
    case MODE_INVALID:
      Finish(j, FAULT);
    case MODE_MRIF:
      if queue_count = 0 & CanTrack(j) then
        Track(j, false);
      else
        queue[queue_count].msi := j;
        queue[queue_count].look := LOOK_IDLE;
        queue[queue_count].older := false;
        queue_count := queue_count + 1;
      end;
    end;
  end;
end;

-- Queue re-lookups

ruleset s: Slot do
  rule "re-lookup issues"
    s < queue_count & queue[s].look = LOOK_IDLE &
    (forall t: Slot do t < s -> (queue[t].look = LOOK_IN_FLIGHT | queue[t].look = LOOK_READY) end) &
    !walk_busy
  ==>
  begin
    queue[s].look := LOOK_IN_FLIGHT;
  end;

  rule "re-lookup returns"
    s < queue_count & queue[s].look = LOOK_IN_FLIGHT &
    (forall t: Slot do t < s -> queue[t].look = LOOK_READY end)
  ==>
  var p: Pte;
  begin
    p := msi_pte[queue[s].msi];
    if cached[p] then
      queue[s].look := LOOK_READY;
      queue[s].version := cache_version[p];
      if cache_mode[p] = MODE_MRIF then
        queue[s].result := RESULT_MRIF;
      else
        queue[s].result := RESULT_FLAT;
      end;
    else
      queue[s].look := LOOK_WALKING;
      walk_busy := true;
      walk_pte := p;
      walk_stale := false;
      for t: Slot do
        if t > s & t < queue_count then
          queue[t].look := LOOK_IDLE;
          undefine queue[t].result;
          undefine queue[t].version;
        end;
      end;
    end;
  end;
end;

-- Head walk
-- An invalid PTE is not installed, so it ends the word as a fault directly.

ruleset walk_ok: boolean do
  rule "head walk returns"
    walk_busy & port = PORT_OPEN
  ==>
  var s: Slot;
  begin
    assert !retired[walk_pte] "walk reads a retired MSI page table";
    for t: Slot do
      if t < queue_count then
        if queue[t].look = LOOK_WALKING then
          s := t;
        end;
      end;
    end;

    if walk_stale then
      queue[s].look := LOOK_IDLE;
    elsif !walk_ok | memory_mode[walk_pte] = MODE_INVALID then
      queue[s].look := LOOK_READY;
      queue[s].result := RESULT_FAULT;
      queue[s].version := memory_version[walk_pte];
    else
      cached[walk_pte] := true;
      cache_mode[walk_pte] := memory_mode[walk_pte];
      cache_version[walk_pte] := memory_version[walk_pte];
      queue[s].look := LOOK_IDLE;
    end;
    walk_busy := false;
    undefine walk_pte;
    undefine walk_stale;
  end;
end;

-- Queue head leaves

rule "head leaves"
  queue_count > 0 & queue[0].look = LOOK_READY &
  (queue[0].result = RESULT_FAULT |
   (queue[0].result = RESULT_FLAT & port = PORT_OPEN) |
   (queue[0].result = RESULT_MRIF & CanTrack(queue[0].msi)))
==>
var j: Msi;
begin
  j := queue[0].msi;
  msi_version[j] := queue[0].version;
  switch queue[0].result
  case RESULT_FAULT:
    Finish(j, FAULT);
  case RESULT_FLAT:
    assert UsableVersion(j) "flat write uses an invalidated PTE";
    Finish(j, FLAT_WRITE);
  case RESULT_MRIF:
    Track(j, queue[0].older);
  end;
  Dequeue();
end;

-- Tracker and fabric

ruleset e: Entry do
  rule "atomic issues"
    tracker[e].phase = WAITING & tracker[e].pred = ENTRY_COUNT & port = PORT_OPEN
  ==>
  begin
    CheckIssueOrder(e);
    for j: Msi do
      if tracker[e].member[j] then
        assert UsableVersion(j) "atomic OR uses an invalidated PTE";
      end;
    end;
    tracker[e].phase := REQUEST;
  end;

  ruleset ok: boolean do
    rule "fabric performs atomic"
      tracker[e].phase = REQUEST
    ==>
    begin
      if ok then
        CheckApplyOrder(e);
        for j: Msi do
          if tracker[e].member[j] then
            applied[j] := true;
          end;
        end;
      end;
      tracker[e].status_ok := ok;
      tracker[e].phase := RESPONSE;
    end;
  end;

  rule "acknowledge arrives"
    tracker[e].phase = RESPONSE
  ==>
  begin
    for f: Entry do
      if tracker[f].phase != FREE then
        if tracker[f].pred = e then
          tracker[f].pred := ENTRY_COUNT;
        end;
      end;
    end;
    if tracker[e].status_ok then
      tracker[e].phase := ACKED;
    else
      for j: Msi do
        if tracker[e].member[j] then
          Finish(j, FAULT);
        end;
      end;
      FreeTracker(e);
    end;
  end;

  rule "notice issues"
    tracker[e].phase = ACKED & port = PORT_OPEN
  ==>
  begin
    for j: Msi do
      if tracker[e].member[j] then
        assert applied[j] "notice issued before its bitmap update";
        assert UsableVersion(j) "notice uses an invalidated PTE";
        Finish(j, OR_AND_NOTICE);
      end;
    end;
    FreeTracker(e);
  end;

  -- answers to requests sent before the core reset
  rule "fabric performs stale atomic"
    stale_tag[e] = STALE_REQUEST
  ==>
  begin
    stale_tag[e] := STALE_RESPONSE;
  end;

  rule "stale response arrives"
    stale_tag[e] = STALE_RESPONSE
  ==>
  begin
    assert port = PORT_QUIET "response to a request from before the core reset accepted";
    stale_tag[e] := STALE_NONE;
  end;
end;

-- Core reset and quiet period
-- The quiet period is longer than the fabric's longest response time, so it
-- ends only once every request from before the reset has been answered.

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for e: Entry do
    if tracker[e].phase = REQUEST then
      stale_tag[e] := STALE_REQUEST;
    elsif tracker[e].phase = RESPONSE then
      stale_tag[e] := STALE_RESPONSE;
    end;
    undefine tracker[e];
    tracker[e].phase := FREE;
  end;
  for p: Pte do
    tail[p] := ENTRY_COUNT;
    cached[p] := false;
    undefine cache_mode[p];
    undefine cache_version[p];
  end;
  for j: Msi do
    if Born(j) & outcome[j] = PENDING then
      outcome[j] := LOST;
    end;
  end;
  undefine queue;
  queue_count := 0;
  walk_busy := false;
  undefine walk_pte;
  undefine walk_stale;
  port := PORT_QUIET;

  -- the management side repeats a command that the core had taken
  if software = SW_PENDING then
    software := SW_CHANGED;
  end;
end;

rule "quiet period ends"
  port = PORT_QUIET & (forall e: Entry do stale_tag[e] = STALE_NONE end)
==>
begin
  port := PORT_OPEN;
end;

-- Software changes a PTE, then invalidates it

ruleset p: Pte; m: Mode do
  rule "software changes PTE"
    software = SW_IDLE & changes_left > 0 & !retired[p] & memory_mode[p] != m
  ==>
  begin
    changes_left := changes_left - 1;
    memory_mode[p] := m;
    memory_version[p] := memory_version[p] + 1;
    software := SW_CHANGED;
    command_pte := p;
    command_retires := false;
  end;
end;

-- The device moves to another MSI page table. The old page keeps its PTEs
-- until the acknowledgement and is reused for data after it.
ruleset p: Pte do
  rule "software retires MSI page table"
    software = SW_IDLE & changes_left > 0 & !retired[p]
  ==>
  begin
    changes_left := changes_left - 1;
    software := SW_CHANGED;
    command_pte := p;
    command_retires := true;
  end;
end;

rule "invalidation takes effect"
  software = SW_CHANGED
==>
begin
  cached[command_pte] := false;
  undefine cache_mode[command_pte];
  undefine cache_version[command_pte];
  if walk_busy then
    if walk_pte = command_pte then
      walk_stale := true;
    end;
  end;
  for s: Slot do
    if s < queue_count then
      if queue[s].look = LOOK_IN_FLIGHT | queue[s].look = LOOK_READY then
        queue[s].look := LOOK_IDLE;
        undefine queue[s].result;
        undefine queue[s].version;
      end;
      queue[s].older := true;
    end;
  end;
  for e: Entry do
    if tracker[e].phase != FREE then
      tracker[e].older := true;
    end;
  end;
  software := SW_PENDING;
end;

rule "invalidation acknowledged"
  software = SW_PENDING & !OlderOutstanding()
==>
begin
  acked_version[command_pte] := memory_version[command_pte];
  if command_retires then
    retired[command_pte] := true;
  end;
  undefine command_pte;
  undefine command_retires;
  software := SW_IDLE;
end;

startstate
begin
  arrived := 0;
  undefine msi_pte;
  undefine msi_doubleword;
  undefine msi_version;
  undefine applied;
  undefine outcome;
  for p: Pte do
    memory_mode[p] := MODE_MRIF;
    memory_version[p] := 0;
    retired[p] := false;
    acked_version[p] := 0;
    cached[p] := false;
    undefine cache_mode[p];
    undefine cache_version[p];
    tail[p] := ENTRY_COUNT;
  end;
  undefine queue;
  queue_count := 0;
  walk_busy := false;
  undefine walk_pte;
  undefine walk_stale;
  for e: Entry do
    undefine tracker[e];
    tracker[e].phase := FREE;
    stale_tag[e] := STALE_NONE;
  end;
  port := PORT_OPEN;
  resets_left := CORE_RESETS;
  software := SW_IDLE;
  undefine command_pte;
  undefine command_retires;
  changes_left := PTE_CHANGES;
end;

-- Properties

liveness "every MSI leaves"
  forall j: Msi do Born(j) -> outcome[j] != PENDING end;

liveness "every invalidation is acknowledged"
  software = SW_IDLE;
