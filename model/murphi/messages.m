-- SIZES
const
  DEPTH: 2;                  -- STAGING_DEPTH
  THREADS: 2;
  ARGS: 2;                   -- argument words, one per pair
  LINK: 3;                   -- beats in flight between the pins and the checks
  IDS: 2;                    -- message numbers, reused modulo IDS
  FAULT: 0;                  -- 0 for the design, otherwise a seeded fault

type
  Thread: 0..THREADS-1;
  Arg: 0..ARGS-1;
  Count: 0..DEPTH;
  Credits: 0..DEPTH+1;       -- a beat sent without a credit can leave the dispatcher one over
  Slot: 0..DEPTH-1;
  LinkCount: 0..LINK;
  LinkSlot: 0..LINK-1;
  MessageId: 0..IDS-1;

  BeatKind: enum { GOOD, BAD_HEADER };

  Beat: record
    kind: BeatKind;
    credited: boolean;       -- the dispatcher held a credit when it sent the beat
  end;

  Entry: record
    id: MessageId;
    assigned: boolean;
    thread: Thread;
    dropped: boolean;
  end;

  -- Who put a word into an argument register, seen from the thread that owns it
  Word: enum { MESSAGE, OWN, STALE };

-- STATE
var
  -- dispatcher
  dispatcher_credits: Credits;
  uncredited_left: boolean;  -- one beat without a credit may be sent
  bad_header_left: boolean;  -- one beat with a bad header may be sent

  -- link and credit return
  link: array[LinkSlot] of Beat;
  link_count: LinkCount;
  pulses: Credits;           -- credit pulses not yet taken by the dispatcher

  -- ingress and credit counts
  enable: boolean;
  credits_issued: boolean;
  outstanding: Count;
  owed: Count;
  occupancy: Count;          -- the status count
  freed: Count;              -- entries freed, credit not yet owed
  no_credit_error: boolean;
  header_error: boolean;

  -- staging and picker
  queue: array[Slot] of Entry;
  staged: Count;
  pair: Arg;                 -- next pair of the current message
  round_robin: Thread;

  -- full/empty and wait bits
  waiting: array[Thread] of boolean;
  full: array[Thread] of array[Arg] of boolean;

  -- checker state
  word: array[Thread] of array[Arg] of Word;
  wrote: array[Thread] of array[Arg] of boolean;
  started: array[Thread] of boolean;
  holder: array[Thread] of MessageId;
  next_id: MessageId;
  next_pick: MessageId;
  reset_done: boolean;

-- HELPERS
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

function CreditedOnLink(): LinkCount;
var n: LinkCount;
begin
  n := 0;
  for i: LinkSlot do
    if i < link_count & link[i].credited then
      n := n + 1;
    end;
  end;
  return n;
end;

function AnyWaiting(): boolean;
begin
  return exists t: Thread do waiting[t] endexists;
end;

function CurrentLive(): boolean;
begin
  return staged > 0 & queue[0].assigned & (!queue[0].dropped | FAULT = 1);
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

procedure LinkPush(kind: BeatKind; credited: boolean);
begin
  link[link_count].kind := kind;
  link[link_count].credited := credited;
  link_count := link_count + 1;
end;

procedure LinkPop();
begin
  for i: LinkSlot do
    if i + 1 < link_count then
      link[i] := link[i + 1];
    else
      undefine link[i];
    end;
  end;
  link_count := link_count - 1;
end;

procedure Complete();
begin
  for i: Slot do
    if i + 1 < staged then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    end;
  end;
  staged := staged - 1;
  freed := freed + 1;
  if FAULT = 4 then
    occupancy := occupancy - 1;
  end;

  if staged > 0 & queue[0].assigned then
    pair := 0;
  else
    undefine pair;
  end;
end;

procedure ClearCore();
begin
  undefine link;
  link_count := 0;
  pulses := 0;
  if FAULT != 10 then
    dispatcher_credits := 0;
  end;
  credits_issued := false;
  if FAULT != 9 then
    outstanding := 0;
  end;
  owed := 0;
  occupancy := 0;
  freed := 0;
  no_credit_error := false;
  header_error := false;
  undefine queue;
  staged := 0;
  undefine pair;
  round_robin := 0;
  for t: Thread do
    waiting[t] := false;
    started[t] := false;
    undefine holder[t];
    for k: Arg do
      full[t][k] := true;
      undefine word[t][k];
      wrote[t][k] := false;
    end;
  end;
  next_id := 0;
  next_pick := 0;
end;

-- RESET
startstate "power-up"
begin
  enable := false;
  uncredited_left := true;
  bad_header_left := true;
  reset_done := false;
  dispatcher_credits := 0;
  outstanding := 0;
  ClearCore();
end;

-- DISPATCHER
rule "dispatcher sends a message"
  dispatcher_credits > 0 & link_count < LINK
==>
begin
  dispatcher_credits := dispatcher_credits - 1;
  LinkPush(GOOD, true);
end;

rule "dispatcher sends a bad header"
  dispatcher_credits > 0 & link_count < LINK & bad_header_left
==>
begin
  dispatcher_credits := dispatcher_credits - 1;
  bad_header_left := false;
  LinkPush(BAD_HEADER, true);
end;

ruleset kind: BeatKind do
  rule "dispatcher sends without a credit"
    dispatcher_credits = 0 & link_count < LINK & uncredited_left
  ==>
  begin
    uncredited_left := false;
    LinkPush(kind, false);
  end;
end;

rule "dispatcher takes a credit pulse"
  pulses > 0
==>
begin
  if dispatcher_credits = DEPTH & uncredited_left then
    error "credit returned to a dispatcher that already holds STAGING_DEPTH credits";
  end;
  pulses := pulses - 1;
  dispatcher_credits := dispatcher_credits + 1;
end;

-- INGRESS
rule "ingress checks a beat"
  link_count > 0
==>
var beat: Beat;
begin
  beat := link[0];
  LinkPop();

  if outstanding = 0 then
    -- Legal only after a beat without a credit used the credit that was on its way back.
    if beat.credited & uncredited_left then
      error "beat sent with a credit found no outstanding credit";
    end;
    no_credit_error := true;

  elsif beat.kind = BAD_HEADER then
    outstanding := outstanding - 1;
    owed := owed + 1;
    header_error := true;

  else
    outstanding := outstanding - 1;
    if staged = DEPTH then
      error "beat staged into a full buffer";
    end;
    queue[staged].id := next_id;
    queue[staged].assigned := false;
    undefine queue[staged].thread;
    undefine queue[staged].dropped;
    staged := staged + 1;
    occupancy := occupancy + 1;
    next_id := (next_id + 1) % IDS;
  end;
end;

-- CREDITS
rule "initial credits"
  enable & !credits_issued & FAULT != 5
==>
begin
  owed := owed + DEPTH;
  credits_issued := true;
end;

rule "credit pulse"
  owed > 0
==>
begin
  owed := owed - 1;
  outstanding := outstanding + 1;
  pulses := pulses + 1;
end;

rule "freed entry owes a credit"
  freed > 0
==>
begin
  freed := freed - 1;
  owed := owed + 1;
  if FAULT != 4 then
    occupancy := occupancy - 1;
  end;
end;

-- PICKER
rule "picker assigns a message"
  enable & AnyWaiting() & Assigned() < staged & Assigned() < 2
==>
var slot: Slot;
var t: Thread;
begin
  slot := Assigned();
  if FAULT = 7 then
    slot := staged - 1;
  end;
  t := RoundRobin();

  assert queue[slot].id = next_pick "message picked out of arrival order";
  next_pick := (next_pick + 1) % IDS;

  queue[slot].assigned := true;
  queue[slot].thread := t;
  queue[slot].dropped := false;
  if slot = 0 then
    pair := 0;
  end;
  waiting[t] := false;
  round_robin := (t + 1) % THREADS;
  holder[t] := queue[slot].id;
end;

rule "pair granted"
  CurrentLive()
==>
var t: Thread;
begin
  t := queue[0].thread;
  if !full[t][pair] | FAULT = 2 then
    full[t][pair] := true;
    if !isundefined(holder[t]) & holder[t] = queue[0].id then
      word[t][pair] := MESSAGE;
    else
      word[t][pair] := STALE;
    end;
  end;

  if pair = ARGS - 1 then
    Complete();
  else
    pair := pair + 1;
  end;
end;

rule "dropped message completes"
  staged > 0 & queue[0].assigned & queue[0].dropped & FAULT != 6
==>
begin
  Complete();
end;

-- THREADS
ruleset t: Thread do

  rule "thread waits"
    true
  ==>
  begin
    waiting[t] := true;
    started[t] := true;
    undefine holder[t];
    for k: Arg do
      full[t][k] := false;
      undefine word[t][k];
      wrote[t][k] := false;
    end;
    for i: Slot do
      if i < staged & queue[i].assigned & queue[i].thread = t & (i = 0 | FAULT != 8) then
        queue[i].dropped := true;
      end;
    end;
  end;

  ruleset k: Arg do

    -- A not-ready read changes nothing, because the core replays it.
    rule "thread reads an argument"
      started[t]
    ==>
    begin
      if full[t][k] then
        assert word[t][k] != STALE "thread read a word that is neither its own message nor its own write";
        assert !wrote[t][k] | word[t][k] = OWN "thread lost its own write to an argument register";
      end;
    end;

    rule "thread writes an argument"
      started[t]
    ==>
    begin
      if FAULT != 3 then
        full[t][k] := true;
      end;
      word[t][k] := OWN;
      wrote[t][k] := true;
    end;

  end;
end;

-- FIRMWARE AND RESET
rule "enable set"
  !enable
==>
begin
  enable := true;
  if FAULT = 5 then
    owed := owed + DEPTH;
    credits_issued := true;
  end;
end;

rule "enable cleared"
  enable
==>
begin
  enable := false;
end;

-- Core reset is allowed once, so the liveness checks below cannot be met by resetting.
rule "core reset"
  !reset_done
==>
begin
  reset_done := true;
  ClearCore();
end;

-- SAFETY
invariant "credits are conserved"
  credits_issued -> outstanding + owed + occupancy = DEPTH;

invariant "no credits before the first enable"
  !credits_issued -> outstanding + owed + occupancy + pulses = 0;

invariant "outstanding credits are with the dispatcher or on the link"
  !uncredited_left | outstanding = dispatcher_credits + pulses + CreditedOnLink();

invariant "assigned messages lead the buffer"
  forall i: Slot do
    forall j: Slot do
      (i < j & j < staged & queue[j].assigned) -> queue[i].assigned
    endforall
  endforall;

invariant "a waiting thread holds no live message"
  forall i: Slot do
    (i < staged & queue[i].assigned & !queue[i].dropped) -> !waiting[queue[i].thread]
  endforall;

invariant "a thread holds at most one live message"
  forall i: Slot do
    forall j: Slot do
      (i < j & j < staged & queue[i].assigned & queue[j].assigned
        & !queue[i].dropped & !queue[j].dropped) -> queue[i].thread != queue[j].thread
    endforall
  endforall;

-- PROGRESS
liveness "staging drains and every credit comes back"
  staged = 0 & freed = 0 & owed = 0 & pulses = 0 & link_count = 0;

liveness "a waiting thread takes a staged message"
  !(AnyWaiting() & Assigned() < staged);

-- REACHED
cover "next message assigned" staged = 2 & queue[1].assigned;
cover "current message dropped" staged > 0 & queue[0].assigned & queue[0].dropped;
cover "next message dropped" staged = 2 & queue[1].assigned & queue[1].dropped;
cover "pair meets the thread's own write" CurrentLive() & wrote[queue[0].thread][pair];
cover "both link errors" no_credit_error & header_error;
cover "beat without a credit dropped" no_credit_error & !header_error;
cover "full buffer with enable clear" staged = DEPTH & !enable;
cover "reset with a message staged" reset_done & staged > 0;
