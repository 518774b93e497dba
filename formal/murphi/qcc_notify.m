-- qcc notification path: completion source, result queue, write-done pairing and event entries,
-- with the driver's event suppression flags and the cached copy that EVENT_STORE keeps

const
  QUEUES: 2;
  ENTRIES: 1;
  RUNS: 6;
  PENDING: 1;
  SPACE: 1;

  -- CPL_ADVANCE operations out in the core at once (source register to result register)
  CREDITS: 1;

  -- false: one run per decision, a decision waits for its store, and a run
  -- that finds no entry holds its write-done (the design before merged
  -- decisions). true: merged decisions, and a run that finds no entry
  -- notifies at once

  MERGED_DECISIONS: true;

  -- merged decisions only. true: a decision waits until the store register
  -- is empty. false: its store replaces a waiting one (the design before
  -- the refresh read)

  STORE_WAITS: true;

  -- merged decisions only. true: a run notified on its cached flags takes a
  -- free entry when its queue holds none, and that entry reads the driver's
  -- flags again for no run. false: only runs whose cached flags ask for no
  -- notification lead to a read

  REFRESH_READ: true;

  -- merged decisions only. true: a store taken into the source register
  -- marks the runs of its queue whose CPL_ADVANCE went before it, and such
  -- a run never skips its store; an open entry of the queue takes the
  -- stored value as its cached flags. false: every run keeps the flags its
  -- CPL_ADVANCE read (the design before the store marks)

  STORE_MARKS: true;

type
  Queue: 0..QUEUES-1;
  Entry: 0..ENTRIES-1;
  Run: 0..RUNS-1;
  Count: 0..RUNS;
  EntryState: enum {FREE, WAIT, SENT, READY, DECIDED};
  RunSet: array [Run] of boolean;

  EventEntry: record
    state: EntryState;
    queue: Queue;
    member: RunSet;
    covered: RunSet;
    notify: boolean;
    -- the value read and the cached flags are both ENABLE: no store
    enabled: boolean;
    -- the read went out while the driver asked for no notification, and
    -- the driver has not asked for one since
    readsNo: boolean;
    -- earlier design only: the one run that waits for a read of its own
    again: boolean;
    againRun: Run;
  end;

var
  -- Runs move in order, so the places between the staging FIFO and the
  -- write-done pairing are counters of runs that have passed them.
  born: Count;
  loaded: Count;
  issued: Count;
  results: Count;
  taken: Count;
  written: Count;
  paired: Count;

  runQueue: array [Run] of Queue;
  runCachedNotify: array [Run] of boolean;
  runStored: array [Run] of boolean;
  decided: RunSet;

  -- cached event flags, true when they ask for a notification
  cached: array [Queue] of boolean;

  -- queue 0's driver flags, true when they ask for a notification, and
  -- whether a run of queue 0 was notified on a cached ENABLE after the
  -- driver asked for none, while the queue held no entry and an entry was
  -- free. The other queues' reads return any value.
  driverNotify: boolean;
  staleSeen: boolean;

  -- the last value read for queue 0, or its cached flags before any read
  lastRead: boolean;

  storeValid: boolean;
  storeQueue: Queue;
  storeNotify: boolean;

  opStore: boolean;
  opQueue: Queue;
  opNotify: boolean;

  entry: array [Entry] of EventEntry;

procedure FreeEntry(e: Entry);
begin
  undefine entry[e];
  entry[e].state := FREE;
  entry[e].again := false;
  entry[e].enabled := false;
  entry[e].readsNo := false;
  for r: Run do
    entry[e].member[r] := false;
    entry[e].covered[r] := false;
  end;
end;

procedure Decide(r: Run);
begin
  assert r < paired "notification before its write-done";
  assert !decided[r] "second decision for a run";
  decided[r] := true;
end;

function EntryOf(q: Queue): boolean;
begin
  return exists e: Entry do entry[e].state != FREE & entry[e].queue = q end;
end;

function FindEntry(q: Queue): Entry;
begin
  for e: Entry do
    if entry[e].state != FREE & entry[e].queue = q then
      return e;
    end;
  end;
  error "no entry for the queue";
end;

function FreeFound(): boolean;
begin
  return exists e: Entry do entry[e].state = FREE end;
end;

function FirstFree(): Entry;
begin
  for e: Entry do
    if entry[e].state = FREE then
      return e;
    end;
  end;
  error "no free entry";
end;

function Empty(s: RunSet): boolean;
begin
  return forall r: Run do !s[r] end;
end;

procedure StartRound();
begin
  born := 0;
  loaded := 0;
  issued := 0;
  results := 0;
  taken := 0;
  written := 0;
  paired := 0;
  for r: Run do
    undefine runQueue[r];
    undefine runCachedNotify[r];
    runStored[r] := false;
    decided[r] := false;
  end;
  storeValid := false;
  undefine storeQueue;
  undefine storeNotify;
  opStore := false;
  undefine opQueue;
  undefine opNotify;
  for e: Entry do
    FreeEntry(e);
  end;
end;

startstate
begin
  StartRound();
  for q: Queue do
    cached[q] := false;
  end;
  lastRead := false;
  driverNotify := false;
  staleSeen := false;
end;

-- queue 0's driver changes its event suppression flags at any time
rule "driver asks for no notification"
  driverNotify
==>
begin
  driverNotify := false;
end;

rule "driver asks for notification"
  !driverNotify
==>
begin
  driverNotify := true;
  staleSeen := false;
  for e: Entry do
    if entry[e].state != FREE & entry[e].queue = 0 then
      entry[e].readsNo := false;
    end;
  end;
end;

-- front end closes a run
ruleset q: Queue do
  rule "run closes"
    born < RUNS
  ==>
  begin
    runQueue[born] := q;
    born := born + 1;
  end;
end;

-- write-back source register, stores first
rule "store into the source register"
  storeValid & !opStore & loaded = issued
==>
begin
  opStore := true;
  opQueue := storeQueue;
  opNotify := storeNotify;
  if MERGED_DECISIONS & STORE_MARKS then
    for r: Run do
      if r >= paired & r < issued & runQueue[r] = storeQueue then
        runStored[r] := true;
      end;
    end;
    for e: Entry do
      if entry[e].state != FREE & entry[e].queue = storeQueue then
        entry[e].enabled := storeNotify;
      end;
    end;
  end;
  storeValid := false;
  undefine storeQueue;
  undefine storeNotify;
end;

rule "CPL_ADVANCE into the source register"
  !storeValid & !opStore & loaded = issued & loaded < born & loaded - results < CREDITS
==>
begin
  loaded := loaded + 1;
end;

-- arbiter: a CPL_ADVANCE needs room in the result queue
rule "CPL_ADVANCE issues"
  loaded > issued & issued - results < SPACE
==>
begin
  runCachedNotify[issued] := cached[runQueue[issued]];
  issued := issued + 1;
end;

rule "EVENT_STORE issues"
  opStore
==>
begin
  cached[opQueue] := opNotify;
  opStore := false;
  undefine opQueue;
  undefine opNotify;
end;

-- result register, then the used write and the pending entry
rule "result register takes a result"
  issued > results & results = taken
==>
begin
  results := results + 1;
end;

rule "result moves to the used write"
  results > taken & taken - paired < PENDING
==>
begin
  taken := taken + 1;
end;

-- DMA engine, write-dones in write order
rule "write-done returns"
  written < taken & written = paired
==>
begin
  written := written + 1;
end;

-- pairing of the oldest write-done with its run
function Held(): boolean;
var
  q: Queue;
begin
  q := runQueue[paired];
  if runCachedNotify[paired] then
    return false;
  elsif EntryOf(q) then
    return !MERGED_DECISIONS & entry[FindEntry(q)].again;
  else
    return !MERGED_DECISIONS & !FreeFound();
  end;
end;

rule "write-done decided"
  written > paired & !Held()
==>
var
  r: Run;
  q: Queue;
  e: Entry;
begin
  r := paired;
  q := runQueue[r];
  paired := paired + 1;
  if runCachedNotify[r] then
    Decide(r);
    if MERGED_DECISIONS & !EntryOf(q) & FreeFound() then
      if q = 0 & !driverNotify then
        staleSeen := true;
      end;
      if REFRESH_READ then
        e := FirstFree();
        entry[e].state := WAIT;
        entry[e].queue := q;
        entry[e].enabled := !runStored[r];
      end;
    end;
  elsif EntryOf(q) then
    e := FindEntry(q);
    if MERGED_DECISIONS then
      entry[e].member[r] := true;
    else
      entry[e].again := true;
      entry[e].againRun := r;
    end;
  elsif FreeFound() then
    e := FirstFree();
    entry[e].state := WAIT;
    entry[e].queue := q;
    entry[e].member[r] := true;
    entry[e].enabled := false;
  else
    Decide(r);
  end;
  runStored[r] := false;
end;

-- EVENT request and response
ruleset e: Entry do
  rule "EVENT request"
    entry[e].state = WAIT
  ==>
  begin
    entry[e].covered := entry[e].member;
    entry[e].state := SENT;
    entry[e].readsNo := entry[e].queue = 0 & !driverNotify;
  end;

  -- The read sees the driver's flags at some time between request and
  -- response.
  ruleset value: boolean do
    rule "EVENT response"
      entry[e].state = SENT & (!value | !entry[e].readsNo)
    ==>
    begin
      entry[e].notify := value;
      entry[e].state := READY;
      if entry[e].queue = 0 then
        lastRead := value;
      end;
    end;
  end;

  rule "decision"
    entry[e].state = READY & (!MERGED_DECISIONS | !STORE_WAITS | !storeValid)
  ==>
  var
    notify: boolean;
  begin
    -- An entry whose read covered no run never notifies.
    notify := entry[e].notify & (!MERGED_DECISIONS | !Empty(entry[e].covered));
    if MERGED_DECISIONS then
      -- With STORE_WAITS clear, a store still in the register is replaced.
      if !(entry[e].enabled & entry[e].notify) then
        storeValid := true;
        storeQueue := entry[e].queue;
        storeNotify := entry[e].notify;
      end;
      entry[e].enabled := entry[e].notify;
      for r: Run do
        if (notify & entry[e].member[r]) | entry[e].covered[r] then
          Decide(r);
          entry[e].member[r] := false;
        end;
        entry[e].covered[r] := false;
      end;
      if Empty(entry[e].member) then
        FreeEntry(e);
      else
        entry[e].state := WAIT;
      end;
    else
      entry[e].state := DECIDED;
    end;
  end;

  -- earlier design: the entry finishes once its store has a place
  rule "finish"
    entry[e].state = DECIDED & !storeValid
  ==>
  var
    next: Run;
  begin
    storeValid := true;
    storeQueue := entry[e].queue;
    storeNotify := entry[e].notify;
    for r: Run do
      if entry[e].covered[r] then
        Decide(r);
      end;
    end;
    if entry[e].again then
      next := entry[e].againRun;
      for r: Run do
        entry[e].member[r] := (r = next);
        entry[e].covered[r] := false;
      end;
      entry[e].again := false;
      undefine entry[e].againRun;
      entry[e].state := WAIT;
    else
      FreeEntry(e);
    end;
  end;
end;

-- every run decided and the path empty: start again with the cached flags kept
rule "next round"
  born = RUNS & paired = RUNS & (forall r: Run do decided[r] end)
  & !storeValid & !opStore & (forall e: Entry do entry[e].state = FREE end)
==>
begin
  StartRound();
end;

-- properties

invariant "write-done order"
  paired <= written & written <= taken & taken <= results & results <= issued
  & issued <= loaded & loaded <= born;

invariant "result queue within its space"
  issued - results <= SPACE;

invariant "one entry per queue"
  forall e: Entry do forall f: Entry do
    (e != f & entry[e].state != FREE & entry[f].state != FREE) -> entry[e].queue != entry[f].queue
  end end;

cover "write-done finds every entry taken"
  written > paired & !runCachedNotify[paired] & !EntryOf(runQueue[paired]) & !FreeFound();

-- Each of the next two belongs to one behaviour and holds trivially in the other.
cover "third run of a queue held"
  MERGED_DECISIONS | written > paired & Held() & EntryOf(runQueue[paired]);

cover "run merged after its entry's read went out"
  !MERGED_DECISIONS | exists e: Entry do
    entry[e].state = SENT & exists r: Run do entry[e].member[r] & !entry[e].covered[r] end
  end;

cover "decision while a store waits"
  storeValid & exists e: Entry do entry[e].state = READY | entry[e].state = DECIDED end;

-- Once a run is notified on a cached ENABLE that the driver no longer
-- holds, the cached flags follow the driver as soon as the queue's entry and
-- store are gone (Interface, Notification).
invariant "a stale ENABLE is read again"
  (staleSeen & !EntryOf(0) & !(storeValid & storeQueue = 0) & !(opStore & opQueue = 0))
  -> !cached[0];

-- Once queue 0's entry and stores are gone, its cached flags hold the last
-- value read (Interface, Event reads).
invariant "the last value read is cached"
  (!EntryOf(0) & !(storeValid & storeQueue = 0) & !(opStore & opQueue = 0))
  -> cached[0] = lastRead;

cover "store marks a run out at the core"
  !MERGED_DECISIONS | exists r: Run do runStored[r] end;

cover "refresh read while the driver asks for no notification"
  !MERGED_DECISIONS | exists e: Entry do
    entry[e].state = SENT & Empty(entry[e].covered) & entry[e].readsNo
  end;

cover "stale ENABLE seen"
  !MERGED_DECISIONS | staleSeen & cached[0];

invariant "decisions only after write-dones"
  forall r: Run do decided[r] -> r < paired end;

liveness "every write-done is accepted"
  born = RUNS & paired = RUNS;

liveness "every run is decided"
  born = RUNS & (forall r: Run do decided[r] end);
