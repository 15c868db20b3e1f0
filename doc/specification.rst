Jekabpils-STLB specification
============================

Jekabpils-STLB is the second-level TLB of one core of a 96-core server CPU. It
translates a guest virtual page, tagged by VMID and PCID, straight to a host
physical frame through combined (nested) entries. It also keeps the stage-two
and partial-walk state that shortens a two-dimensional walk, and it hands its
misses to the page walker. The block is built in ASAP7 for 900 MHz at the slow
corner, as a top level holding four hardened bank partitions and 21 SRAM
macros.

Everything seen at the ports and registers is given in *Interface of
Jekabpils-STLB*, and this document does not repeat it.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - module
     - contents
     - instances
   * - ``stlb``
     - top level: outline, 2 MB array, stage-two TLB, partial-walk cache, slot
       arbiter, response, walk, invalidation and APB logic
     - 1
   * - ``stlb_bank``
     - hardened bank: 256 sets x 4 ways of combined 4 KB entries, PLRU, miss
       queue, waiter table, retry buffer
     - ``u_bank0`` to ``u_bank3``

The bank is hardened once and placed four times. It may be mirrored (MX) but
is never rotated, and one set of port budgets serves all four copies.

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - note
   * - ``core_clk``
     - 1.111 ns
     - 10 ns
     - lookup, walk, invalidation, banks and registers
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - APB interface only, asynchronous to ``core_clk``

In ``shift``, ``scan_en`` and ``scan_mode`` are held at 1 by case analysis, and
in ``func`` both are 0. Setup is signed off at SS (0.63 V, 100 C) and hold at
SS and FF, each with 5% OCV. Clock uncertainty is 35 ps for setup and 8 ps for
hold in both modes. The SRAM macros come with a typical Liberty view only, so
their arcs carry a 10% derate, and every figure below that rests on them is an
estimate. SLVT cells are used only where timing repair needs them and stay
under 28% of the cells.

No multicycle or false path is planned inside a clock. The paths between
``apb_clk`` and ``core_clk`` cross through two-flop synchronizers with held
data, and each is bounded by a data-path-only maximum delay of one
``core_clk`` period rather than cut.

Ports
-----

.. list-table::
   :header-rows: 1

   * - interface
     - prefix
     - edge
     - budget outside the block
   * - lookup in
     - ``lkp_``
     - west
     - 500 ps
   * - response out
     - ``rsp_``
     - west
     - 500 ps
   * - walk request out
     - ``walk_req_``
     - north
     - 610 ps
   * - walk fill in
     - ``walk_fill_``
     - north
     - 555 ps
   * - invalidation in
     - ``inv_``
     - north
     - 445 ps in, 610 ps out (``inv_ready``, ``inv_done``)
   * - APB
     - ``apb_``
     - south
     - 4 ns of 10 ns
   * - scan
     - ``scan_``
     - south
     - 2 ns of 10 ns, ``shift`` only

Budgets count from the mean clock arrival at the block's port registers.
Inputs go into a flop beside their pin and outputs come from one.
``lkp_ready``, ``walk_fill_ready``, ``inv_ready``, ``rsp_valid``,
``walk_req_valid`` and ``inv_done`` are each their flop ANDed with the output
of the core reset synchronizer, and ``apb_pready`` and ``apb_pslverr`` with
that of the APB one (see Resets and APB). Two ports of the north edge carry
more logic by design.

We chose to register both ends of these valid/ready pairs and to pay for it
with a little logic at the pin. ``walk_req_ready`` goes straight into a flop,
so the block learns of a transfer one edge late. ``walk_req_valid`` is
therefore its offer flop masked by the reset and by the registered transfer of
the last edge (the offer driven at that edge ANDed with the registered ready).
This drops the offer for the cycle after each transfer, so a request is never
taken twice, and costs one cycle between back-to-back walks. ``inv_valid``
goes into its pin register and also, ANDed with ``inv_ready``, clears the next
value of the ``lkp_ready`` flop. A lookup accepted one edge after an
invalidation must not enter ahead of the invalidation's slot, and a registered
copy of ``inv_valid`` would arrive a cycle too late. Neither port makes a path
from an input pin to an output pin.

Inputs are assumed to be driven by a ``BUFx4_ASAP7_75t_R``. Outputs on the
north edge are timed into 10 fF and all others into 5 fF. The minimum outside
delay is 0 ps, so hold is met inside the block.

``lkp_ready`` and ``inv_ready`` are registered, and each is raised only for a
cycle in which the transfer can be taken at once, so neither port needs a skid
entry. Walker beats go into a four-beat queue whose registered ready is set
only while two places are free, so a beat offered in the cycle after the
queue fills still has a place.

Lookup pipeline
---------------

The top registers a lookup beside the west pins, reads the 2 MB array, and
sends the request to all four banks. The bank chosen by ``gva[13:12]`` reads
its four ways and returns its result, and the top picks the answer. The table
gives each stage by the edge that ends it, for a lookup accepted at edge E.

.. list-table::
   :header-rows: 1

   * - stage
     - top
     - bank
   * - L0, ends at E
     - lookup accepted and registered beside the west pins
     -
   * - L1, ends at E+1
     - 2 MB macros read
     - request registered at the bank's west edge
   * - L2, ends at E+2
     - 2 MB parity and tag compare, ``large_hit`` registered and sent to the
       banks
     - four way macros and the set's valid flops read
   * - L3, ends at E+3
     - ``large_hit`` registered at the bank's west edge
     - parity, tag compare and way select, result registered at the west edge
       (``lres_``)
   * - L4, ends at E+4
     - response chosen from the bank or the 2 MB array and registered beside
       the west pins
     - miss merged, allocated or parked with ``large_hit``, and clears and
       PLRU touches found at L3 applied

The load-store unit samples ``rsp_valid`` at E+5, so a hit returns in 5 cycles
against a bound of 7. The two spare cycles are kept for a repeater stage on the
request or response path in case the floorplan needs one. For a 2 MB hit,
``rsp_frame`` is the entry's frame with ``gva[20:12]`` of the lookup in its
low nine bits.

The miss-queue commit waits for L4 because ``large_hit`` reaches the bank
registered, like every other bank input. A lookup that hits in the 2 MB array
but misses in its bank must not allocate a walk, and the bank learns this only
at the end of L3.

A 4 KB fill writes its way and sets its valid flop at L2, so the slot behind
it sees the entry. Clears found at L3 are applied at the end of L4, which keeps
the fan-out to 256 sets off the compare path, and the valid read at L2 and L3
is bypassed with any clear still pending. When a fill at L2 writes the way
that a clear at L3 names, the clear is dropped, because it matched the old
entry.

Slots
~~~~~

Lookups, final beats, invalidations and replays of parked misses share one
pipeline slot each cycle. Since ``lkp_ready`` is a registered output, the slot
arbiter decides one cycle ahead whether the next slot is free for a lookup. A
slot that is not given to a lookup goes to an invalidation first, then a final
beat, then a parked miss, and otherwise stays empty. Every final beat takes
exactly one slot, whatever its kind, so with one fill every 16 cycles the port
accepts 15 lookups in 16 cycles (0.94 a cycle) against the required 0.9.

Three rules space the slots out. Fill slots are never given in consecutive
cycles, because the 2 MB write buffer takes a fill's row only at the end of
L2. After a replay, its bank gets no other replay for 3 cycles, so that the
bank's ``parked`` flag has fallen. An aged waiter answer asks for an empty slot
only if none of the last 5 slots left the response port free, since such a
slot is still on its way to L4.

From the cycle in which an invalidation is accepted until its ``inv_done``,
the arbiter gives no lookup, fill or replay slot, only the invalidation's own.
The slot of the edge at which ``inv_done`` is sampled may go to a final beat
taken earlier or to a replay, so a lookup accepted at the next edge sees that
fill.

Arrays
------

.. list-table::
   :header-rows: 1

   * - array
     - level
     - macro
     - count
     - organization
   * - combined 4 KB
     - ``stlb_bank``
     - ``fakeram_256x128``
     - 4 a bank (16)
     - 256 sets x 4 ways, one way a macro (``u_way0`` to ``u_way3``)
   * - combined 2 MB
     - ``stlb``
     - ``fakeram7_64x256``
     - 2
     - 64 sets x 4 ways, two ways a macro row (``u_large_ram0``,
       ``u_large_ram1``)
   * - stage two
     - ``stlb``
     - ``fakeram_256x128``
     - 2
     - 256 sets x 2 ways of 4 KB guest physical to host physical, one way a
       macro (``u_stage2_ram0``, ``u_stage2_ram1``)
   * - partial walk
     - ``stlb``
     - ``fakeram7_64x256``
     - 1
     - 64 rows x 2 entries of guest table pointers (``u_walk_ram``)

Every macro sits behind a wrapper (``stlb_sram_256x128``,
``stlb_sram_64x256``). Both macros are single-port with a one-cycle read, a
218 ps clock-to-output and no write mask. ``fakeram7_64x256`` ships no
simulation model, so the project keeps its own. Valid bits and replacement
state of every array are flops, so a flush is a flop clear and never an SRAM
write.

Each 128-bit entry has even parity over its tag half (bits 63:0) and over its
data half (bits 127:64), with bits 63 and 127 as the parity bits. Parity is
checked while ``CTRL`` bit 1 is set, on every read that is compared, whatever
``CTRL`` bit 0 says. A valid way with an error is cleared and counted, and a
lookup that meets one is a miss. In a bank an error in any matching way makes
the lookup a miss even when a clean duplicate also matches.

Entries are stored at the smaller of the guest and host page sizes, and every
combined entry keeps its guest page size. A 2 MB or 1 GB guest page that the
host backs with 4 KB pages therefore arrives from the walker as 4 KB entries,
and a 1 GB guest page backed by 2 MB host pages arrives as 2 MB entries. Where
two ways of one array match, the lowest way answers, so duplicates give a
defined result and an invalidation removes them all.

Combined 4 KB entry
~~~~~~~~~~~~~~~~~~~

The bank is chosen by ``gva[13:12]`` and the set by ``gva[21:14]``. A fill
takes the lowest invalid way of its set, or else the way that the set's 3-bit
tree PLRU points to. Bit 0 of the tree chooses the pair (0 for ways 0 and 1),
and bits 1 and 2 choose the way within the low and the high pair. Every fill,
and every lookup or replay that hits, points bit 0 at the other pair and the
bit of its own pair at the other way. For example, fills of ways 0 to 3 in
turn leave all three bits 0, so way 0 is the next victim, and a hit on way 0
then makes way 2 the victim. A fill picks its victim at L2, before the
touches of the two slots ahead of it. The PLRU bits have no reset, because
they are read only once all four ways are valid, and by then fills have
written them.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 25:0
     - tag, ``gva[47:22]``
   * - 41:26
     - VMID
   * - 53:42
     - PCID
   * - 62:54
     - 0
   * - 63
     - parity of the tag half
   * - 103:64
     - host frame, PA 51:12
   * - 107:104
     - permissions R, W, X, U
   * - 109:108
     - guest page size: 0 4 KB, 1 2 MB, 2 1 GB (3 is never written and reads
       as 4 KB)
   * - 126:110
     - 0
   * - 127
     - parity of the data half

Combined 2 MB entry
~~~~~~~~~~~~~~~~~~~

The set is chosen by ``gva[26:21]``. Ways 0 and 1 share a row of
``u_large_ram0`` (way 0 in bits 127:0, way 1 in bits 255:128), and ways 2 and
3 share a row of ``u_large_ram1``.

.. list-table::
   :header-rows: 1

   * - bits of the way
     - field
   * - 20:0
     - tag, ``gva[47:27]``
   * - 36:21
     - VMID
   * - 48:37
     - PCID
   * - 62:49
     - 0
   * - 63
     - parity of the tag half
   * - 94:64
     - host frame of the 2 MB page, PA 51:21
   * - 98:95
     - permissions
   * - 100:99
     - guest page size: 1 2 MB, 2 1 GB
   * - 126:101
     - 0
   * - 127
     - parity of the data half

A way is half a row and the macro has no write mask, so a 2 MB fill needs the
other way of its row. The fill's slot reads the row of the victim's macro at
L1, and the merged row is held in a one-row write buffer at the end of L2.
Lookups and sweeps compare against the buffer, which stands in for the
macro's row of its set. The buffer is written back in the next cycle without
a lookup, and a sweep reads the macros only while the buffer is empty. The
victim is the lowest invalid way, or else the tree PLRU way, and while the
buffer is full both are taken from the macro that the buffer does not hold.
The tree works as in a bank set, and fills and hits move it. A lookup that
matches in the 2 MB array moves its tree also when its bank answers.
A 2 MB fill's slot thus writes the buffer into one macro while it reads the
other. In this way every fill still takes one slot, and no fill removes its
row mate, so all 256 entries are usable.

Stage-two entry
~~~~~~~~~~~~~~~

The set is chosen by ``gpa[19:12]``. Stage-two entries are stored at 4 KB and
keep the host page size, which an invalidation by guest physical address uses.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - tag, ``gpa[51:20]``
   * - 47:32
     - VMID
   * - 62:48
     - 0
   * - 63
     - parity of the tag half
   * - 103:64
     - host frame of the 4 KB guest physical page
   * - 107:104
     - permissions
   * - 109:108
     - host page size: 0 4 KB, 1 2 MB, 2 1 GB (3 is never written and
       matches any address in a guest physical sweep)
   * - 126:110
     - 0
   * - 127
     - parity of the data half

Partial-walk entry
~~~~~~~~~~~~~~~~~~

A pointer to a level-1 table is found under ``gva[47:21]``, one to a level-2
table under ``gva[47:30]`` and one to a level-3 table under ``gva[47:39]``.
The row is the low six bits of that range (``gva[26:21]``, ``gva[35:30]`` or
``gva[44:39]``). Each row holds two entries (bits 127:0 and 255:128 of the
macro word).

.. list-table::
   :header-rows: 1

   * - bits of the entry
     - field
   * - 26:0
     - ``gva[47:21]``, zero below the level's range
   * - 28:27
     - level of the table pointed to: 3, 2 or 1
   * - 44:29
     - VMID
   * - 56:45
     - PCID
   * - 62:57
     - 0
   * - 63
     - parity of the tag half
   * - 103:64
     - guest physical frame of the table
   * - 126:104
     - 0
   * - 127
     - parity of the data half

Stage-two and partial-walk fills are off the lookup path. They read their set
first and overwrite a matching entry, or else an invalid one (an entry with a
parity error counts as invalid), or else the entry that the set's victim flop
points to, so concurrent walks that return the same beat leave no duplicate.
A partial-walk fill reads its row twice before writing it whole, because the
macro's output holds only in the cycle after a read. Each of these arrays has
one port, which a sweep gets first, then a fill, then a probe or translation,
and a fill and a probe never interleave.

Misses, walks and fills
-----------------------

A lookup that misses in its bank and in the 2 MB array is committed at L4. It
merges into a miss-queue entry of its bank that waits for a walk of the same
page, VMID, PCID and access type, or it takes the lowest free entry, or it is
parked. An access type of 3 merges and walks as a load. Merging on the access
type keeps a fault private to the lookups of the type that was walked.
Allocations and releases are both made at L4 in slot order, so each miss meets
the queue as every earlier slot left it.

The bank has ``MQ_ENTRIES`` entries, set to 7 at the first synthesis (see
Size). An entry holds the page, VMID, PCID and access type, and it is either
waiting for its walk or answering. Once its final beat has had an unpoisoned
slot, the entry answers its waiters and is then free. An answering entry takes no
merges, so a new miss to the same page allocates another entry. Its key
fields are overwritten at release by the walk's result (frame, permissions,
size and fault), which saves a result register in every entry.

Waiting lookups are kept in a waiter table indexed by lookup ID, with 64 rows
of a valid bit and an entry number, so the list of waiters can never be full.
A miss that finds the queue full is parked at the tail of the bank's retry
buffer (8 places). While any entry is free the bank raises ``parked``, and the
top gives a replay slot, which takes the oldest parked miss through L2 to L4
again. A replayed miss that finds the queue full parks again at the tail, and
a replay slot that finds the buffer empty gives no result. ``parked`` is held
low while a replay slot is at the bank's input or edge register, so one parked
miss gets one replay.

The bank raises ``retry_room`` while at least 6 of its 8 places are free. Room
is counted after the commit at the end of cycle k and goes straight into the
top's ``lkp_ready`` flop in k+1, so the six lookups accepted in k-3 to k+2 can
still park against that count. ``rsp_hit`` is 1 only for a lookup answered
from the arrays on its first pass, and only those responses count against the
7-cycle bound.

Walks
~~~~~

An entry that needs a walk offers it to the top, lowest entry first. The offer
is held until the top's take is seen at the bank's edge and is then low for at
least one cycle, so a bank offers at best one walk every four cycles. The walk
unit takes one request at a time, round-robin over the banks. It probes the
partial-walk cache for the deepest guest table pointer, reading the rows of
levels 1, 2 and 3 in consecutive cycles, and translates that pointer through
the stage-two TLB before it loads the walk request register. With no pointer
the walk starts at the guest root (``walk_req_level`` 4). A pointer that
misses in the stage-two TLB is sent as guest physical with
``walk_req_ptr_host`` low. The walk ID is the bank in bits 5:4 and the entry
in bits 3:0, so up to 28 walks are in flight.

The top keeps a walk table with one row per walk ID, holding an outstanding
bit, a poisoned bit, a two-bit poison count and the VMID. It is the only
record of poison. The outstanding bit is set at the edge at which the walk is
loaded into the walk request register, so it reads high from the next edge,
the first at which ``walk_req_valid`` is sampled high, whether or not the
walker has taken the request, until the walk's final beat has an unpoisoned
slot.

Beats
~~~~~

Beats are taken into the four-beat queue and handled in arrival order at its
head. As a beat is taken, the walk table is read for its ID, and whether its
walk was outstanding at that edge is kept with it in the queue. An issue of
the same ID, at that edge or while the beat waits, clears the flag, since it
starts a walk that the beat is not part of. Stage-two and partial-walk beats are written by the walk unit into the
top arrays, unless the walk is poisoned. Poison is checked in every cycle up to
the write, and a fill under way when a sweep of its array starts is dropped and
done again after the sweep. A final beat or a fault at the head asks for a
slot, and the walk table is read as the slot is granted. The slot carries the
beat and its poisoned flag to the bank.

* A 4 KB final beat is written into its bank's victim way. It answers every
  waiter of the entry with ``rsp_hit`` low and frees the entry.
* A 2 MB final beat is written into the top's 2 MB array through the write
  buffer and still goes to the bank, which answers the waiters without writing
  its own array.
* A fault answers the waiters with ``rsp_fault`` high and writes nothing. A
  slot with the unused fill kind 3 is treated as a fault.
* For a poisoned final beat the bank writes nothing and answers nobody, and the
  entry offers its walk again. The walk stays outstanding under the same ID and
  keeps its poison count.
* A beat whose flag is clear, or whose walk is no longer outstanding when it
  reaches the head, is dropped there and counted, and never reaches a bank.
  Such beats can follow a reset. An entry number of 7 or more
  is never outstanding. A partial-walk beat with a level outside 1 to 3, and
  every beat of a poisoned walk other than its final beat, is dropped and
  counted in the same way. Beats of kinds 5 to 7 are neither stored nor
  counted.

Answers
~~~~~~~

Answering entries take turns, lowest first. A turn costs one cycle to choose
the entry and one to load its waiters, and then the entry sends one answer per
credit. The top keeps a two-place answer buffer for each bank and returns a
credit for every answer that it drives. A credit comes back five cycles after
its answer was sent, so a bank sends at most two answers in five cycles. A hit
takes the response port first, and answers go out on the free response cycles,
taking the banks in turn. An answer that has waited 8 cycles makes the arbiter
leave one slot empty, which carries it out. Under a full stream of hits,
waiters are thus still answered.

Invalidation
------------

.. list-table::
   :header-rows: 1

   * - ``inv_kind``
     - work
     - cycles to ``inv_done``
   * - 0 all
     - clears every valid flop of every array and the large-page flags
     - about 10, plus the answer drain
   * - 1 VMID
     - sweeps all 256 sets of every bank, the 64 sets of the 2 MB array, the
       256 stage-two sets and the 64 partial-walk rows for entries of the VMID
     - 266
   * - 2 VMID, PCID, address
     - probes the address's set in every bank and in the 2 MB array, and sweeps
       the 64 partial-walk rows for the VMID. A bank whose large-page flag is
       set sweeps its 256 sets instead, and the 2 MB array sweeps its 64 sets
       when its own flag is set. The stage-two TLB is left alone.
     - about 70, or 266 with a bank sweep
   * - 3 VMID, guest physical address
     - sweeps every stage-two set for entries of the VMID whose host page holds
       the address, every bank and the 2 MB array for combined entries of the
       VMID, and the 64 partial-walk rows for the VMID
     - 266

Combined entries keep no guest physical address, so a stage-two invalidation
removes every combined entry of its VMID. It also removes the VMID's
partial-walk entries, because their pointers were read through the stage-two
mapping that is being changed.

An address invalidation removes every combined entry whose guest page contains
the address, using the guest page size stored with the entry. The 4 KB pieces
of a 2 MB or 1 GB guest page are spread over every set of every bank, so each
bank keeps a large-page flag, set when it is filled with such a piece. The
2 MB array keeps the same flag for entries whose guest page is 1 GB, and it
also counts a 1 GB fill still in L2 when the invalidation arrives. A flag is
cleared only by kind 0 and by reset. In the 2 MB array an address sweep
matches a 2 MB guest page only in its own set, and a 1 GB guest page on
``gva[47:30]`` in any set.

Poisoning
~~~~~~~~~

Every invalidation poisons the outstanding walks that it covers. Kind 0
poisons every walk, and the other kinds poison every walk of their VMID,
because a walk for one page can return a 2 MB entry that covers another. The
poison pulse comes from the invalidation's pin register, one edge after
acceptance, and from then until ``inv_done`` no walk is loaded and no final
beat is given a slot. A walk loaded at or before the accepting edge is
therefore poisoned. A final beat whose slot was granted at that edge is not,
and since its slot is ahead of the invalidation's, the invalidation clears
what it wrote and its waiters are answered before ``inv_done``.

A poisoned walk's beats write no array, and its entry offers the walk again
when the final beat has had its slot. The entry keeps its waiters and goes on
taking merges, because the new walk starts after the invalidation. A request
that the walk unit is still probing is not yet outstanding. Its probe is
stopped by the invalidation and started again after it, so the walk reads the
cleaned arrays.

A stream of invalidations could keep one lookup waiting without end, so two
holds keep ``inv_ready`` low. A walk's poison count is kept until the walk ends
with an unpoisoned slot, and from its third poisoning the walk holds
``inv_ready`` low until then. A request that an invalidation has held up in the
walk unit also holds ``inv_ready`` low until it has been loaded, so each
request waits behind one invalidation at most.

Sweeps and completion
~~~~~~~~~~~~~~~~~~~~~

One invalidation is in flight at a time. It takes one slot to every bank and
to the 2 MB array, and the walk unit starts its sweeps of the stage-two TLB and
the partial-walk cache as the slot is granted. The banks sweep their own sets
in parallel, one set a cycle with all four ways read, and clear at L3 what
matches. A bank raises ``busy`` in the cycle after an invalidation slot
reaches its edge. It keeps it high through the clear of the last swept set,
while a final beat is in L2 to L4, while any entry is answering, and while it
holds fewer than two answer credits.

``inv_done`` pulses once the slot has been given and at least 6 cycles have
passed since (the time that a bank's ``busy`` takes to reach the invalidation
unit), no bank is busy, the 2 MB and walk-side sweeps have ended, no lookup or
replay is left in the pipeline and the top's answer buffers are empty. Lookups
still waiting then are waiting for a walk that the invalidation did not
poison, or for the new issue of one that it did.

The count for a VMID flush, from the accepting edge A to the edge at which the
invalidation source samples ``inv_done``, is:

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - invalidation in the pin register
     - A
   * - walks poisoned, invalidation current
     - A+1
   * - slot in the slot register, walk-side sweeps started
     - A+2
   * - slot registered at the bank's west edge
     - A+3
   * - sets 0 to 255 read, one an edge
     - A+5 to A+260
   * - last compare registered
     - A+261
   * - valid flops of the last set cleared
     - A+262
   * - bank drops ``busy`` at its edge
     - A+263
   * - ``busy`` registered at the top
     - A+264
   * - ``inv_done`` registered
     - A+265
   * - ``inv_done`` sampled
     - A+266

That is 266 cycles against the 300-cycle bound, leaving 34. The stage-two sweep
of 256 sets starts a cycle earlier and ends no later, and the answer drain runs
alongside. Without a sweep the drain can set the time. With no lookup slots
given, a bank sends two answers every five cycles, so 64 answers owed by one
bank leave in about 160 cycles.

Ordering rules
--------------

1. A lookup accepted after a fill's slot sees the fill. A lookup accepted
   after an invalidation never sees an entry that it removes, nor a response
   built from a walk that it poisoned. A lookup accepted at the same edge as
   an invalidation is ordered ahead of it.
2. Every miss commits at L4 against the miss queue as the slots ahead of it
   left it. Two misses to one page in consecutive cycles therefore make one
   walk, and a miss one slot ahead of its fill is still answered.
3. A beat whose walk ID is not outstanding at the edge at which it is taken is
   taken, dropped and counted.
4. A parity error is a miss. The way is cleared and counted.
5. Every answer from a final beat that had its slot before an invalidation is
   driven on ``rsp_`` before that invalidation's ``inv_done``.

The outcome for each pair of requests that can meet is listed in *Interface of
Jekabpils-STLB*, section Ordering and outcomes.

Resets and APB
--------------

``core_rst_n`` enters a two-flop synchronizer (``stlb_reset_sync``) whose
output is asserted asynchronously and released on ``core_clk``. The
synchronized reset is registered once to give the synchronous reset of every
top flop, and once more for each bank's ``rst_n``. The gated outputs listed
under Ports fall as soon as ``core_rst_n`` is asserted. Apart from the two
exceptions under Ports, that AND is the only cell between a port and its flop,
and the bank's edge registers take no reset for the same reason. After release the top keeps the three readies low until
every bank reports its reset done, which is five edges after the synchronizer
releases.

A core reset alone clears every valid flop, the miss queues, the waiter
tables, the retry buffers, all walks and an invalidation in progress, and
returns the registers to their reset values. The L1 TLBs, the walker and the
invalidation source share the core reset, so no beat or acknowledgement from
before a reset is expected after it, and rule 3 covers one that comes anyway.

``apb_rst_n`` has its own synchronizer and resets only the APB slave. The
registers live in the core domain and keep their values. The slave takes the
address, write flag and write data when it sees ``apb_psel``, and raises its
request to ``stlb_csr`` two ``apb_clk`` cycles later. The request crosses by a
four-phase handshake through two-flop synchronizers, with the fields held
while it is high. ``stlb_csr`` serves it in one ``core_clk`` cycle and holds
its acknowledge until the request falls, and ``apb_pready`` stays low until
the acknowledge has been seen. The acknowledge synchronizer on the APB side
has no reset, so after an APB reset a new request is raised only once the core
has dropped the acknowledge of the abandoned one.

Once the request is up, the core side alone decides the outcome of the
transfer. ``stlb_csr`` holds its acknowledge through a core reset until the
request falls, and loads the read data holding register only as the
acknowledge rises, so an answer given before a reset still completes the
transfer, and the holding register never changes while the APB side can
capture it. A request that is high as ``stlb_csr`` leaves reset, without
having been seen low since, is answered with an error and no effect.

The slave senses the core reset through a reset synchronizer of its own on
``apb_clk``, which ``core_rst_n`` clears asynchronously, so that a reset of
any length is caught, and a two-flop synchronizer behind it, since its output
falls at any time. Just before raising the request, two cycles after the setup
edge, the slave checks this view, which then shows the reset synchronizer as
it stood at the setup edge. A transfer set up while the core is in reset, or at
one of the first two ``apb_clk`` edges after the release, therefore completes
with ``apb_pslverr`` high and no request. After the request has risen the slave
ends a transfer with an error on its own only if no acknowledge has been seen
and its view shows a core reset that began after the request rose, which it
can tell from the third edge on. Such a reset is seen by the slave one edge
after the acknowledge synchronizer has sampled any answer given before it, so
an error never meets a performed transfer. A reset that ended before the
request rose must not end the transfer, because the core, out of reset and
having seen the request low, may perform it. The register map is given in
*Interface of Jekabpils-STLB*, section APB port.

Test
----

Every flop is a scan flop except the two stages of each reset synchronizer,
which need an asynchronous reset that the ASAP7 scan flops lack. In ``shift``,
``scan_mode`` holds those synchronizers released. Clock gates are the ASAP7
ICG behind ``stlb_clock_gate``, with the test enable tied to ``scan_en`` and
the domain's reset ORed into the enable, so that flops behind a gate still see
their synchronous reset. Gates are used on register groups that load rarely:
each miss-queue entry's key and each retry place in a bank, and each walk
table row, fill queue place and the walk request register at the top.

.. list-table::
   :header-rows: 1

   * - chains
     - ``scan_in`` and ``scan_out`` bits
     - clock
     - flops a chain (first synthesis)
   * - four in each bank b
     - 4b+3 to 4b
     - ``core_clk``
     - about 960
   * - three of the top
     - 18 to 16
     - ``core_clk``
     - about 1,630
   * - one of the top
     - 19
     - ``apb_clk``
     - about 90

That makes 20 chains, shifted at 100 MHz. No chain mixes the two clocks. The
first stage of a synchronizer is stitched straight into its own second stage,
and no chain ends on it. In that way its output drives nothing but the second
stage, and its resolution time is not cut by a long wire to a port.

Floorplan
---------

The outline is a 2:1 rectangle with its long side on the west, facing the
load-store unit. The four banks stand in one column on the east side with
their ports on their west edges, and the top's own logic and macros fill a
strip along the west edge. All the figures in this section are estimates from
the planned cell counts, and they are replaced from the first synthesis.

::

   north: walk_ inv_
  +--------------+------------------------+
  | walk, fill,  |   u_bank0              |
  | inv, S2, PWC |                        |
  |              +------------------------+  channels 10.8 um
  | lkp_ in  2MB |   u_bank1              |
  | rsp_ out     +------------------------+
  |  (west)      |   u_bank2              |
  |              +------------------------+
  |  APB, scan   |   u_bank3              |
  +--------------+------------------------+
   south: apb_ scan_

Bank
~~~~

We assume 3,500 scan flops at 0.36 um2 (``SDFHx1_ASAP7_75t_R`` is 1.35 x
0.27 um) and 16,500 other cells averaging 0.12 um2. Utilization counts
macros and standard cells over the core area.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - 3,500 scan flops
     - 1,276
   * - 16,500 other cells
     - 1,980
   * - four ``fakeram_256x128`` (16.72 x 84 um)
     - 5,618
   * - total
     - 8,874
   * - core at 54%
     - 16,433

The core is 371 rows high (100.17 um), which leaves 59 rows above the 84 um
macros. At that height the width comes to 164.16 um (3,040 sites), and
utilization to 54.0%. The core is inset 1.08 um from the die on every side,
so the bank's die is 166.32 x 102.33 um.

The four macros stand flush with the south and east core edges in two pairs.
In each pair the left macro is mirrored (MY) and the right one is in R0, so
both pin edges face a compare column between them. The two pairs stand back
to back, so the middle two macros meet along their pinless edges. Each
compare column is about 6 um of rows holding the parity, tag compare and first
level of way select for its two ways. West of the macros, about 80 um wide,
lie the port registers, control, valid and PLRU flops, the miss queue, the
waiter table and the retry buffer, beside the bank's ports. Every macro has a
1.08 um keep-out for standard cells, except along an edge that it shares with
another macro or the core edge.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - x from the west core edge (um)
   * - ``u_way0``
     - MY
     - 80.96
   * - ``u_way1``
     - R0
     - 105.84
   * - ``u_way2``
     - MY
     - 122.56
   * - ``u_way3``
     - R0
     - 147.44

The bank's pins are on its west edge on M4 and M6. From north to south they
are ordered: walk request and ``walk_take``, waiter answers and
``ans_credit``, ``core_clk``, the request and fill inputs with ``large_hit``,
the lookup result, status and event outputs, ``ctrl_`` and ``rst_n``, and
scan at the south end. Walk requests thus leave nearest the walk unit, and the
request and result sit beside the clock pin in the middle of the edge.

Top
~~~

The banks stand 5.4 um from the north, south and east die edges with 10.8 um
channels between them and between the column and the strip. The height is
fixed by the bank column, and the 2:1 ratio then fixes the width.

.. list-table::
   :header-rows: 1

   * - item
     - um
   * - height: 4 x 102.33 + 3 x 10.8 + 2 x 5.4
     - 452.52 (1,676 rows)
   * - width: half the height
     - 226.26
   * - strip: 226.26 - 5.4 - 166.32 - 10.8
     - 43.74

The strip holds the top's own cells (3,500 flops and 10,500 other cells, about
2,540 um2) and five macros (7,480 um2). Over its 19,790 um2 that is 51%,
close to the banks' figure.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower-left corner (um)
   * - ``u_bank0``
     - R0
     - 54.54, 344.79
   * - ``u_bank1``
     - R0
     - 54.54, 231.66
   * - ``u_bank2``
     - R0
     - 54.54, 118.53
   * - ``u_bank3``
     - R0
     - 54.54, 5.40
   * - ``u_stage2_ram0``
     - MY
     - 1.08, 352.35
   * - ``u_stage2_ram1``
     - R0
     - 25.96, 352.35
   * - ``u_walk_ram``
     - R0
     - 9.41, 302.40
   * - ``u_large_ram0``
     - R0
     - 9.41, 226.26
   * - ``u_large_ram1``
     - R0
     - 9.41, 179.28

All four banks are placed R0. Mirroring (MX) would turn a bank's walk pins
away from the walk unit, and nothing else calls for it. The 2 MB macros sit in the middle of the strip beside the lookup and
response pins, with their pin edges facing west. The stage-two macros form a
facing pair with a column between them at the north end, about 16 um below the
die edge so that the north port registers have rows above them. The
partial-walk macro sits below that pair, and the walk unit fills the rows
between it and the 2 MB macros. The APB logic, the registers and the scan
ports are at the south end.

Outline for RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The planned counts above are replaced by the synthesized netlists, and the
outline below is the die size to be fixed at RTL freeze. The flow derives it
(floorplan stage, run ``stlb_place_final_views`` in the project's run table).

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - bank: cells and ways at floorplan
     - 9,134 um2 (20,614 cells without buffers, 3,837 flops, four ways)
   * - bank core at 54% utilization
     - 159.30 x 105.30 um (390 rows)
   * - bank die, core inset 1.08 um
     - 161.46 x 107.46 um
   * - top core height: 4 x 107.46 + 3 channels of 10 + 2 gaps of 10, in rows
     - 480.06 um (1,778 rows)
   * - top die, 2:1, core inset 1.08 um
     - 241.11 x 482.22 um
   * - strip west of the bank column, from the west core edge to the channel
     - 67.49 um
   * - top's own cells at placement (27,337 without buffers, 4,785 flops)
     - 4,885 um2
   * - top utilization, banks and SRAMs as macros
     - 71%

The channels and edge gaps are 10 um (37 rows), not the 10.8 um planned.
The strip is 67.49 um wide rather than 43.74 um because the top synthesizes
to about twice its planned 14,000 cells; its own cells and five SRAMs
(12,360 um2) fill 38% of its 32,400 um2, which leaves room for the
scan-enable tree, the clock tree and timing repair.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - layers
   * - west, north end
     - ``core_rst_n``, 10 um below the north core edge, with the core reset
       synchronizer fixed in the row beside it
     - M4, M6
   * - west, around mid-height
     - north to south: ``lkp_ready``, the other ``lkp_`` pins, ``core_clk``,
       ``rsp_valid``, then the other ``rsp_`` pins
     - M4, M6
   * - north, over the strip and the channel
     - west to east: ``inv_ready``, ``walk_fill_ready`` and ``inv_done``,
       then the other ``inv_`` pins, ``walk_req_``, ``walk_fill_``
     - M5, M7
   * - south, over the strip and the channel
     - west to east: ``apb_clk``, ``apb_rst_n``, ``apb_``, ``scan_en``,
       ``scan_mode``, ``scan_in``, ``scan_out``
     - M5, M7

Vectors run from the most significant bit in the direction given. The exact
positions are those of the block's LEF abstract.

Power grid
~~~~~~~~~~

A bank routes on M1 to M6. Its rails are on M1 and M2, vertical straps on M5
reach the macros' M4 supply pins, and horizontal M6 straps carry the supply
and are the bank's supply pins. The top routes signals up to M7, which is also
the only layer on which top nets cross the banks, running north and south. M7
carries the top's vertical straps, which land on the banks' M6 pins, and M8
and M9 carry only power. The top grid is fed at the sites of a bump array on
M9, with the bumps of each rail at most 50 um apart (VDD and VSS alternating
on a 25 um grid) and each bump's feed points spread over its pad. M7 to M9
all have about 0.4 ohm a square, so a 0.544 um M7 strap has 0.74 ohm/um. The
M8 and M9 straps of each rail therefore stand every 12.5 um, which keeps the
M7 runs from an M8 crossing down to the bank pins short, and the bumps sit on
every other M9 strap.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. A bank takes 0.5% (3.2 mV at 0.63 V) and the top 2.5%
(15.8 mV). The analysis uses 3.5 mW for each ``fakeram_256x128`` and 3.0 mW
for each ``fakeram7_64x256``, which puts 14 mW of macro power in each bank
and 16 mW in the top, with logic power taken from the workload run's
activity.

Clocking
--------

Insertion from the ``core_clk`` pin to every flop and macro clock pin is at
most 600 ps, the figure that the load-store unit and the walker are built to,
and skew is at most 100 ps. Both are measured flat, on the top's netlist
linked with the four banks' and with the extracted parasitics of both levels,
at SS and at FF in both modes. Every flop and SRAM clock pin of both levels,
clock gates aside, is taken at its propagated late arrival, so that one
derate applies to all of them. Insertion is the latest of these arrivals, and
skew is the latest less the earliest. On-chip variation between two pins is
not counted in the skew, because the setup and hold checks apply it. OpenSTA's
own skew figure, the latest late arrival less the earliest early one, holds
both derates and is reported for information only. ``apb_clk`` is measured in
the same way. In run ``flat_timing_v4`` (third top layout), ``core_clk``
reaches its 20,093 pins at 446.2 to 520.0 ps at SS (73.8 ps of skew) and at
263.3 to 329.7 ps at FF (66.4 ps). On the first layout that ``make signoff``
builds from an empty folder (run ``make_signoff_v1``, commit 84e4c9d) it
reaches them at 435.2 to 532.1 ps at SS (97.0 ps) and 258.3 to 337.7 ps at FF
(79.4 ps).

The top's tree runs from the pin at the middle of the west edge east to the
channel and then north and south to the clock pin in the middle of each
bank's west edge, taking 250 ps to each. Inside a bank the tree takes 300 ps,
and the top's own registers and
macros are balanced to the same 550 ps. A bank's port paths run from a top
register to a bank register with no skew to borrow, so both ends are
registers and the bank's pin order follows the strip. ``apb_clk`` has a small
tree of its own in the south end of the strip, under the same 600 ps limit.

The flow builds this in its clock-tree stage. The tree builder makes the
register tree of each level from ``BUFx12`` cells; the SRAM and bank clock
pins are taken off it first. Each SRAM clock pin then gets a buffer of its
own beside the pin, fed from the tree net that clocks it within the
registers' range of arrivals. Each bank's ``core_clk`` pin gets a spine of
``BUFx12`` from the block's clock pin, one every 50 um, and the spines to the
two middle banks are lengthened until all four arrive together. Where the
banks' flops, at the spine's arrival plus the middle of the bank's own
insertion from its routed figures, would come later than the top's
registers, the register tree is delayed at its root. In the first top run
(``stlb_cts_spines`` in the run table) the spines reach the banks at 255 to
268 ps and the registers arrive at 451 to 559 ps, by placement estimates at
SS.

That spread of the register tree was more than the whole skew budget, so the
top's tree is balanced at its leaves before the spines are built. A tree net
whose far sinks see more than 50 ps of slew at SS, or a leaf whose registers
lie more than 40 um apart in half-perimeter, is cut into groups within 40 um,
each driven by a copy of the net's driver fed from the same net, so that the
depth stays the same. A copy, or the driver, whose group lies more than 60 um
from the driver of its input net stands midway between the two rather than
at the group: on the layout of ``make_signoff_v6`` one register cut off alone
was clocked through 145 um of unbuffered wire, 106 ps later than the
estimate, and the flat skew read 110.3 ps (``runs/make_signoff_v6.rst``). The target is the 95th percentile of the leaves' latest
arrivals. A leaf more than 10 ps after it is moved to a tree net nearby, and
kept there only if it comes earlier without falling more than 10 ps below the
target and without slowing any clock pin of either net past 55 ps at SS. A
leaf that drives only registers and arrives more than 22 ps before the target
gets one ``BUFx12`` ahead of its driver for each 22 ps. The root delay then
goes ahead of every load on the port's net except the spines, and the spines'
arrival is read again after each buffer, because they speed up once the
root's load leaves their net.

Last, each scan chain of the top is stitched again so that the flops of one
leaf follow each other. The chains are stitched by location before the tree
exists, and with the skew between leaves most scan paths needed a hold buffer.
In the third top run (``stlb_cts_v3``) this left 129, 136, 199 and 7 changes
of leaf along the four chains, against 951, 1,024, 1,095 and 19 before, and
the registers arrive at 477.5 to 539.5 ps by estimate at SS, the banks' pins
at 273.4 to 284.7 ps.

Routed, the spines differ by more than the estimate shows, since the router
lays each one out again in every run. On the layout of run ``stlb_top_v4c``
the M5 legs of ``u_bank0``'s spine ran 10 to 15 um west of its buffers, its
pin was reached at 303.2 ps at SS on the ECO stage's extraction against 264.6
to 276.2 ps for the other three banks, and the flat skew read 101.5 ps. The
ECO stage therefore reads each bank's ``core_clk`` arrival on its own
extraction first, and moves the buffers of a spine that is more than 10 ps
later than the earliest bank's to SLVT, one at a time from the bank's end,
until it is within 10 ps or its spine is all SLVT. No spine is slowed: the
banks' flops are the late end of the flat skew. On that layout five of
``u_bank0``'s six buffers and one of ``u_bank3``'s moved, and the pins came
to 264.6 to 273.2 ps (run ``stlb_top_v4d``).

Timing budgets
--------------

The block's own port budgets are in the Ports section. The bank's budgets are
derived from the top's floorplan, from the register at the top end of each
path to the bank's west edge. We assume a repeated wire on M5 to M7 at about
0.1 ps/um with its repeaters, 60 ps clock-to-output for a top register at SS,
30 ps for the fan-out to four banks where one register feeds them all, and
25 ps of setup. Wire lengths are Manhattan distances to the farthest bank.

.. list-table::
   :header-rows: 1

   * - bank ports
     - top end
     - wire (um)
     - top's share (ps)
   * - ``req_``, ``large_hit``, ``ans_credit`` (in)
     - slot, 2 MB and response registers beside the west pins
     - 220
     - 60 + 30 + 22 = 112
   * - ``walk_take`` (in)
     - walk unit, north end
     - 340
     - 60 + 34 = 94
   * - ``ctrl_`` (in)
     - registers, south end
     - 370
     - 60 + 30 + 37 = 127
   * - ``lres_``, ``ans_`` (out)
     - response register, with about 70 ps of selection
     - 220
     - 22 + 70 + 25 = 117
   * - ``walk_`` (out)
     - walk unit, with about 40 ps of round-robin
     - 340
     - 34 + 40 + 25 = 99
   * - ``retry_room``, ``parked``, ``busy``, ``ready`` (out)
     - slot arbiter and invalidation unit, about 60 ps of logic
     - 340
     - 34 + 60 + 25 = 119

By this estimate the top needs at most about 130 ps and the bank about 80 ps
(an output's clock-to-output and pin buffer, or an input's buffer and setup).
The routed top takes far more wherever it puts logic between its registers
and a bank pin, so the budgets in force rest on the routed layout instead
(Partition budgets, below).

In ``shift``, the bank's scan ports have 2 ns outside of 10 ns, as at the top.
Inputs are assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and outputs to see
5 fF, since the top buffers each bank net at the pin. Like the block's, these
budgets count from the mean clock arrival at the registers.

Critical path
~~~~~~~~~~~~~

The longest path is the bank's L3 path from the way macros through parity,
compare and way select to the result register at the west edge. It is
estimated, with the derate, OCV and uncertainty, as follows.

.. list-table::
   :header-rows: 1

   * - step
     - ps
   * - macro clock to ``rd_out``, 218 ps with the 10% derate
     - 240
   * - ``rd_out`` to the compare column
     - 15
   * - parity over a 64-bit half (six XOR levels), the tag compare alongside
     - 220
   * - hit, valid and lowest-way priority
     - 60
   * - way select of the 44 response bits
     - 70
   * - select fan-out and wire to the west edge (up to 145 um)
     - 110
   * - setup of the result register
     - 30
   * - 5% OCV on the data path
     - 37
   * - skew between the macro clock pin and the result register
     - 50
   * - setup uncertainty
     - 35
   * - total, of the 1,111 ps period
     - 867

The miss-queue merge is decided at L4 from the registered result and the
queue's own flops, so it stays off this path.

Partition budgets
~~~~~~~~~~~~~~~~~

All four banks share one budget set, the one that the bank's sign-off holds.
Budgets count from the mean clock arrival at the bank's registers, and the
1,076 ps that remain of the period after uncertainty are split between the
outside and the inside of the bank. In ``func`` the split is made port by
port, a port being a name without its bit index, from both sides as the flat
run measures them on a routed layout (``make port-budget`` on the layout of
run ``make_signoff_v10``, run ``budget_v10``), each side the worst over the
port's bits and the four banks. A port whose top side is at least 20 ps
inside 600 ps takes 600 ps outside. Any other port takes the middle of what
the two sides leave of the 1,076 ps, rounded to 10 ps, so that the top and the
bank keep about the same margin. In ``shift`` every port has 2,000 ps outside
of the 10 ns period.

.. list-table:: Bank port budgets in ``func``
   :header-rows: 1

   * - bank port
     - top side (ps)
     - bank side (ps)
     - outside (ps)
     - inside (ps)
   * - ``req_vmid`` (in)
     - 762.9
     - 222.4
     - 810
     - 266
   * - ``req_page`` (in)
     - 739.9
     - 227.7
     - 790
     - 286
   * - ``req_pcid`` (in)
     - 706.4
     - 195.7
     - 790
     - 286
   * - ``req_id`` (in)
     - 660.1
     - 202.8
     - 770
     - 306
   * - ``req_fill_poisoned`` (in)
     - 601.7
     - 191.2
     - 740
     - 336
   * - ``lres_hit`` (out)
     - 733.3
     - 302.2
     - 750
     - 326
   * - ``lres_valid`` (out)
     - 734.3
     - 270.1
     - 770
     - 306
   * - ``walk_valid`` (out)
     - 860.9
     - 170.3
     - 880
     - 196
   * - ``ans_valid`` (out)
     - 645.6
     - 257.1
     - 730
     - 346
   * - ``parked`` (out)
     - 778.9
     - 227.2
     - 810
     - 266
   * - ``event_parity`` (out)
     - 676.9
     - 227.2
     - 760
     - 316
   * - every other port, ``req_valid``, ``req_kind``, ``rst_n`` and
       ``scan_*`` included
     - at most 573.7
     - at most 319.5
     - 600
     - 476

``scripts/bank_budget.py`` writes the set into the bank's functional SDC and
its sign-off configuration from the table of both sides in
``constraints/stlb_bank.top_side.tsv``, which it writes from a
``make port-budget`` log. ``make port-budget`` also checks that the top side
of every port stays within its outside budget, and fails where it does not.
The minimum is 0 ps on every port. The margins on ``make_signoff_v10``'s
layout are thinnest on ``lres_hit`` (16.7 ps on the top's side, 23.8 ps on
the bank's) and ``walk_valid`` (19.1 and 25.7 ps), whose paths have 40.9 and
52.9 ps of setup slack in all; each layout moves both sides by some tens of
ps, so a budget set taken from one layout is not sure to hold on the next.

The bank's sign-off holds the bank to the inside of the set. The top's flow
holds the top to the outside: its placement, clock tree and routing stages
time each bank at its budgets rather than by its real views
(``constraints/stlb.bank_budget.tcl``, with the figures that
``scripts/bank_budget.py arcs`` writes into the build). With R the bank's
budget reference after its clock pin (midway between its registers' earliest
and latest clock arrival at SS on the routed bank), C the 1,076 ps and B a
port's outside budget, each bank output's arc from ``core_clk`` is set to
R + C - B and each input's setup check to C - R - B, at SS and with 10 ps
more, so that those stages meet setup on a bank port only if the top's side
is at most B - 10 ps. Sign-off, the ECO stage and the flat run time the banks
by their real views, and ``make port-budget`` measures the result.
On the layout of run ``make_signoff_v13``, the first whose top was built
with the banks at their budgets, the bank meets the set at sign-off (setup
+19.4 ps at SS) and the top keeps it on every port, with 17.5 ps to spare
at least (``req_page``, 772.5 ps against 790); ``lres_hit`` takes 632.7 ps
against 750.

The 600 ps were first derived from the routed top of run ``stlb_final_v2``,
timed with its SS parasitics and the bank's slow view, as follows.

For each port group we measured the Manhattan distance from the bank pin to
the top registers, macros or pins on its paths, worst over the four banks.
Buffered wire on the routed top costs about 0.83 ps/um plus 89 ps at SS. That
is a least-squares fit over the 390 bank inputs whose top path holds only
buffers and inverters, from 50 to 430 um. The clock spines, a ``BUFx12`` every
50 um, take 34 to 37 ps a stage (about 0.7 ps/um) in the flat run's
reports, so the signal figure is close to what strong repeaters give. It is
about eight times the 0.1 ps/um assumed above.

The top side below is the part of the period that the top takes, counted from
the same mean clock as the budget, so it compares with the 600 ps directly.
For an input it is how late the data reaches the bank pin. For an output it is
the time from the pin to the top register, with its setup and the clock offset
between the two ends. The bank side is 476 ps less the worst slack of the
group in the bank's own timing (final database of run ``stlb_bank_signoff``).
Both are worst over the group and, for the top, over the four banks. The
bank's registers are clocked 246.9 ps after its clock pin on average at SS.

.. list-table:: Bank port groups on the routed top, ``func`` at SS
   :header-rows: 1

   * - bank ports
     - farthest top end
     - distance (um)
     - wire (ps)
     - top side (ps)
     - bank side (ps)
   * - request and fill, ``req_*``, ``large_hit`` (in)
     - slot registers, to bank 3
     - 392
     - 414
     - 706
     - 422
   * - lookup result, ``lres_*`` (out)
     - event counters, from bank 0
     - 393
     - 415
     - 774
     - 290
   * - walk request, ``walk_*`` (out)
     - walk handshake registers, from bank 0
     - 336
     - 368
     - 926
     - 201
   * - walk request, ``walk_take`` (in)
     - walk handshake registers
     - 98
     - 170
     - 204
     - 194
   * - answer, ``ans_*`` (out)
     - response buffer, from bank 3
     - 199
     - 254
     - 658
     - 205
   * - answer, ``ans_credit`` (in)
     - credit registers
     - 60
     - 138
     - 163
     - 188
   * - status and control, ``rst_n``, ``ctrl_*`` (in)
     - control registers, to bank 0
     - 430
     - 446
     - 435
     - 190
   * - status and control, ``retry_room``, ``parked``, ``busy``,
       ``ready``, ``event_*`` (out)
     - event counters, from bank 0
     - 414
     - 433
     - 797
     - 287
   * - scan, ``scan_in`` (in)
     - south pins, to bank 0
     - 405
     - 425
     - in ``shift``
     - 193
   * - scan, ``scan_out`` (out)
     - south pins, from bank 0
     - 408
     - 428
     - in ``shift``
     - 192

The longest wire, 430 um from the control registers to bank 0, takes 446 ps
by the fit, and the measured input with its register comes to 435 ps. So
600 ps outside covers the wire of every group with about 150 ps in hand. The
bank's own ports use at most 434 ps of their 476, on ``scan_en``, which only
the bank times in ``func``, and then 422 ps from ``req_kind`` into the busy
flag. So the split holds on the bank's side too.

Where the top puts logic between its registers and a bank pin, its side goes
past 600 ps. This holds for the slot select ahead of the request ports and,
behind the bank's outputs, the response selection, the walk unit's round-robin
into its probe registers (926 ps from ``walk_valid`` of bank 3), the response
buffer and the slot arbiter. The design still meets timing because the bank
registers its ports at its edge, so most of them use far less than their 476
ps (the outputs 200 to 290 ps). With the bank's views the top's worst
functional bank-port slack was +43.2 ps, and in the flat run
(``flat_timing_v2``) every functional bank-port path had at least +4.6 ps.
Under 600 ps everywhere, a bank that used its whole output budget would have
failed at the top by up to 326 ps, so the uniform set bounded nothing in those
groups. That is why four groups now have the top's measured side as their
outside budget. A bank that meets them leaves the top what it took on release
1.0's layout with 30 ps in hand. A change to the top's logic at the banks
needs a new measurement (``make port-budget``), and new budgets where a
group's top side comes within the margin of its budget.

.. list-table:: Release 1.0's layout, under 600 ps outside everywhere, worst over the four banks
   :header-rows: 1

   * - bank ports
     - outside, inside (ps)
     - top side at SS (ps)
     - bank side at SS (ps)
     - setup slack at SS (ps)
     - hold slack at FF (ps)
   * - request and fill, ``req_*``, ``large_hit`` (in)
     - 600, 476
     - 719
     - 442
     - +125.2
     - +30.2
   * - lookup result, ``lres_*`` (out)
     - 600, 476
     - 717
     - 308
     - +75.3
     - +39.5
   * - walk request, ``walk_*`` (out)
     - 600, 476
     - 875
     - 231
     - +15.8
     - +35.6
   * - walk request, ``walk_take`` (in)
     - 600, 476
     - 305
     - 204
     - +573.1
     - +38.3
   * - answer, ``ans_*`` (out)
     - 600, 476
     - 547
     - 247
     - +323.5
     - +19.9
   * - answer, ``ans_credit`` (in)
     - 600, 476
     - 210
     - 195
     - +677.3
     - +51.8
   * - status and control, ``rst_n``, ``ctrl_*`` (in)
     - 600, 476
     - 541
     - 213
     - +351.1
     - +69.2
   * - status and control, ``retry_room``, ``parked``, ``busy``,
       ``ready``, ``event_*`` (out)
     - 600, 476
     - 762
     - 320
     - +107.2
     - +45.3
   * - scan in (``shift``)
     - 2,000, 7,965
     - 2,293 (293 after the 2,000 at the top's pin)
     - 217
     - +7,460.5
     - +27.7
   * - scan out (``shift``)
     - 2,000, 7,965
     - 2,316 (316 before the 2,000 after the top's pin)
     - 272
     - +7,441.9
     - +83.2

The figures are from run ``budget_v4``: ``make port-budget``
(``scripts/port_budget.tcl``) on the netlists and SPEF of release 1.0's layout
(run ``make_signoff_v7b``: the bank at commit 79e20e3, the top at f61d9e5),
loaded as the flat run loads them, in ``func`` for the functional groups and
in ``shift`` for scan. Both sides are
counted from the mean clock arrival at the registers of the bank concerned,
midway between early and late, which is 451.9 ps (bank 3) to 458.0 ps
(bank 0) at SS. A bank pin has no timing node of
its own, so an input is read at its loads inside the bank and an output at its
driver inside the bank, and the wire across the boundary counts to the top.
For an input the top side is the latest arrival at those loads; for an output
the bank side is the latest arrival at the driver. The other side is what
remains of the cycle (the period less the 35 ps setup uncertainty: 1,076 ps
in ``func``, 9,965 ps in ``shift``) after that arrival and the setup slack at
the same pins, so the two sides and the slack of one pin add up to the
cycle. Each column is the worst over the group's pins in all four banks, so
the figures of one row can come from different pins. The hold slack is the
worst at the same pins at FF. In ``shift`` the top side of a scan pin holds the
2,000 ps that the budget gives the tester at the top's port.

Bits 110 to 127 of ``req_fill_data`` have no load in the bank and
``walk_entry[3]`` is tied low, so these 76 pins carry no timing; the script
names them and leaves them out of the figures.

On this layout the walk request group holds the worst setup, 15.8 ps from
``walk_valid`` of bank 3, where the top takes 875 ps, and the lookup result
group 75.3 ps. The top side passes 600 ps in the request, lookup result, walk
request and status groups. Every group stays inside its 476 ps in the bank,
at most 442 ps in the request group. The worst hold at a bank pin is 19.9 ps,
at an answer output at FF. On the route of ``stlb_top_v4c`` with the ECO's
spine step (run ``budget_v3``) the worst setup was 29.5 ps (walk request) and
the worst hold 22.0 ps; before the spine step (``budget_v2``) bank 0's clock
came about 28 ps later at SS, the lookup result group held the worst setup,
22.1 ps, and the worst hold was 11.7 ps. On the first layout that the current
flow built (run ``budget_v1``, commit 84e4c9d) the setup slacks were 10.3 ps
(lookup result) and 15.6 ps (walk request), and the worst hold 12.6 ps at a
scan input.

Size
----

``MQ_ENTRIES`` moves the bank's size most. It was planned at 8 and accepted
from 6 to 12, and at the first synthesis it was set within that range to come
nearest 20,000 cells a bank. The walk table follows it, with
``4 x MQ_ENTRIES`` rows.

The counts below are from ASAP7 synthesis by ``flow/synth.tcl`` with a
1,111 ps clock at SS, before placement. The count does not rise steadily
with the queue, so the choice rests on the measured counts rather than on a
trend. Counts at 11 and 12 entries were not taken.

.. list-table:: Bank cells without buffers, by ``MQ_ENTRIES``
   :header-rows: 1

   * - ``MQ_ENTRIES``
     - 6
     - 7
     - 8
     - 9
     - 10
   * - cells
     - 21,038
     - 20,614
     - 21,258
     - 22,090
     - 21,993

With 7 entries the bank has 20,614 cells without buffers (22,608 with them)
and 3,837 flops. The top level was synthesized with the bank as a black box.

Sizes as built
~~~~~~~~~~~~~~

The plan's estimates were low, and the sizes below replace them. A
synthesized count is of the level's own netlist as sign-off counts it, which
is its standard cells without the macro instances, and its logic cells leave
out buffers and ties. A placed count is of the standard cells in the final
database without tap and fill cells, so it also holds the clock tree, the
scan-enable tree and the buffers of timing and hold repair. Both placed counts
were checked with a query of the final databases (the bank's of commit
68df516, the top's third layout of commit 75007b5, a commit of a working history that was not kept). The layouts that the
current flow builds place 25,454 cells in a bank (runs ``make_signoff_v2``,
``make_signoff_v4`` and ``make_signoff_v7``) and 35,023 in the top of run
``stlb_top_v4c``, where the route stage's long-wire and hold buffers add about
1,250 cells against the 33,773 of run ``make_signoff_v1``; the whole block
then places 136,839 cells. The top of release 1.0 (run ``make_signoff_v7b``)
places 35,079, and the whole block 136,895.

.. list-table:: Cells by level
   :header-rows: 1

   * - level
     - estimate
     - synthesized (logic)
     - flops
     - placed
     - runs
   * - ``stlb_bank``
     - about 20,000
     - 22,604 (20,609)
     - 3,837
     - 25,448
     - ``stlb_bank_signoff``
   * - ``stlb``, own
     - about 14,000
     - 28,167 (25,807)
     - 4,785
     - 33,985
     - ``stlb_signoff_v3``, ``stlb_final_v3``
   * - whole block, the top and four banks
     - about 94,000
     - 118,583 (108,243)
     - 20,133
     - 135,777
     -

The bank's logic came out close to its estimate, and it places at 25,448
cells, 1.3 times the estimate. The top's own logic is 1.8 times its estimate
and places at 2.4 times it. Of the top's 8,173 inserted cells, 2,192 are hold
buffers, against 7,735 of 13,466 on the second layout (39,278 placed), before
its chains were stitched by clock leaf (run ``stlb_cell_census``). The whole
block places at 135,777 cells, 1.4 times the requirements' estimate of about
94,000.

The locked ``cells`` limit of each level is a ceiling, set at twice its own
estimate (40,000 for the bank and 28,000 for the top). Sign-off's size check
allows the synthesized netlist up to 1.5 times that figure (60,000 and
42,000), and both levels are inside it.

The top's own cells
~~~~~~~~~~~~~~~~~~~

The plan's 14,000 for the top left out several large groups of state, each
read and written through a wide select. The flattened netlist has no count by
unit, so we synthesized the same RTL by ``flow/synth.tcl`` with the hierarchy
kept (``read_slang --keep-hierarchy`` and no flattening, run
``stlb_synth_units``). That netlist has 30,714 cells and 4,851 flops, 9% and
1% more than the flattened one, because no logic or register is shared across
a unit's boundary, so the cell counts below are a little high. The flop
counts of the state in the last column are those of the flattened netlist,
found by register name.

.. list-table:: Top's own cells by unit, hierarchy kept
   :header-rows: 1

   * - unit
     - cells
     - flops
     - largest state, flops
   * - 2 MB array (``u_large``)
     - 9,254
     - 871
     - write buffer 256, valid 256 and PLRU 192, with the row merge
   * - stage-two TLB (``u_walk.u_stage2``)
     - 6,826
     - 905
     - valid 512 and victim 256, each through a 256-way select
   * - partial-walk cache (``u_walk.u_partial_walk``)
     - 3,368
     - 283
     - valid 128 and victim 64
   * - response (``u_response``)
     - 2,892
     - 611
     - four two-place answer buffers, 416
   * - walk table (``u_walk.u_table``)
     - 2,074
     - 560
     - 28 rows of outstanding, poisoned, poison count and VMID, with a VMID
       compare on every row, 560
   * - registers (``u_csr``)
     - 1,511
     - 338
     - nine 32-bit counters, 288
   * - walk issue (``u_walk.u_issue``)
     - 1,384
     - 249
     -
   * - fill queue (``u_walk.u_fill_input``)
     - 1,219
     - 484
     - four 119-bit beats, 476
   * - slot arbiter (``u_slot``)
     - 1,203
     - 299
     -
   * - invalidation unit (``u_inv``)
     - 491
     - 153
     -
   * - APB slave (``u_apb``)
     - 387
     - 89
     -
   * - reset synchronizers and glue
     - 105
     - 9
     -

The walk unit (the stage-two TLB, the partial-walk cache, the walk table, the
walk issue and the fill queue) thus takes about 14,900 cells of that netlist
and the 2 MB array about 9,300. The outline for RTL freeze under Floorplan is
derived from the synthesized counts.

Verification
------------

The miss-queue, fill and invalidation ordering was model-checked in Murphi
before the miss queue's RTL was written. One model covers the messages between
a bank and the walker, in which a message that a state does not expect is an
error. The other covers the bank pipeline cycle by cycle, with its reads of the
miss queue and valid flops and its writes after them. Both run at the smallest
size at which requests collide, and ``make model`` runs them outside CI. Their
findings are part of the rules above, among them the hold for a request
delayed by an invalidation and the rule that every miss meets the queue as the
slots ahead of it left it. *Protocol models* gives the models, what they leave
out and their counterexamples.

The self-checking top-level testbench is written from *Interface of
Jekabpils-STLB* by someone other than the RTL's author, and it checks
against a reference model. The banks are tested where they stand, through the
top. *Verification of Jekabpils-STLB* gives the stimulus and checks of each
run.

.. list-table::
   :header-rows: 1

   * - run
     - purpose
   * - ``test=workload``
     - sustained mixed traffic with one fill in 16, which prints ``FIGURE
       lookups_per_cycle`` and ``FIGURE hit_latency_cycles`` and gives the
       activity for power
   * - ``test=workload_2m``
     - every fill a 2 MB fill, and pieces of one guest large page across all
       banks
   * - ``test=stride``
     - 16 KB stride into one bank with a slow walker, queues full
   * - ``test=invalidate``
     - each invalidation kind against filled arrays, large-page pieces and
       stage-two pieces, printing ``FIGURE vmid_flush_cycles``
   * - ``test=inv_walks``
     - invalidations against walks in flight, reissue and the holds on
       ``inv_ready``
   * - ``test=core_reset``
     - core reset alone in mid-traffic, and an access in the first cycle after
   * - ``test=apb_reset``
     - APB reset alone in mid-transfer, and a transfer right after
   * - ``test=back_to_back``
     - back-to-back invalidations and fills on every cycle
   * - ``test=ordering``
     - the request pairs of the ordering table, and exact replacement in
       every bank set and 2 MB set
   * - ``test=faults``
     - faults, parity errors and stray beats
   * - ``test=walk_replacement``
     - replacement in one stage-two set and one partial-walk row
   * - ``test=registers``
     - reset values, address decode, ``CTRL``, ``CLEAR``, ``STATUS`` and every
       counter

Sign-off is ``signoff run`` on the configurations of the two levels. The
project's own scripts cover the scan shift simulation through every chain, a
four-state reset simulation in Icarus in which no control output is unknown
and every register reads its reset value over APB, flat timing across the hierarchy, and a floorplan check in CI that holds the
placed design to the utilization, keep-outs, pin sides, macro orientations,
chains and routing layers given here.

Cases settled after the first review
------------------------------------

A second reading of the plan found six more cases. Their decisions are part of
the sections above, and the table gives where.

.. list-table::
   :header-rows: 1

   * - case
     - decision
     - section
   * - S1 waiter answers after ``inv_done``
     - answers from beats slotted before an invalidation leave before its
       ``inv_done``, banks stay busy until then, and answering entries take no
       merges and are no longer outstanding
     - Sweeps and completion
   * - S2 1 GB guest page on 2 MB host pages
     - 2 MB entries keep the guest page size, and a large-page flag makes an
       address invalidation sweep all 64 sets (256 in a bank)
     - Invalidation
   * - S3 merged load given a store's fault
     - misses merge only on the same page, VMID, PCID and access type
     - Misses, walks and fills
   * - S4 2 MB array holding only 128 entries
     - a one-row write buffer replaces the invalidation of the row mate
     - Combined 2 MB entry
   * - S5 guest pointers kept across a stage-two invalidation
     - kind 3 also sweeps the partial-walk cache for the VMID
     - Invalidation
   * - S6 repeated invalidations starving a walk
     - a walk poisoned three times holds ``inv_ready`` low until it ends
       unpoisoned, and a request held up by an invalidation holds it until
       the request is loaded
     - Poisoning
