-- Walk, fill and invalidation messages of one bank, the top and the walker

const
  LOOKUPS: 2;
  ENTRIES: 2;
  ANSWER_PLACES: 1;
  FILL_PLACES: 1;
  POISON_LIMIT: 3;

type
  LookupId: scalarset(LOOKUPS);
  Entry: scalarset(ENTRIES);
  AnswerPlace: scalarset(ANSWER_PLACES);
  FillPlace: 0..FILL_PLACES-1;
  FillCount: 0..FILL_PLACES;
  Version: 0..1;
  PoisonCount: 0..POISON_LIMIT;
  Access: enum { Load, Store };
  Size: enum { Size4K, Size2M, Fault };

  -- The page table holds one mapping of one page. An OS change moves it
  -- from version 0 to version 1 in the guest tables or in the host tables.
  TableChange: enum { Unchanged, GuestChanged, HostChanged };

  -- All and VMID remove the same entries of the one VMID modelled, so one
  -- value stands for both.
  InvKind: enum { InvAll, InvVmidOther, InvAddrSame, InvAddrOther,
                  InvGpaSame, InvGpaOther };

  Cached: record
    valid: boolean;
    version: Version;
  end;

  EntryState: enum { EntryIdle, EntryOffered, EntryWalking, EntryAnswering };

  QueueEntry: record
    state: EntryState;
    acc: Access;
    size: Size;
    version: Version;
    before_inv: boolean;
  end;

  WalkState: enum { WalkIdle, WalkHeld, WalkIssued };

  WalkRow: record
    state: WalkState;
    acc: Access;
    poisoned: boolean;
    count: PoisonCount;
    delayed: boolean;
    stale_probe: boolean;
    pwc_used: boolean;
    pwc_version: Version;
    s2_used: boolean;
    s2_version: Version;
    deferrals: 0..2;
  end;

  WalkerState: enum { WalkerIdle, WalkerStarted, WalkerRead };

  WalkerRow: record
    state: WalkerState;
    acc: Access;
    pwc_used: boolean;
    pwc_version: Version;
    s2_used: boolean;
    s2_version: Version;
    version: Version;
    s2_sent: boolean;
    pwc_sent: boolean;
  end;

  FillBeat: record
    entry: Entry;
    size: Size;
    version: Version;
  end;

  Answer: record
    valid: boolean;
    id: LookupId;
    size: Size;
    version: Version;
    acc: Access;
    before_inv: boolean;
  end;

  L1Row: record
    waiting: boolean;
    acc: Access;
    need_new: boolean;
  end;

var
  -- page table and ghost state
  change: TableChange;
  old_killed: boolean;
  old_dead: boolean;

  -- L1 TLBs
  l1: array [LookupId] of L1Row;

  -- bank
  bank_4k: Cached;
  queue: array [Entry] of QueueEntry;
  waiter: array [LookupId] of record valid: boolean; entry: Entry; end;
  retry: array [LookupId] of record valid: boolean; acc: Access; end;

  -- top
  top_2m: Cached;
  top_s2: Cached;
  top_pwc: Cached;
  walk: array [Entry] of WalkRow;
  fill: array [FillPlace] of FillBeat;
  fill_count: FillCount;
  answer: array [AnswerPlace] of Answer;

  -- invalidation in progress
  inv_busy: boolean;
  inv_kind: InvKind;
  inv_kills_old: boolean;

  -- walker
  walker: array [Entry] of WalkerRow;

function Current(): Version;
begin
  if change = Unchanged then
    return 0;
  end;
  return 1;
end;

function Faults(version: Version; acc: Access): boolean;
begin
  -- version 0 maps the page read-only, version 1 read-write
  return version = 0 & acc = Store;
end;

-- Invalidation kinds against the one page and VMID of the model

function Poisons(kind: InvKind): boolean;
begin
  return kind != InvVmidOther;
end;

function RemovesCombined(kind: InvKind): boolean;
begin
  return kind = InvAll | kind = InvAddrSame | kind = InvGpaSame | kind = InvGpaOther;
end;

function RemovesStageTwo(kind: InvKind): boolean;
begin
  return kind = InvAll | kind = InvGpaSame;
end;

function RemovesPartial(kind: InvKind): boolean;
begin
  return kind != InvVmidOther;
end;

function KillsOld(kind: InvKind): boolean;
begin
  switch change
  case GuestChanged:
    return kind = InvAll | kind = InvAddrSame;
  case HostChanged:
    return kind = InvAll | kind = InvGpaSame;
  else
    return false;
  end;
end;

function BankBusy(): boolean;
begin
  return exists e: Entry do queue[e].state = EntryAnswering end;
end;

function AnswersPending(): boolean;
begin
  return exists p: AnswerPlace do answer[p].valid end;
end;

function FreeEntry(): boolean;
begin
  return exists e: Entry do queue[e].state = EntryIdle end;
end;

procedure ClearCached(var c: Cached);
begin
  c.valid := false;
  undefine c.version;
end;

procedure WriteCached(var c: Cached; version: Version);
begin
  c.valid := true;
  c.version := version;
end;

-- Response checks

procedure Respond(id: LookupId; version: Version; walked: boolean;
                  size: Size; acc: Access);
begin
  assert l1[id].waiting "response to a lookup that is not waiting";
  if walked then
    assert acc = l1[id].acc "answer from a walk of another access type";
    assert (size = Fault) = Faults(version, acc) "fault does not match the walked version";
  end;
  assert !(old_dead & version = 0) "removed translation answered after inv_done";
  assert !(l1[id].need_new & version = 0) "lookup after the invalidation got the removed translation";
  l1[id].waiting := false;
  undefine l1[id].acc;
  undefine l1[id].need_new;
end;

-- Lookup slot: arrays, then merge, allocate or park

procedure Lookup(id: LookupId; acc: Access);
var
  placed: boolean;
begin
  if bank_4k.valid then
    Respond(id, bank_4k.version, false, Size4K, acc);
  elsif top_2m.valid then
    Respond(id, top_2m.version, false, Size2M, acc);
  else
    placed := false;

    -- merge into a walk of the same page and access type
    for e: Entry do
      if !placed
       & (queue[e].state = EntryOffered | queue[e].state = EntryWalking)
       & queue[e].acc = acc then
        waiter[id].valid := true;
        waiter[id].entry := e;
        placed := true;
      end;
    end;

    -- allocate
    for e: Entry do
      if !placed & queue[e].state = EntryIdle then
        queue[e].state := EntryOffered;
        queue[e].acc := acc;
        waiter[id].valid := true;
        waiter[id].entry := e;
        placed := true;
      end;
    end;

    -- park
    if !placed then
      retry[id].valid := true;
      retry[id].acc := acc;
    end;
  end;
end;

procedure Probe(e: Entry);
begin
  walk[e].pwc_used := top_pwc.valid;
  if top_pwc.valid then
    walk[e].pwc_version := top_pwc.version;
  else
    undefine walk[e].pwc_version;
  end;
  walk[e].s2_used := top_s2.valid;
  if top_s2.valid then
    walk[e].s2_version := top_s2.version;
  else
    undefine walk[e].s2_version;
  end;
end;

startstate
begin
  change := Unchanged;
  old_killed := false;
  old_dead := false;

  for i: LookupId do
    l1[i].waiting := false;
    undefine l1[i].acc;
    undefine l1[i].need_new;
    waiter[i].valid := false;
    undefine waiter[i].entry;
    retry[i].valid := false;
    undefine retry[i].acc;
  end;

  ClearCached(bank_4k);
  ClearCached(top_2m);
  ClearCached(top_s2);
  ClearCached(top_pwc);

  for e: Entry do
    undefine queue[e];
    queue[e].state := EntryIdle;
    undefine walk[e];
    walk[e].state := WalkIdle;
    walk[e].poisoned := false;
    walk[e].count := 0;
    walk[e].delayed := false;
    walk[e].stale_probe := false;
    walk[e].deferrals := 0;
    undefine walker[e];
    walker[e].state := WalkerIdle;
  end;

  undefine fill;
  fill_count := 0;
  for p: AnswerPlace do
    undefine answer[p];
    answer[p].valid := false;
  end;

  inv_busy := false;
  undefine inv_kind;
  inv_kills_old := false;
end;

-- Page table

ruleset c: TableChange do
  rule "page table changes"
    change = Unchanged & c != Unchanged
  ==>
  begin
    change := c;
  end;
end;

-- L1 TLBs

ruleset id: LookupId; acc: Access do
  rule "lookup"
    !l1[id].waiting
  ==>
  begin
    l1[id].waiting := true;
    l1[id].acc := acc;
    l1[id].need_new := old_killed;
    Lookup(id, acc);
  end;
end;

ruleset id: LookupId do
  rule "replay parked miss"
    retry[id].valid & FreeEntry()
  ==>
  var
    acc: Access;
  begin
    acc := retry[id].acc;
    retry[id].valid := false;
    undefine retry[id].acc;
    Lookup(id, acc);
  end;
end;

-- Walk unit

ruleset e: Entry do
  rule "top takes walk request"
    queue[e].state = EntryOffered
  ==>
  begin
    assert walk[e].state = WalkIdle "walk request for an ID already in flight";
    queue[e].state := EntryWalking;
    walk[e].state := WalkHeld;
    walk[e].acc := queue[e].acc;
    Probe(e);

    -- a probe during an invalidation may read entries that it is about to remove
    walk[e].delayed := inv_busy;
    walk[e].stale_probe := inv_busy;
    walk[e].deferrals := 0;
  end;

  rule "top probes held walk again"
    walk[e].state = WalkHeld & walk[e].stale_probe & !inv_busy
  ==>
  begin
    Probe(e);
    walk[e].stale_probe := false;
  end;

  rule "top issues walk"
    walk[e].state = WalkHeld & !walk[e].stale_probe & !inv_busy
  ==>
  begin
    assert walker[e].state = WalkerIdle "walk issued while the same ID is at the walker";
    assert !(exists p: FillPlace do p < fill_count & fill[p].entry = e end)
      "walk issued while a final beat of the same ID is queued";
    walk[e].state := WalkIssued;
    walk[e].delayed := false;
    walk[e].deferrals := 0;
    walker[e].state := WalkerStarted;
    walker[e].acc := walk[e].acc;
    walker[e].pwc_used := walk[e].pwc_used;
    if walk[e].pwc_used then
      walker[e].pwc_version := walk[e].pwc_version;
    end;
    walker[e].s2_used := walk[e].s2_used;
    if walk[e].s2_used then
      walker[e].s2_version := walk[e].s2_version;
    end;
    walker[e].s2_sent := false;
    walker[e].pwc_sent := false;
    undefine walk[e].pwc_used;
    undefine walk[e].pwc_version;
    undefine walk[e].s2_used;
    undefine walk[e].s2_version;
  end;
end;

-- Walker

ruleset e: Entry do
  rule "walker reads the tables"
    walker[e].state = WalkerStarted
  ==>
  var
    stale: boolean;
  begin
    -- a cached pointer or stage-two entry of version 0 leads the walk to the old mapping
    stale := (change = GuestChanged & walker[e].pwc_used & walker[e].pwc_version = 0)
           | (change = HostChanged & walker[e].s2_used & walker[e].s2_version = 0);
    if stale then
      walker[e].version := 0;
    else
      walker[e].version := Current();
    end;
    walker[e].state := WalkerRead;
  end;

  rule "stage-two beat"
    walker[e].state = WalkerRead & !walker[e].s2_sent
  ==>
  begin
    assert walk[e].state = WalkIssued "stage-two beat of a walk that is not outstanding";
    walker[e].s2_sent := true;
    if !walk[e].poisoned then
      WriteCached(top_s2, walker[e].version);
    end;
  end;

  rule "partial-walk beat"
    walker[e].state = WalkerRead & !walker[e].pwc_sent
  ==>
  begin
    assert walk[e].state = WalkIssued "partial-walk beat of a walk that is not outstanding";
    walker[e].pwc_sent := true;
    if !walk[e].poisoned then
      WriteCached(top_pwc, walker[e].version);
    end;
  end;
end;

ruleset e: Entry; large: boolean do
  rule "final beat taken"
    walker[e].state = WalkerRead & fill_count < FILL_PLACES
  ==>
  begin
    assert walk[e].state = WalkIssued "final beat of a walk that is not outstanding";
    fill[fill_count].entry := e;
    if Faults(walker[e].version, walker[e].acc) then
      fill[fill_count].size := Fault;
    elsif large then
      fill[fill_count].size := Size2M;
    else
      fill[fill_count].size := Size4K;
    end;
    fill[fill_count].version := walker[e].version;
    fill_count := fill_count + 1;
    undefine walker[e];
    walker[e].state := WalkerIdle;
  end;
end;

-- Fill slot: the walk table is read as the slot is granted

rule "fill slot"
  fill_count > 0
==>
var
  e: Entry;
  beat: FillBeat;
begin
  beat := fill[0];
  for p: FillPlace do
    if p + 1 < fill_count then
      fill[p] := fill[p + 1];
    end;
  end;
  fill_count := fill_count - 1;
  undefine fill[fill_count];

  e := beat.entry;
  assert walk[e].state = WalkIssued "fill slot for a walk that is not outstanding";
  assert queue[e].state = EntryWalking "fill for a miss-queue entry that is not walking";

  if walk[e].poisoned then
    -- write nothing, answer nobody, offer the walk again
    queue[e].state := EntryOffered;
  else
    switch beat.size
    case Size4K:
      WriteCached(bank_4k, beat.version);
    case Size2M:
      WriteCached(top_2m, beat.version);
    else
    end;
    walk[e].count := 0;
    queue[e].state := EntryAnswering;
    queue[e].size := beat.size;
    queue[e].version := beat.version;
    queue[e].before_inv := false;
  end;

  walk[e].state := WalkIdle;
  walk[e].poisoned := false;
  undefine walk[e].acc;
end;

-- Waiter answers, one at a time, into the top's answer buffer

ruleset id: LookupId; p: AnswerPlace do
  rule "bank answers a waiter"
    waiter[id].valid & queue[waiter[id].entry].state = EntryAnswering & !answer[p].valid
  ==>
  var
    e: Entry;
  begin
    e := waiter[id].entry;
    answer[p].valid := true;
    answer[p].id := id;
    answer[p].size := queue[e].size;
    answer[p].version := queue[e].version;
    answer[p].acc := queue[e].acc;
    answer[p].before_inv := queue[e].before_inv;
    waiter[id].valid := false;
    undefine waiter[id].entry;
    if !(exists i: LookupId do waiter[i].valid & waiter[i].entry = e end) then
      undefine queue[e];
      queue[e].state := EntryIdle;
    end;
  end;
end;

ruleset p: AnswerPlace do
  rule "top drives a waiter answer"
    answer[p].valid
  ==>
  begin
    Respond(answer[p].id, answer[p].version, true, answer[p].size, answer[p].acc);
    undefine answer[p];
    answer[p].valid := false;
  end;
end;

-- Invalidation source and the block's handling of it

ruleset kind: InvKind do
  rule "invalidation accepted"
    !inv_busy

    -- a walk poisoned three times holds inv_ready low while it is outstanding
    & !(exists e: Entry do
          walk[e].state = WalkIssued & walk[e].count = POISON_LIMIT & !walk[e].poisoned
        end)

    -- a walk held across one invalidation is issued before the next is taken
    & !(exists e: Entry do walk[e].state = WalkHeld & walk[e].delayed end)
  ==>
  begin
    inv_busy := true;
    inv_kind := kind;
    inv_kills_old := KillsOld(kind);
    if inv_kills_old then
      old_killed := true;
    end;

    -- poison walks and mark held requests for a new probe
    for e: Entry do
      if walk[e].state = WalkIssued & Poisons(kind) & !walk[e].poisoned then
        assert walk[e].count < POISON_LIMIT "walk poisoned more than three times";
        walk[e].poisoned := true;
        walk[e].count := walk[e].count + 1;
      end;
      if walk[e].state = WalkHeld then
        assert walk[e].deferrals < 1 "held walk delayed by a second invalidation";
        walk[e].deferrals := walk[e].deferrals + 1;
        walk[e].delayed := true;
        walk[e].stale_probe := true;
      end;
    end;

    -- answers from final beats taken before the invalidation
    for e: Entry do
      if queue[e].state = EntryAnswering then
        queue[e].before_inv := true;
      end;
    end;
    for p: AnswerPlace do
      if answer[p].valid then
        answer[p].before_inv := true;
      end;
    end;

    -- clear the arrays
    if RemovesCombined(kind) then
      ClearCached(bank_4k);
      ClearCached(top_2m);
    end;
    if RemovesStageTwo(kind) then
      ClearCached(top_s2);
    end;
    if RemovesPartial(kind) then
      ClearCached(top_pwc);
    end;
  end;
end;

rule "inv_done"
  inv_busy & !BankBusy() & !AnswersPending()
==>
begin
  assert !(exists e: Entry do
             queue[e].state = EntryAnswering & queue[e].before_inv
           end)
    & !(exists p: AnswerPlace do answer[p].valid & answer[p].before_inv end)
    "inv_done before every answer from an earlier final beat";
  assert !(RemovesCombined(inv_kind) & (bank_4k.valid | top_2m.valid))
    "combined entry left after inv_done";
  assert !(RemovesStageTwo(inv_kind) & top_s2.valid) "stage-two entry left after inv_done";
  assert !(RemovesPartial(inv_kind) & top_pwc.valid) "partial-walk entry left after inv_done";

  if inv_kills_old then
    old_dead := true;
  end;
  inv_busy := false;
  undefine inv_kind;
  inv_kills_old := false;
end;

-- Properties

invariant "one waiter record per lookup"
  forall i: LookupId do
    !(waiter[i].valid & retry[i].valid)
    & ((waiter[i].valid | retry[i].valid) -> l1[i].waiting)
  end;

invariant "waiters only on busy entries"
  forall i: LookupId do
    waiter[i].valid -> queue[waiter[i].entry].state != EntryIdle
  end;

invariant "answer in flight belongs to a waiting lookup"
  forall p: AnswerPlace do
    answer[p].valid -> (l1[answer[p].id].waiting & !waiter[answer[p].id].valid)
  end;

invariant "walk table matches the miss queue"
  forall e: Entry do
    (walk[e].state != WalkIdle -> queue[e].state = EntryWalking)
    & (walker[e].state != WalkerIdle -> walk[e].state = WalkIssued)
  end;

liveness "every lookup answered and every invalidation acknowledged"
  !inv_busy & forall i: LookupId do !l1[i].waiting end;
