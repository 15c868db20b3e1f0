-- Bank lookup pipeline, cycle by cycle, with one set, its miss queue and waiter table

const
  IDS: 3;
  ENTRIES: 2;
  WAYS: 2;
  PAGES: 2;
  FILL_PLACES: 2;
  BYPASS: 3;
  SWEEP_CYCLES: 1;

type
  Id: 0..IDS-1;
  Entry: 0..ENTRIES-1;
  Way: 0..WAYS-1;
  Page: 0..PAGES-1;
  FillPlace: 0..FILL_PLACES-1;
  FillCount: 0..FILL_PLACES;
  Stage: 1..4;
  History: 1..BYPASS;
  SweepCount: 0..SWEEP_CYCLES;
  Size: enum { Size4K, Size2M, Fault };

  SlotKind: enum { Empty, LookupSlot, ReplaySlot, FillSlot, InvAddrSlot, InvSweepSlot };

  Slot: record
    kind: SlotKind;
    id: Id;
    page: Page;
    entry: Entry;
    size: Size;
    poisoned: boolean;

    -- miss-queue match taken at L1
    match: array [Entry] of boolean;

    -- array reads
    large_hit: boolean;
    tag: array [Way] of Page;
    hit: boolean;

    -- what a lookup must see, taken in slot order
    expect_4k: boolean;
    expect_2m: boolean;
    removed_4k: boolean;
    removed_2m: boolean;
  end;

  -- L4 effect on the miss queue, kept for the merge bypass
  Commit: record
    allocated: boolean;
    released: boolean;
    entry: Entry;
    page: Page;
  end;

  EntryState: enum { EntryIdle, EntryWalking, EntryAnswering };

  WalkState: enum { WalkIdle, WalkAtWalker, WalkReturned };

  Grant: enum { GrantLookup, GrantFill, GrantInv, GrantReplay, GrantNone };

  -- this cycle's inputs: 0 for none, else an ID and page, or an entry and beat size
  LookupOffer: 0..IDS*PAGES;
  BeatOffer: 0..ENTRIES*3;
  InvOffer: enum { NoInv, InvAddr0, InvSweep };

var
  -- L1 TLBs
  waiting: array [Id] of boolean;

  -- bank: one set
  valid: array [Way] of boolean;
  tag: array [Way] of Page;
  plru: Way;

  -- bank: miss queue, waiter table and retry buffer
  queue: array [Entry] of record
    state: EntryState;
    page: Page;
    offered: boolean;
  end;
  waiter: array [Id] of record valid: boolean; entry: Entry; end;
  retry: array [Id] of record valid: boolean; page: Page; end;

  -- bank: pipeline
  pipe: array [Stage] of Slot;
  history: array [History] of Commit;
  sweep: SweepCount;

  -- top
  large: array [Page] of boolean;
  walk: array [Entry] of record state: WalkState; poisoned: boolean; end;
  fill: array [FillPlace] of record entry: Entry; size: Size; end;
  fill_count: FillCount;
  grant: Grant;
  lkp_ready: boolean;
  fill_ready: boolean;
  inv_ready: boolean;
  inv_pending: boolean;
  inv_sweep: boolean;
  inv_page: Page;
  inv_busy: boolean;

  -- slot-order reference for the visibility checks
  expect_4k: array [Page] of boolean;
  expect_2m: array [Page] of boolean;
  removed_4k: array [Page] of boolean;
  removed_2m: array [Page] of boolean;

procedure ClearSlot(var s: Slot);
begin
  undefine s;
  s.kind := Empty;
end;

procedure ClearCommit(var c: Commit);
begin
  undefine c;
  c.allocated := false;
  c.released := false;
end;

procedure Respond(id: Id);
begin
  assert waiting[id] "response to a lookup that is not waiting";
  waiting[id] := false;
end;

function EntryFree(): boolean;
begin
  return exists e: Entry do queue[e].state = EntryIdle end;
end;

function PipeEmpty(): boolean;
begin
  return forall s: Stage do pipe[s].kind = Empty end;
end;

function IsLookup(k: SlotKind): boolean;
begin
  return k = LookupSlot | k = ReplaySlot;
end;

startstate
begin
  for i: Id do
    waiting[i] := false;
    waiter[i].valid := false;
    undefine waiter[i].entry;
    retry[i].valid := false;
    undefine retry[i].page;
  end;
  for w: Way do
    valid[w] := false;
    undefine tag[w];
  end;
  plru := 0;
  for e: Entry do
    queue[e].state := EntryIdle;
    undefine queue[e].page;
    undefine queue[e].offered;
    walk[e].state := WalkIdle;
    walk[e].poisoned := false;
  end;
  for s: Stage do
    ClearSlot(pipe[s]);
  end;
  for h: History do
    ClearCommit(history[h]);
  end;
  sweep := 0;
  for p: Page do
    large[p] := false;
    expect_4k[p] := false;
    expect_2m[p] := false;
    removed_4k[p] := false;
    removed_2m[p] := false;
  end;
  undefine fill;
  fill_count := 0;
  grant := GrantLookup;
  lkp_ready := true;
  fill_ready := true;
  inv_ready := true;
  inv_pending := false;
  undefine inv_sweep;
  undefine inv_page;
  inv_busy := false;
end;

-- One clock edge. The environment chooses this cycle's lookup, final beat and
-- invalidation; everything else follows from the flops.

ruleset lookup: LookupOffer; beat: BeatOffer; inv: InvOffer; credit: boolean do
rule "cycle"
  (lookup != 0 -> (lkp_ready & !waiting[(lookup - 1) / PAGES]))
  & (beat != 0 -> (fill_ready & walk[(beat - 1) / 3].state = WalkAtWalker))
  & (inv != NoInv -> inv_ready)

  -- at most one input event a cycle
  & !(lookup != 0 & beat != 0) & !(lookup != 0 & inv != NoInv) & !(beat != 0 & inv != NoInv)
==>
var
  slot: Slot;
  commit: Commit;
  merged: boolean;
  victim: Way;
  answered: boolean;
  e: Entry;
  next_grant: Grant;
  older: History;
  offer_lookup: boolean;
  lookup_id: Id;
  lookup_page: Page;
  offer_fill: boolean;
  fill_entry: Entry;
  fill_size: Size;
begin
  offer_lookup := lookup != 0;
  if offer_lookup then
    lookup_id := (lookup - 1) / PAGES;
    lookup_page := (lookup - 1) % PAGES;
  end;
  offer_fill := beat != 0;
  if offer_fill then
    fill_entry := (beat - 1) / 3;
    switch (beat - 1) % 3
    case 0: fill_size := Size4K;
    case 1: fill_size := Size2M;
    else fill_size := Fault;
    end;
  end;

  -- waiter answers, one a cycle when the top has a place for it
  answered := !credit;
  for i: Id do
    if !answered & waiter[i].valid then
      if queue[waiter[i].entry].state = EntryAnswering then
        e := waiter[i].entry;
        Respond(i);
        waiter[i].valid := false;
        undefine waiter[i].entry;
        answered := true;
        if !(exists j: Id do waiter[j].valid & waiter[j].entry = e end) then
          queue[e].state := EntryIdle;
          undefine queue[e].page;
          undefine queue[e].offered;
        end;
      end;
    end;
  end;

  -- walk unit: take one offered request and issue it, never during an invalidation
  if !inv_busy then
    merged := false;
    for f: Entry do
      if !merged & queue[f].state = EntryWalking & queue[f].offered then
        assert walk[f].state = WalkIdle "walk issued for an ID already in flight";
        queue[f].offered := false;
        walk[f].state := WalkAtWalker;
        merged := true;
      end;
    end;
  end;

  -- L1: miss-queue match and 2 MB read
  if IsLookup(pipe[1].kind) then
    for f: Entry do
      pipe[1].match[f] := queue[f].state = EntryWalking & queue[f].page = pipe[1].page;
    end;
    pipe[1].large_hit := pipe[1].kind = LookupSlot & large[pipe[1].page];
  elsif pipe[1].kind = FillSlot & !pipe[1].poisoned & pipe[1].size = Size2M then
    large[pipe[1].page] := true;
  elsif pipe[1].kind = InvAddrSlot then
    large[pipe[1].page] := false;
  elsif pipe[1].kind = InvSweepSlot then
    for p: Page do
      large[p] := false;
    end;
  end;

  -- L3: tag compare with the valid flops; address invalidation clears its ways
  if IsLookup(pipe[3].kind) then
    pipe[3].hit := false;
    for w: Way do
      if valid[w] & !isundefined(pipe[3].tag[w]) & pipe[3].tag[w] = pipe[3].page then
        pipe[3].hit := true;
        plru := (w + 1) % WAYS;
      end;
    end;
    assert !(pipe[3].expect_4k & !pipe[3].hit) "lookup after a fill's slot missed the fill";
    assert !(pipe[3].removed_4k & pipe[3].hit) "lookup after an invalidation hit a removed entry";
    assert !(pipe[3].expect_2m & !pipe[3].large_hit) "lookup after a 2 MB fill's slot missed it";
    assert !(pipe[3].removed_2m & pipe[3].large_hit) "lookup after an invalidation hit a removed 2 MB entry";
  elsif pipe[3].kind = InvAddrSlot then
    for w: Way do
      if valid[w] & !isundefined(pipe[3].tag[w]) & pipe[3].tag[w] = pipe[3].page then
        valid[w] := false;
        undefine tag[w];
      end;
    end;
  elsif pipe[3].kind = InvSweepSlot then
    for w: Way do
      valid[w] := false;
      undefine tag[w];
    end;
  end;

  -- L2: macro read, or the 4 KB fill write
  if IsLookup(pipe[2].kind) | pipe[2].kind = InvAddrSlot then
    for w: Way do
      if valid[w] then
        pipe[2].tag[w] := tag[w];
      else
        undefine pipe[2].tag[w];
      end;
    end;
  elsif pipe[2].kind = FillSlot & !pipe[2].poisoned & pipe[2].size = Size4K then
    victim := plru;
    for w: Way do
      if !valid[WAYS - 1 - w] then
        victim := WAYS - 1 - w;
      end;
    end;
    valid[victim] := true;
    tag[victim] := pipe[2].page;
    plru := (victim + 1) % WAYS;
  elsif pipe[2].kind = InvSweepSlot then
    sweep := SWEEP_CYCLES;
  end;

  -- L4: merge or allocate, with the bypass of the commits just ahead
  ClearCommit(commit);
  slot := pipe[4];
  if IsLookup(slot.kind) & (slot.hit | slot.large_hit) then
    Respond(slot.id);
  end;
  if IsLookup(slot.kind) then
    if !slot.hit & !slot.large_hit then
      -- oldest commit first, so that a later allocation overrides a release
      for h: History do
        older := BYPASS + 1 - h;
        if history[older].released then
          slot.match[history[older].entry] := false;
        end;
        if history[older].allocated & history[older].page = slot.page then
          slot.match[history[older].entry] := true;
        end;
      end;
      merged := false;
      for f: Entry do
        if !merged & slot.match[f] then
          assert queue[f].state = EntryWalking & queue[f].page = slot.page
            "merge into an entry of another page";
          waiter[slot.id].valid := true;
          waiter[slot.id].entry := f;
          merged := true;
        end;
      end;
      for f: Entry do
        if !merged & queue[f].state = EntryIdle then
          queue[f].state := EntryWalking;
          queue[f].page := slot.page;
          queue[f].offered := true;
          waiter[slot.id].valid := true;
          waiter[slot.id].entry := f;
          commit.allocated := true;
          commit.entry := f;
          commit.page := slot.page;
          merged := true;
        end;
      end;
      if !merged then
        retry[slot.id].valid := true;
        retry[slot.id].page := slot.page;
      end;
    end;
  elsif slot.kind = FillSlot then
    e := slot.entry;
    assert queue[e].state = EntryWalking "fill for an entry that is not walking";
    if slot.poisoned then
      queue[e].offered := true;
    else
      queue[e].state := EntryAnswering;
      queue[e].offered := false;
      commit.released := true;
      commit.entry := e;
    end;
  end;

  -- sweep
  if sweep > 0 & pipe[2].kind != InvSweepSlot then
    sweep := sweep - 1;
  end;

  -- shift the pipeline and the commit history
  for h: History do
    if h > 1 then
      history[BYPASS + 2 - h] := history[BYPASS + 1 - h];
    end;
  end;
  history[1] := commit;
  for s: Stage do
    if s > 1 then
      pipe[6 - s] := pipe[5 - s];
    end;
  end;

  -- invalidation accepted: poison every walk in the table, before the fill
  -- slot of this edge reads it
  if inv != NoInv then
    inv_pending := true;
    inv_busy := true;
    inv_sweep := inv = InvSweep;
    if inv = InvAddr0 then
      inv_page := 0;
    else
      undefine inv_page;
    end;
    for f: Entry do
      if walk[f].state != WalkIdle then
        walk[f].poisoned := true;
      end;
    end;
  end;

  -- L0: the slot granted a cycle ahead
  ClearSlot(slot);
  switch grant
  case GrantInv:
    inv_pending := false;
    if inv_sweep then
      slot.kind := InvSweepSlot;
      for p: Page do
        expect_4k[p] := false;
        expect_2m[p] := false;
        removed_4k[p] := true;
        removed_2m[p] := true;
      end;
    else
      slot.kind := InvAddrSlot;
      slot.page := inv_page;
      expect_4k[inv_page] := false;
      expect_2m[inv_page] := false;
      removed_4k[inv_page] := true;
      removed_2m[inv_page] := true;
    end;
  case GrantFill:
    -- the walk table is read as the slot is granted
    slot.kind := FillSlot;
    slot.entry := fill[0].entry;
    slot.size := fill[0].size;
    slot.page := queue[fill[0].entry].page;
    slot.poisoned := walk[fill[0].entry].poisoned;
    assert walk[slot.entry].state = WalkReturned "fill slot for a walk that is not outstanding";
    walk[slot.entry].state := WalkIdle;
    walk[slot.entry].poisoned := false;
    if fill_count > 1 then
      fill[0] := fill[1];
    end;
    fill_count := fill_count - 1;
    undefine fill[fill_count];
    if !slot.poisoned then
      if slot.size = Size4K then
        for p: Page do
          expect_4k[p] := p = slot.page;
        end;
        removed_4k[slot.page] := false;
      elsif slot.size = Size2M then
        expect_2m[slot.page] := true;
        removed_2m[slot.page] := false;
      end;
    end;
  case GrantReplay:
    merged := false;
    for i: Id do
      if !merged & retry[i].valid then
        slot.kind := ReplaySlot;
        slot.id := i;
        slot.page := retry[i].page;
        retry[i].valid := false;
        undefine retry[i].page;
        merged := true;
      end;
    end;
  case GrantLookup:
    if offer_lookup then
      slot.kind := LookupSlot;
      slot.id := lookup_id;
      slot.page := lookup_page;
      waiting[lookup_id] := true;
    end;
  else
  end;
  if IsLookup(slot.kind) then
    slot.expect_4k := expect_4k[slot.page];
    slot.removed_4k := removed_4k[slot.page];
    slot.expect_2m := slot.kind = LookupSlot & expect_2m[slot.page];
    slot.removed_2m := slot.kind = LookupSlot & removed_2m[slot.page];
  end;
  pipe[1] := slot;

  -- final beat from the walker
  if offer_fill then
    assert fill_count < FILL_PLACES "fill buffer overflow";
    fill[fill_count].entry := fill_entry;
    fill[fill_count].size := fill_size;
    fill_count := fill_count + 1;
    walk[fill_entry].state := WalkReturned;
  end;

  -- invalidation done once its slot has left the pipeline and the sweep has ended
  if inv_busy & !inv_pending & sweep = 0
     & !(exists s: Stage do pipe[s].kind = InvAddrSlot | pipe[s].kind = InvSweepSlot end) then
    inv_busy := false;
    undefine inv_sweep;
    undefine inv_page;
  end;

  -- arbiter for the next cycle
  if inv_pending then
    next_grant := GrantInv;
  elsif sweep > 0 then
    next_grant := GrantNone;
  elsif fill_count > 0 then
    next_grant := GrantFill;
  elsif (exists i: Id do retry[i].valid end) & EntryFree() then
    next_grant := GrantReplay;
  else
    next_grant := GrantLookup;
  end;
  grant := next_grant;
  lkp_ready := next_grant = GrantLookup;
  fill_ready := fill_count < FILL_PLACES & sweep = 0;
  inv_ready := !inv_busy;
end;
end;

-- Properties

invariant "one walk per page"
  forall e: Entry do forall f: Entry do
    (e != f & queue[e].state = EntryWalking & queue[f].state = EntryWalking)
      -> queue[e].page != queue[f].page
  end end;

invariant "waiters only on busy entries"
  forall i: Id do
    waiter[i].valid -> queue[waiter[i].entry].state != EntryIdle
  end;

invariant "every waiting lookup is held somewhere"
  forall i: Id do
    waiting[i] ->
      (waiter[i].valid | retry[i].valid
       | exists s: Stage do IsLookup(pipe[s].kind) & pipe[s].id = i end)
  end;

invariant "a lookup is held once"
  forall i: Id do
    !(waiter[i].valid & retry[i].valid)
    & !(waiter[i].valid & exists s: Stage do IsLookup(pipe[s].kind) & pipe[s].id = i end)
    & !(retry[i].valid & exists s: Stage do IsLookup(pipe[s].kind) & pipe[s].id = i end)
  end;

-- Progress: every waiting lookup, walk and parked miss has a way forward.
-- These stand in for a liveness property, which takes too long to prove here.

invariant "every walk is somewhere"
  forall e: Entry do
    queue[e].state = EntryWalking ->
      (queue[e].offered | walk[e].state != WalkIdle
       | exists s: Stage do pipe[s].kind = FillSlot & pipe[s].entry = e end)
  end;

invariant "an answering entry has a waiter"
  forall e: Entry do
    queue[e].state = EntryAnswering ->
      exists i: Id do waiter[i].valid & waiter[i].entry = e end
  end;

invariant "a parked miss is offered again"
  (exists i: Id do retry[i].valid end) ->
    ((exists e: Entry do queue[e].state != EntryIdle end)
     | grant = GrantReplay | inv_pending | sweep > 0 | fill_count > 0
     | exists s: Stage do IsLookup(pipe[s].kind) end);
