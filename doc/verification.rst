Verification of Jekabpils-STLB
==============================

Testbench
---------

The top-level testbench ``stlb_tb`` drives ``stlb`` only through its ports and
checks every response, walk request and acknowledgement against a reference
model written from the Interface of Jekabpils-STLB. It does not look inside the
design, so the four banks are tested where they stand. The bench is built by
Verilator (``--binary --timing``) with the RTL, the macro and clock-gate models
in ``tb/models/`` and these files, the package first:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/stlb_tb_pkg.sv``
     - beat formats, invalidation rules and a hash for page-table contents
   * - ``tb/stlb_tb.sv``
     - clocks, resets, the ``dut`` instance and the runs
   * - ``tb/stlb_ref_model.sv``
     - reference model and port checker
   * - ``tb/stlb_walker_model.sv``
     - page walker with versioned guest and stage-two tables
   * - ``tb/stlb_lookup_driver.sv``
     - lookup source with its own ID pool
   * - ``tb/stlb_inv_driver.sv``
     - invalidation source
   * - ``tb/stlb_apb_master.sv``
     - APB3 master

A run is chosen by ``+test=NAME``, or by several names separated by commas,
which run in turn. ``+seed=N`` (default 1) seeds the bench's own
random generator, so a run repeats exactly, and ``+period_ns`` sets the
``core_clk`` period (1.111 ns). ``apb_clk`` runs at 10 ns and starts 3.7 ns into
the run, so its edges drift against the core edges. Inputs are driven on the
falling edge of their clock and sampled on the rising edge. A run ends with
``BENCH PASS``, or prints ``BENCH FAIL`` with the reason and raises ``$error``.
A watchdog ends a run at 200,000 cycles, and every wait in a run has its own
limit.

The walker model reads its tables when it takes a request, so every beat of a
walk shows the mapping as it stood then. A run changes a mapping by raising the
version of a page, a 2 MB or 1 GB region, a VMID's final mappings, its guest
table frames or its stage-two mappings, and then invalidates it, as an operating
system would. A stale entry that survives an invalidation then gives a frame
that no legal beat gives.

Reference model
---------------

The model records every beat that the block takes, with the cycle at which the
walk's request was taken, and every invalidation with its acceptance and
``inv_done`` cycles. It applies these rules.

- An invalidation removes a beat when the removal table of the Interface says
  so for the beat's fields (using the guest page size of a final beat and the
  host page size of a stage-two beat) and the beat's walk was taken before the
  invalidation was accepted.
- An invalidation poisons a walk that was offered at or before its accepting
  edge and is still outstanding (kind 0 every walk, the other kinds walks of their VMID). A beat
  of a poisoned walk taken after the invalidation (a final beat also in the same
  cycle) is never a legal source, and is counted as dropped.
- A response with ``rsp_hit`` high must come exactly 5 cycles after its lookup
  was accepted, and must equal a final beat taken before that acceptance. A
  response with ``rsp_hit`` low may use any final beat taken before it.
- A beat removed by an invalidation accepted before the lookup, or by one whose
  ``inv_done`` came before the response, is not a legal source.
- A lookup must hit when its entry is still held: the final beat was taken at
  least 24 cycles before the lookup, its walk was not poisoned, no
  invalidation accepted before the lookup was still in progress when the beat
  was taken, and the set has had few enough fills since the last reset or
  invalidation of all that none can have been evicted. That is four for a
  bank set, and two for a 2 MB set, because a fill that meets a full write
  buffer may only take a way of the other macro.
- By the same rule a walk request must start from the deepest partial-walk
  pointer that is held, and a table frame sent guest physical must not have a
  stage-two entry that is held. A row or set that has had at most two distinct
  keys since it was emptied has evicted nothing. Beyond that a fill replaces
  the older of two valid entries, so an entry counts as held only if its key
  is one of the last two filled into its row or set, and that row or set's
  last fill was also taken at least 24 cycles before the request was offered.
- A 2 MB beat answers every 4 KB page of its region, with the page's own low
  frame bits and ``rsp_size`` 1. A 4 KB beat answers its own page only.
- A fault answers a lookup only if a fault beat of a walk of the same page,
  VMID, PCID and access type (3 counted as a load) was taken before the
  response and at most 400 cycles before the lookup. Its frame, permissions and
  size are 0.
- A walk request must match a lookup that is still waiting, name the bank of
  its page, and use an ID with no walk outstanding. Level 4 needs pointer 0.
  Levels 3 to 1 need a partial-walk beat for that VMID, PCID, level and address
  prefix that is still a legal source, and with ``walk_req_ptr_host`` high a
  stage-two beat translating its table frame. A source stays legal for requests
  first offered up to 2 cycles after a removing invalidation is accepted,
  because the walk unit sees the invalidation a cycle late. An offer must hold
  its fields until taken.
- ``inv_done`` pulses once for each accepted invalidation, in order, within 300
  cycles of acceptance. The bound is not checked in the part of ``inv_walks``
  where a walk hold may be in force.
- From the assertion of ``core_rst_n`` the three readies are low, from the
  first edge in reset ``rsp_valid``, ``walk_req_valid`` and ``inv_done`` are low,
  and all six stay low for two edges after release. The model then forgets
  every lookup, walk, beat and invalidation, so anything from before the reset
  is an error.

Where the contract leaves the outcome free the model accepts every legal one:
hit or miss, the order of waiter answers, extra entries removed, and whether a
final beat taken just before an invalidation was written.

At the end of every run the counters are read and checked against the
model's own counts since the last reset or clear. ``LOOKUPS``, ``HITS_4K``,
``HITS_2M`` (hits by ``rsp_size``), ``MISSES`` and ``WALKS`` are always exact.
Every miss allocates an entry, which walks once, or merges, or parks and is
replayed, when it may also hit. ``MERGES`` is therefore the misses less the
walks, less at most one for each replay that ``REPLAYS`` shows. It and
``DROPPED`` are checked in every run against a range. A beat taken at most 24
cycles before an invalidation that poisons its walk, or while one is in
progress, may or may not be dropped. ``PARITY`` must be 0, since the bench cannot corrupt an
array. ``REPLAYS`` is checked on its own in ``stride``, where it is exact.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - stimulus and checks
     - design review
   * - ``workload``
     - 512 warm pages, then 12,000 cycles with ``lkp_valid`` always high and one
       walk to a fresh page for every 15 lookups, about one final beat per 16
       cycles. Prints ``FIGURE lookups_per_cycle`` over a 10,000-cycle window
       and ``FIGURE hit_latency_cycles``. Fails below 0.9 or above 7.
     - R5, R6
   * - ``workload_2m``
     - The same with every final beat a 2 MB one. Walks for warm pages evicted
       by 2 MB fills count towards the one in 16. Prints
       ``FIGURE lookups_per_cycle_2m``. Fails below 0.9.
     - R6
   * - ``stride``
     - 768 lookups at a 16 KB stride, so every miss lands in bank 0, with a
       walker latency of 100 to 140 cycles. Every lookup is answered. Prints
       ``FIGURE stride_lookups_per_cycle``. Then eight misses to each bank with
       the beats held, so that seven take the entries and one parks, and
       ``REPLAYS`` must rise by exactly four.
     - R7
   * - ``invalidate``
     - Each kind against warm 4 KB, 2 MB, stage-two and partial-walk entries
       of two VMIDs, with lookups before, during and after. Prints
       ``FIGURE vmid_flush_cycles`` (largest of four). Fails above 300.
       An address invalidation that sweeps every bank, whose large-page
       flags are set, after which every entry of another page or PCID must
       still hit, as the specification's sweep keeps them.
       Level-1 pointers in all 64 partial-walk rows, then an address
       invalidation with walks in every row started as soon as it is done,
       last row first, which must not use an old pointer.
     - R1, R9
   * - ``inv_walks``
     - Each kind against walks whose stage-two, partial-walk, 2 MB and final
       beats are held, released during or after the invalidation. Pieces of a
       guest 2 MB page in all four banks, 2 MB and 4 KB pieces of guest 1 GB
       pages, and stage-two pieces of one host 2 MB page, each removed by one
       invalidation. A stream of invalidations of one VMID against a 400-cycle
       walk, whose lookup must be answered within 12,000 cycles. A walk held
       by the walker and poisoned three times: the second and third
       invalidations are taken, the fourth only after the walk has ended
       unpoisoned, and the count starts again for the next walk. Walks on
       all 28 IDs poisoned, their final beats dropped, and poisoned again
       while they wait to go out again, with the walker taking no offer.
       Every new walk must end with its first final beat, and ``DROPPED``
       and ``MERGES`` are exact. This runs twice, the walks started in
       opposite orders.
     - R1, R2, R3, S6, V2
   * - ``core_reset``
     - Core reset alone in mid-traffic with walks outstanding, once in a sweep
       and once with every ready high, with an APB transfer in its crossing. A
       lookup, an invalidation, a stale beat and an APB read are offered from
       the first cycle after release. ``CTRL``, ``LOOKUPS`` and ``DROPPED`` are
       read back, with beats left in the fill queue at the first reset. A core
       reset 0.3 ns after an APB request is raised, once for 5 cycles and once
       for 40: both transfers complete with ``apb_pslverr``, and a read three
       cycles after release normally. A core reset across a single clock
       edge, with beats held in the fill queue by a sweep. ``DROPPED`` must
       read 0 afterwards. Then APB transfers that meet a core reset (also
       alone as ``+test=apb_core_reset``): a ``CTRL`` write of 1 set up at an
       edge M during resets of 4, 5, 6, 8, 10, 12, 14, 17 and 20 cycles, each
       released at 12 times spread over the cycle after M; a write set up at
       the first edge after a reset of 4 to 8 cycles that falls between two
       edges, which must fail, and one set up at the third edge, which must
       complete; and a ``CTRL`` read with a reset asserted 0.3 ns after one
       of the edges of its crossing, for 4 to 20 cycles; and a write whose
       request rises while the core is held in reset for 40 cycles, which
       must complete with ``apb_pslverr``. After each,
       ``CTRL`` is read back: a transfer that completed with
       ``apb_pslverr`` must have had no effect, and one that completed
       without it must have had its effect.
     - R10
   * - ``apb_reset``
     - APB reset alone in the middle of a read, a write and another read, with
       lookups running. The first transfer after release must read ``CTRL``
       unchanged, and ``LOOKUPS`` must match afterwards.
     - R10
   * - ``back_to_back``
     - Eight invalidations on consecutive cycles, three times. Fills offered on
       every cycle (at least 16 in a row) across the start of a sweep, for a
       VMID with or without walks in flight. Each invalidation is acknowledged
       once and every lookup answered once.
     - R8, V1
   * - ``ordering``
     - Lookups to one set across a fill (a lookup 8 or more cycles after the
       final beat must hit). Two misses to one page make one walk, three access
       types make three. A stale beat is dropped and counted. A 2 MB hit beside
       a bank miss in the next cycle makes no walk. A lookup hitting a bank and
       a 2 MB entry is answered with ``rsp_size`` 0. Six waiters under a
       full-rate hit stream are answered within 84 cycles of their final beat.
       Duplicate 2 MB entries from eight concurrent walks are removed by one
       invalidation, and ``PARITY`` stays 0. Then exact replacement in all
       1,024 bank sets and all 64 2 MB sets, from VMID 0, PCID 0 and tag 0
       up, so that a valid flop that leaves reset set would hit on the zeroed
       macros: four fills a set, every way hit, a fifth fill, every way hit
       again with the last hit in the other pair from that fill, three more
       fills and hits on the four tags that the tree leaves. The banks run a
       quarter of their sets apart, so fills close together never share a set
       number. A bench copy of each set's ways and tree, updated in beat
       order, predicts every hit and miss. 2 MB beats are held until a group
       of misses is in and then sent 6 cycles apart, so every fill finds the
       write buffer empty.
     - R4, R5, R9
   * - ``faults``, ``stale_beats``, ``late_beats``
     - Straight after reset, level-1 pointers of VMID 0 to tables with tag 0
       in all 256 stage-two sets, each walked three times: to leave the
       pointer, from the pointer sent guest physical (which brings its
       stage-two beat), and from the pointer sent translated. The first two
       walks are repeated after an invalidation of all and after a core
       reset, where each pointer must again be sent guest physical. Then
       faults of one access type among loads, stores and fetches to one page,
       a fault that is not kept, faults in a 2 MB page, the fault beat of a
       poisoned walk, reserved beat kinds, and mixed random faults. Then
       stale beats: after a core reset a first pass finds the edge at which a
       new walk is first offered, and each replay places a final, stage-two
       or partial-walk beat with the new walk's ID k edges before that offer,
       for k of 1 to 3 with the beat queue empty and 1 to 6 behind three
       final beats. Each such beat must be dropped and counted in
       ``DROPPED``, must write nothing, and the lookup must be answered from
       the walker's own final beat. Then late beats: walk 0x00 is left
       unanswered across a core reset of four edges, goes out again for a new
       bank 0 miss and is poisoned by an invalidation of kind 0 or 1; its
       final beat is followed one or two edges later by a final, stage-two or
       partial-walk beat of ID 0x00. ``DROPPED`` must read 2 (the poisoned
       final beat and the late one), a later walk of the region must start
       from no entry that the late beat wrote, and the lookup must be answered
       from the final beat of the walk issued again.
     - R2
   * - ``walk_replacement``
     - Four level-1 tables whose frames fall in stage-two set 5A, each
       pointer alone in its partial-walk row, then four level-1 pointers in
       partial-walk row 40. Every walk runs alone, 32 cycles apart. The third
       key evicts the first, a walk of the first fills it again over the
       second, and a fourth key evicts the third, with walks of the two held
       keys after each change. In each part six walks must send their pointer
       translated, or start from it.
     -
   * - ``registers``
     - Reset values, unmapped addresses (read 0 with ``apb_pslverr``),
       ``CTRL`` bit 0 cleared (no hit at all), ``CLEAR``, every counter against
       the model, and ``STATUS`` during a sweep.
     -

R11 is covered by the four-state reset simulation, not by this bench.

The bench runs in Verilator, whose flops start at zero, so a register whose
reset is lost shows at the ports only if it holds a value other than zero when
a reset begins. The parity event register of the register block is zero in
every run of the bench, since the bench cannot corrupt an array, and a lost
reset of it changes nothing that this bench can see. The four-state reset
simulation (``make reset-check``) starts every flop unknown and reads each
register over APB after both resets have acted: with that register's reset
lost, ``PARITY`` reads unknown and the check fails (18 passed, 1 failed). With
the reset of the other event registers lost, the counters that they feed read
unknown in the same way.

The bench cannot see whether the read data holding register stays still while
the APB side captures it, since it does not look inside the design. A unit
bench of the APB slave and the register block, ``tests/cases/apb_csr_tb.sv``,
checks this (``make apb-bench``, in CI and among the own checks). It drives
the pair as the top connects them, including core resets of 4 to 20 cycles
asserted 0.3 ns after each edge of a read's crossing, and fails if
``csr_rdata`` or ``csr_error`` changes within one ``core_clk`` period before
an ``apb_clk`` edge at which the slave captures them. It runs at three phases
of ``apb_clk`` against ``core_clk``. A simulation cannot show what a flop does
when its data changes inside that window, so this check stands for the case
that it guards. On the register block from before the acknowledge was held
through a core reset it failed (2 of 480 captures, closest 310 ps).

The top's bench cannot hold a beat at the head of the walk unit's queue long
enough for its ID to be issued again, which can happen only if the walker
sends a beat after a walk's final beat. The walk unit's unit bench,
``tests/cases/stlb_walk_unit_tb.sv`` (``make walk-bench``, in CI and among the
own checks), covers it after a walk ends and after a poisoned walk is issued
again, and a stage-two beat taken at the edge at which a walk is loaded for its
offer. It failed on the walk unit from before beats were judged at the edge at
which they are taken (8 of 615 checks). It also sends a final, stage-two or
partial-walk beat one or two edges after a poisoned final beat of the same ID,
which must be dropped and counted and write nothing; on the walk table from
before a walk in that window owned no beat, 52 of 855 checks failed.

Two bounds are derived rather than stated. A fill takes a slot within two
cycles of being taken when no invalidation is pending, and its entry can be
read by the next lookup, so 8 cycles leave a margin. Behind up to three
beats in the fill queue, each holding the head for a few cycles, the model
allows 24 cycles. A waiter is at the top
about 10 cycles after its beat is taken, waits 8 cycles, costs one bubble a
cycle ahead and 5 cycles to reach the port, so the first answer is due within
24 cycles and each further waiter within 12 more.

Bank testbench
--------------

At the top the banks only ever see what the top's arbiter sends them, so
some of the bank's own rules cannot be reached from ``stlb``. A second bench,
``stlb_bank_tb`` in ``tb/stlb_bank_tb.sv``, drives one ``stlb_bank`` through
its own ports as the specification's sections *Lookup pipeline*, *Slots*,
*Misses, walks and fills*, *Answers* and *Invalidation* say that the top
drives a bank. It uses the beat formats of ``tb/stlb_tb_pkg.sv`` and the
slot codes of ``stlb_pkg``, and signoff runs it for coverage and mutants as
an extra bench of ``stlb_bank`` (``[[extra_bench]]``). Signoff does not
count an extra bench at a release.

The bench drives one slot a cycle, on the falling edge, in these ways:

- The first slot comes only once ``ready`` is high after reset.
- The top sends every lookup to all four banks, so a bank's request fields
  change with lookups that are not its own. In every cycle without a slot
  the bench therefore drives random values on every request field and on
  ``large_hit``, and a slot carries random values in the fields that its
  kind does not use.
- ``large_hit`` belongs to the lookup or replay slot two cycles earlier. It
  is 0 there, since the bench keeps no 2 MB entries.
- A walk offer is taken with a one-cycle ``walk_take``, and the next one
  only after ``walk_valid`` has fallen.
- A credit goes back 3 cycles after an answer is seen, so an answer and the
  next one on the same credit are five cycles apart.
- Fill slots are never consecutive. A fill carries the walk's entry in
  ``req_id[3:0]`` and the beat's page, VMID and PCID in the request fields.
- A replay slot is sent only while ``parked`` is high as registered at the
  last edge, and never within 3 cycles of the last replay.
- A lookup slot reaches the bank at edge t only if ``retry_room`` was high
  as registered at edge t-2. That is the latest lookup that the top's
  ``lkp_ready`` flop lets through.
- After an invalidation slot the bench waits until ``busy`` falls and 6
  cycles more, as the top waits before ``inv_done``.

It checks these rules:

- Every lookup and replay slot has its ``lres_`` result registered two
  edges after the bank takes the slot, with the lookup's ID, or for a
  replay with ``lres_replay`` high and the ID of a miss that has not been
  answered.
- A page whose fill slot came before the lookup must hit, with the fill's
  frame and permissions, unless an invalidation has been sent since. A page
  that the removal table of the Interface of Jekabpils-STLB removes, or one
  never filled, must miss. A page that an invalidation may remove in
  passing may hit or miss, and a hit gives the fill's frame. No set gets
  more than two of the bench's pages, so no fill evicts one.
- Every miss is answered exactly once, by a replay that hits or by an
  answer on ``ans_``. An answer comes from a fill of its page whose slot
  followed the miss, with that fill's frame and permissions, size 0 and no
  fault.
- A walk request names an entry from 0 to 6 with no walk outstanding, and
  a page, VMID, PCID and access type (3 as a load) for which a miss waits.
- ``busy`` is high in the cycle after an invalidation slot and falls within
  400 cycles. ``event_parity`` stays low, and ``event_replay`` pulses once
  for each replay result.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus and checks
   * - ``sweep_fields``
     - Twelve 4 KB pieces of one guest 2 MB page (guest page size 1), one a
       set, the same pages under a second PCID, and six pages of another
       VMID, each filled through its miss and walk. The pieces set the
       large-page flag, so an address invalidation inside the 2 MB page
       sweeps all 256 sets while the idle cycles carry random fields. Every
       piece must then miss and is walked again. An address invalidation
       for the second PCID and a VMID invalidation follow in the same way.
       After an invalidation of all, which clears the flag, an address
       invalidation of one of six 4 KB pages probes only its set.
   * - ``retry_limit``
     - 120 lookups to 52 pages in distinct sets with random access types,
       70% to a new page and the rest to a page already used. Walks take
       40 to 80 cycles, so the miss queue stays full and misses park.
       Lookups go in at every edge that ``retry_room`` allows, and replays
       at every edge that ``parked`` and the spacing allow. Every lookup
       must be answered.

``retry_limit`` reaches the last place of the retry buffer. A copy of the
bench that reads ``retry_room`` one edge later, which the top never does,
lost one or two lookups with four seeds of five (seeds 1, 2, 4 and 5).

With ``stlb_bank_tb`` as the extra bench, ``signoff run
signoff/stlb_bank.toml --only bench,coverage,mutants -j 4`` passed all three
checks, with 100% of 408 lines and 117 branches covered. Mutant 99 (the
sweep's PCID load enable) is now caught:

::

   all      pass  93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control  pass  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   99,control,caught,stlb_bank_tb.test=sweep_fields
   BENCH FAIL: lookup ID 56 hit, but the bank must not hold page 014a38600 VMID 00a1 PCID 011

.. list-table::
   :header-rows: 1

   * - mutants caught
     - ``stlb_bank_signoff_v3``
     - with ``stlb_bank_tb``
   * - all
     - 28 of 30
     - 28 of 30
   * - control
     - 18 of 20
     - 19 of 20
   * - survivors
     - 3, 6, 99, 100
     - 3, 6, 100

Gate-level simulation was not run with the new bench.

Known weaknesses
----------------

- ``DROPPED`` and ``MERGES`` are checked against a range. A beat taken no
  more than 24 cycles before an invalidation that poisons its walk, or taken
  while one is in progress, may or may not be dropped. Where invalidations
  are dense the range is wide (about 50 beats in ``back_to_back``), so one
  wrongly dropped beat there goes unseen. The 28-ID part of ``inv_walks``
  is where the counts are exact.
- Three faults of the bank cannot be seen at the ports of ``stlb``, nor at
  the bank's own ports under the rules that the top keeps. The mutation
  check leaves them standing:

  - The reset of ``l3_fill``. It feeds only ``l4_release`` and ``busy``,
    which have their own reset, so only the value that it takes at the last
    reset edge counts, and that value comes from a fill slot in the last
    cycle of ``rst_n`` low. The top clears its slot register a cycle before
    a bank's ``rst_n`` falls, and after release it gives no slot until it
    has seen every bank's ``ready``, which rises only as the bank leaves
    reset. ``stlb_bank_tb`` keeps the same rule.
  - The reset term of a retry-buffer entry's clock gate. The gate is held
    open in reset so that gated flops see their synchronous reset, but the
    parked words have none. Without the term a word keeps its old value
    through reset, and after reset a replay reads only words that a park
    has written since.
  - The full check of the retry buffer's push. ``retry_room`` is registered
    from the count after each commit and goes straight into the top's
    ``lkp_ready`` flop, so at most six lookups commit against a count that
    showed six free places, and a replay takes a lookup's slot while its
    miss is out of the buffer. The buffer can fill all eight places but
    never sees a ninth push. If it did, the check would drop the new miss,
    and without the check the oldest parked miss would be overwritten and
    the new one replayed twice. Both break the rule of one response per
    lookup, so no passing run can tell them apart. ``retry_limit`` drives
    the buffer to this limit and passes with and without the check.

- The load enable of the sweep's PCID register can be seen only at the
  bank's ports. At the top no other slot is granted while an invalidation
  is in progress, so the bank's edge registers hold the invalidation's PCID
  for the whole sweep and loading it in every cycle changes nothing there.
  ``sweep_fields`` drives other PCIDs in the idle cycles of a sweep and
  catches the fault. At a release signoff counts only the top's bench, where
  it still survives.

- ``stale_beats`` places each stale beat one or more edges before the new
  walk is first offered, never at that edge itself. The reference model
  marks a walk outstanding when the walker takes the request, which is the
  same edge only because the bench's walker takes every offer at once.
- A write whose request rises while the core is held in reset waits until
  the core leaves reset for its error answer, so a long core reset holds the
  APB bus for as long. ``apb_core_reset`` holds the core in reset for 40
  cycles only.

- The one-cycle core reset in ``core_reset`` shows a fill queue that keeps
  its count through reset only if three beats wait there when the reset
  falls, because such a queue still drops a beat at each of the last two of
  the three reset edges. The bench cannot see the queue, so a change in the
  walker's timing could leave it short without any failure.

Checks of the layout
--------------------

``signoff run`` judges each level: function, structure, timing in both
modes at every corner, layout, DRC, LVS and the rest. The project's own
scripts cover only what it leaves out, and ``make own-checks`` runs them
after the two whole runs:

.. list-table::
   :header-rows: 1

   * - check
     - what it does
   * - ``scripts/scan_shift_check.sh``
     - simulates a shift through every chain of a level's final netlist in
       Icarus, with the kit's cell models, and compares what comes out of
       each chain with what went in
   * - ``scripts/reset_x_check.sh``
     - a four-state simulation of the RTL in Icarus from unknown flops: no
       control output may be unknown after reset, and every register, read
       over APB, must be known and at its reset value (``make reset-check``,
       in CI and among the own checks)
   * - ``make apb-bench``
     - the unit bench of the APB slave and the register block, with its check
       of the read data's stability at the capture edge, in Verilator
   * - ``make walk-bench``
     - the walk unit's unit bench in Verilator, with beats held at the head
       of the queue while their ID is issued again, and late beats after a
       poisoned final beat
   * - ``scripts/flat_timing.tcl``
     - links the top's final netlist with the bank's, reads each level's
       extracted SPEF (the bank's once per instance), and reports setup,
       hold, and the insertion and skew of ``core_clk`` over every register
       and macro clock pin of both levels, in ``func`` and ``shift`` at SS and
       FF; it fails on a negative slack, insertion over 600 ps or skew over
       100 ps
   * - ``make port-budget``
     - with the flat run's inputs, ``scripts/port_budget.tcl`` measures the
       top's and the bank's side of every bank port, and
       ``scripts/bank_budget.py check`` fails where the top side of a port at
       func SS exceeds its outside budget in the bank's set
   * - ``scripts/vt_share.tcl``
     - the SLVT share of a level's standard cells, at most 28%
   * - ``scripts/check_floorplan.tcl``
     - the floorplan and scan rules of the specification, with utilization,
       on a level's database

Each was seen to fail on an input made bad on purpose; the project's run
records list the inputs and what the check said.
