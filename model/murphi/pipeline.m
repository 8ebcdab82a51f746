-- SIZES
const
  THREADS: 2;
  DEPTH: 2;                  -- STAGING_DEPTH
  FAULT: 0;                  -- 0 for the design, otherwise a seeded fault

type
  Thread: 0..THREADS-1;
  Half: 0..1;                -- a0 in bits 31:0, a1 in bits 63:32
  Slot: 0..DEPTH-1;
  Count: 0..DEPTH;

  -- XN stands for every register outside x0 and a0-a7
  Register: enum { A0, A1, XN };

  -- INIT is the power-up contents, MESSAGE any message word, VALUE_A and VALUE_B writeback data
  Data: enum { INIT, MESSAGE, VALUE_A, VALUE_B };

  Choice: 0..3*THREADS;      -- none, or a0, a1, xN of a thread
  WaitChoice: 0..THREADS;    -- a thread, or none

  Request: record
    valid: boolean;
    thread: Thread;
    register: Register;
  end;

  Cell: record
    data: Data;
    fresh: boolean;          -- written since the owner's last wait
  end;

  WriteKind: enum { WRITEBACK, PAIR };

  Write: record
    valid: boolean;
    kind: WriteKind;
    thread: Thread;
    register: Register;              -- writeback
    mask: array[Half] of boolean;    -- pair
    data: Data;
    fresh: boolean;
  end;

  Entry: record
    assigned: boolean;
    thread: Thread;
    dropped: boolean;
    live: boolean;           -- no wait of its thread since the pick
  end;

-- STATE
var
  -- write pipe and read lookup
  write_stage: Write;                                 -- granted, written at the next edge
  lookup: array[Thread] of array[Half] of boolean;    -- ready, as registered at R+2

  -- full/empty and wait bits
  full: array[Thread] of array[Half] of boolean;
  waiting: array[Thread] of boolean;

  -- staging and picker
  queue: array[Slot] of Entry;
  staged: Count;
  round_robin: Thread;

  -- register file macro
  argument: array[Thread] of array[Half] of Cell;
  other: array[Thread] of Data;

  -- checker state
  expected_full: array[Thread] of array[Half] of boolean;
  own: array[Thread] of array[Half] of boolean;
  started: array[Thread] of boolean;

-- HELPERS
function IsArgument(r: Register): boolean;
begin
  return r != XN;
end;

function HalfOf(r: Register): Half;
begin
  return (r = A1 ? 1 : 0);
end;

procedure Decode(var request: Request; choice: Choice);
begin
  undefine request;
  request.valid := choice != 0;
  if choice != 0 then
    request.thread := (choice - 1) / 3;
    switch (choice - 1) % 3
      case 0: request.register := A0;
      case 1: request.register := A1;
    else
      request.register := XN;
    endswitch;
  end;
end;

function Assigned(): Count;
var n: Count;
begin
  n := 0;
  for i: Slot do
    if i < staged & queue[i].assigned then
      n := n + 1;
    end;
  end;
  return n;
end;

function AnyWaiting(): boolean;
begin
  return exists t: Thread do waiting[t] endexists;
end;

-- First waiting thread at or after the pointer
function RoundRobin(): Thread;
var t: Thread;
begin
  t := round_robin;
  while !waiting[t] do
    t := (t + 1) % THREADS;
  end;
  return t;
end;

function Hits(t: Thread; r: Register): boolean;
begin
  if !write_stage.valid | write_stage.thread != t then
    return false;
  elsif write_stage.kind = WRITEBACK then
    return write_stage.register = r;
  else
    return IsArgument(r) & write_stage.mask[HalfOf(r)];
  end;
end;

function Through(t: Thread; r: Register): boolean;
begin
  return Hits(t, r) & FAULT != 6;
end;

-- RESET
startstate "core reset"
begin
  undefine write_stage;
  write_stage.valid := false;

  undefine queue;
  staged := 0;
  round_robin := 0;

  for t: Thread do
    waiting[t] := false;
    started[t] := false;
    other[t] := INIT;
    for h: Half do
      full[t][h] := true;
      lookup[t][h] := true;
      expected_full[t][h] := true;
      own[t][h] := false;
      argument[t][h].data := INIT;
      argument[t][h].fresh := false;
    end;
  end;
end;

-- CORE CLOCK
-- Each request is chosen at the edge where it first acts: a writeback at its grant (T+2)
-- and a wait where it takes effect (W+2). The pin registers in front of those edges are
-- pure delays in the base revision, so they are left out. Reads are checked below.
ruleset write_choice: Choice;
        wait_choice: WaitChoice;
        data_choice: Data;
        stage: boolean do
rule "core clock edge"
  (data_choice = VALUE_A | data_choice = VALUE_B & write_choice != 0 & (write_choice - 1) % 3 = 2)
  & (!stage | staged < DEPTH)
==>
var write: Request;
var wait_now: boolean;
var waiter: Thread;
var current: boolean;
var owner: Thread;
var drop_current: boolean;
var grant: boolean;
var completes: boolean;
var mask: array[Half] of boolean;
var pick: boolean;
var picked: Thread;
var slot: Slot;
var set_now: boolean;
var clear_now: boolean;
var design_set: boolean;
var next_full: array[Thread] of array[Half] of boolean;
var next_expected: array[Thread] of array[Half] of boolean;
var t: Thread;
begin
  Decode(write, write_choice);
  wait_now := wait_choice != THREADS;
  if wait_now then
    waiter := wait_choice;
  end;

  -- PORT AND PICKER
  current := staged > 0 & queue[0].assigned;
  if current then
    owner := queue[0].thread;
  end;
  drop_current := current & (queue[0].dropped | wait_now & waiter = owner) & FAULT != 1;
  grant := current & !drop_current & !write.valid;
  completes := grant | drop_current;
  for k: Half do
    mask[k] := grant & (!full[owner][k] | FAULT = 2);
  end;

  pick := AnyWaiting() & Assigned() < staged
          & Assigned() - (completes ? 1 : 0) < 2;
  if pick then
    picked := RoundRobin();
    slot := Assigned();
  end;

  cover "pair held off by a writeback" current & !drop_current & write.valid;
  cover "thread waits while its pair is pending" current & !queue[0].dropped & wait_now & waiter = owner;
  cover "wait and pick of one thread at one edge" pick & wait_now & picked = waiter;
  cover "completion and pick at one edge" completes & pick;
  cover "writeback and wait of one thread at one edge"
    write.valid & IsArgument(write.register) & wait_now & write.thread = waiter;

  -- FULL BITS AND LOOKUP AT R+2
  for u: Thread do
    for k: Half do
      set_now := write.valid & write.thread = u & IsArgument(write.register)
                   & HalfOf(write.register) = k
                 | grant & owner = u & mask[k];
      clear_now := wait_now & waiter = u;

      design_set := set_now;
      if FAULT = 3 then
        design_set := grant & owner = u & mask[k];
      elsif FAULT = 4 then
        design_set := Hits(u, (k = 0 ? A0 : A1));
      end;

      next_expected[u][k] := !clear_now & (set_now | expected_full[u][k]);
      next_full[u][k] := !clear_now & (design_set | full[u][k]);

      if FAULT = 5 then
        lookup[u][k] := full[u][k] | grant & owner = u & mask[k];
      else
        lookup[u][k] := next_full[u][k];
      end;
    end;
  end;

  -- MACRO WRITE
  if write_stage.valid then
    t := write_stage.thread;
    if write_stage.kind = PAIR then
      for k: Half do
        if write_stage.mask[k] then
          argument[t][k].data := MESSAGE;
          argument[t][k].fresh := write_stage.fresh;
        end;
      end;
    elsif write_stage.register = XN then
      other[t] := write_stage.data;
    else
      argument[t][HalfOf(write_stage.register)].data := write_stage.data;
      argument[t][HalfOf(write_stage.register)].fresh := write_stage.fresh;
    end;
  end;

  -- GRANT
  undefine write_stage;
  write_stage.valid := write.valid | grant;
  if write.valid then
    write_stage.kind := WRITEBACK;
    write_stage.thread := write.thread;
    write_stage.register := write.register;
    write_stage.data := data_choice;
    write_stage.fresh := !(wait_now & waiter = write.thread);
  elsif grant then
    write_stage.kind := PAIR;
    write_stage.thread := owner;
    write_stage.mask := mask;
    write_stage.data := MESSAGE;
    write_stage.fresh := queue[0].live & !(wait_now & waiter = owner);
  end;

  -- WAITS
  if write.valid & IsArgument(write.register) then
    own[write.thread][HalfOf(write.register)] := true;
  end;
  if wait_now then
    waiting[waiter] := true;
    started[waiter] := true;
    for k: Half do
      own[waiter][k] := false;
    end;
    for i: Slot do
      if i < staged & queue[i].assigned & queue[i].thread = waiter then
        queue[i].live := false;
        if FAULT != 1 then
          queue[i].dropped := true;
        end;
      end;
    end;
  end;
  full := next_full;
  expected_full := next_expected;

  -- Undefine a half that reads not-ready, to keep its stale contents out of the state.
  for u: Thread do
    for k: Half do
      if !full[u][k] & !expected_full[u][k] & !lookup[u][k] then
        undefine argument[u][k];
      end;
    end;
  end;

  -- COMPLETION AND PICK
  if completes then
    for i: Slot do
      if i + 1 < staged then
        queue[i] := queue[i + 1];
      else
        undefine queue[i];
      end;
    end;
    staged := staged - 1;
    if pick then
      slot := slot - 1;
    end;
  end;

  if pick then
    queue[slot].assigned := true;
    queue[slot].thread := picked;
    queue[slot].dropped := false;
    queue[slot].live := true;
    waiting[picked] := false;
    round_robin := (picked + 1) % THREADS;
  end;

  if stage then
    queue[staged].assigned := false;
    undefine queue[staged].thread;
    undefine queue[staged].dropped;
    undefine queue[staged].live;
    staged := staged + 1;
  end;
end;
end;

-- READS
-- A read changes no state, so every address is checked at every edge instead of carrying
-- one read down the pipe. The state after edge R+2 holds the lookup, and the macro read
-- and write-through at R+3 see the macro and the write stage as they are after R+2.
invariant "not-ready is the full bit just after edge R+2"
  forall t: Thread do forall h: Half do
    lookup[t][h] = expected_full[t][h]
  endforall endforall;

invariant "read returns every write made by edge R+3"
  forall t: Thread do
    (Hits(t, XN) -> (Through(t, XN) | other[t] = write_stage.data))
    & forall h: Half do
      lookup[t][h] & !Through(t, (h = 0 ? A0 : A1))
        -> !isundefined(argument[t][h].data)
           & (!Hits(t, (h = 0 ? A0 : A1)) | argument[t][h].data = write_stage.data)
    endforall
  endforall;

invariant "ready argument read returns no word from before the last wait"
  forall t: Thread do forall h: Half do
    started[t] & lookup[t][h]
      -> (Through(t, (h = 0 ? A0 : A1)) ? write_stage.fresh : argument[t][h].fresh)
  endforall endforall;

invariant "message pair never overwrites the thread's own write"
  forall t: Thread do forall h: Half do
    own[t][h] & lookup[t][h]
      -> (Through(t, (h = 0 ? A0 : A1)) ? write_stage.data : argument[t][h].data) != MESSAGE
  endforall endforall;

-- REACHED
cover "ready read meets a write of its register at R+3"
  exists t: Thread do exists h: Half do
    lookup[t][h] & Hits(t, (h = 0 ? A0 : A1))
  endexists endexists;
cover "pair skips a half the thread wrote"
  write_stage.valid & write_stage.kind = PAIR & write_stage.mask[0] != write_stage.mask[1];
cover "next message dropped"
  staged = 2 & queue[1].assigned & queue[1].dropped;
cover "ready argument read after a wait"
  exists t: Thread do exists h: Half do started[t] & lookup[t][h] endexists endexists;
