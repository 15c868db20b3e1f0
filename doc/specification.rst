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

Budgets count from the mean clock arrival at the block's port registers. Every
port is registered beside its pin with no logic in between. The one exception
is the reset gate on ``lkp_ready``, ``walk_fill_ready`` and ``inv_ready``
(see Resets and APB). Inputs are assumed to be driven by a
``BUFx4_ASAP7_75t_R``. Outputs on the north edge are timed into 10 fF and all
others into 5 fF. The minimum outside delay is 0 ps, so hold is met inside the
block.

Every valid/ready input whose ready is a registered output keeps a skid
entry, so its ready is high only when a transfer can be taken in this cycle
and the next. The fill input is two beats deep.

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
     - four way macros read, with the valid and PLRU flops of the set
   * - L3, ends at E+3
     - ``large_hit`` registered at the bank's west edge
     - parity, tag compare and way select, result registered at the west edge
       (``lres_``), miss-queue match against the page
   * - L4, ends at E+4
     - response chosen from the bank or the 2 MB array and registered beside
       the west pins
     - miss-queue merge or allocation committed with ``large_hit``

The load-store unit samples ``rsp_valid`` at E+5, so a hit returns in 5 cycles
against a bound of 7. The two spare cycles are kept for a repeater stage on the
request or response path in case the floorplan needs one. For a 2 MB hit,
``rsp_frame`` is the entry's frame with ``gva[20:12]`` of the lookup in its
low nine bits.

The miss-queue commit waits for L4 because ``large_hit`` reaches the bank
registered, like every other bank input. A lookup that hits in the 2 MB array
but misses in its bank must not allocate a walk, and the bank learns this only
at the end of L3.

Slots
~~~~~

Lookups, final beats, invalidations and replays of parked misses share one
pipeline slot each cycle. Slots go to an invalidation first, then a final
beat, then a parked miss, then a new lookup. Since ``lkp_ready`` is a
registered output, the slot arbiter decides one cycle ahead. Every final beat
takes exactly one slot, whatever its kind, so with one fill every 16 cycles
the port accepts 15 lookups in 16 cycles (0.94 a cycle) against the required
0.9.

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
write. Each 128-bit entry has even parity over its tag half (bits 63:0) and
over its data half (bits 127:64). A parity error is treated as a miss, the way
is invalidated, and the event is counted.

Entries are stored at the smaller of the guest and host page sizes, and every
combined entry keeps its guest page size. A 2 MB or 1 GB guest page that the
host backs with 4 KB pages therefore arrives from the walker as 4 KB entries,
and a 1 GB guest page backed by 2 MB host pages arrives as 2 MB entries. Where
two ways of one array match, the lowest way answers, so duplicates give a
defined result and an invalidation removes them all.

Combined 4 KB entry
~~~~~~~~~~~~~~~~~~~

The bank is chosen by ``gva[13:12]`` and the set by ``gva[21:14]``. Way
victims are chosen by a 3-bit tree PLRU per set, with an invalid way taken
first.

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
   * - 55:54
     - guest page size: 0 4 KB, 1 2 MB, 2 1 GB
   * - 62:56
     - 0
   * - 63
     - even parity of the tag half
   * - 103:64
     - host frame, PA 51:12
   * - 107:104
     - permissions R, W, X, U
   * - 126:108
     - 0
   * - 127
     - even parity of the data half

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
   * - 50:49
     - guest page size: 1 2 MB, 2 1 GB
   * - 62:51
     - 0
   * - 63
     - even parity of the tag half
   * - 94:64
     - host frame of the 2 MB page, PA 51:21
   * - 98:95
     - permissions
   * - 126:99
     - 0
   * - 127
     - even parity of the data half

A way is half a row and the macro has no write mask, so a 2 MB fill needs the
other way of its row. The fill's slot reads the row of the victim's macro, and
the merged row is held in a one-row write buffer. Lookups and sweeps compare
against the buffer, which overrides the macro's row for its set. The buffer
is written back in the next slot in which its macro is free, which is any slot
that is not a lookup or a 2 MB sweep step. A 2 MB fill's own slot writes the
buffer into one macro while it reads the other. When the buffer is full, the
next fill therefore takes its victim from the macro that the buffer does not
hold. In this way every fill still takes one slot, and no fill removes its row
mate, so all 256 entries are usable.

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
   * - 49:48
     - host page size: 0 4 KB, 1 2 MB, 2 1 GB
   * - 62:50
     - 0
   * - 63
     - even parity of the tag half
   * - 103:64
     - host frame of the 4 KB guest physical page
   * - 107:104
     - permissions
   * - 126:108
     - 0
   * - 127
     - even parity of the data half

Partial-walk entry
~~~~~~~~~~~~~~~~~~

A pointer to a level-1 table is found under ``gva[47:21]``, one to a level-2
table under ``gva[47:30]`` and one to a level-3 table under ``gva[47:39]``.
The row is the low six bits of that range: ``gva[26:21]``, ``gva[35:30]`` or
``gva[44:39]``. Each row holds two entries (bits 127:0 and 255:128 of the
macro word) and one replacement flop.

.. list-table::
   :header-rows: 1

   * - bits of the entry
     - field
   * - 26:0
     - ``gva[47:21]``, zero below the level's range
   * - 29:27
     - level of the table pointed to: 3, 2 or 1
   * - 45:30
     - VMID
   * - 57:46
     - PCID
   * - 62:58
     - 0
   * - 63
     - even parity of the tag half
   * - 103:64
     - guest physical frame of the table
   * - 126:104
     - 0
   * - 127
     - even parity of the data half

Stage-two and partial-walk fills are off the lookup path. They read their set
first and overwrite a matching entry, or else an invalid way or the victim, so
concurrent walks that return the same beat leave no duplicate.

Misses, walks and fills
-----------------------

A lookup that misses in its bank and in the 2 MB array is committed at L4. It
merges into a miss-queue entry of its bank with the same page, VMID, PCID and
access type, or it allocates a new entry. Merging on the access type as well
keeps a fault private to the lookups of the type that was walked. The bank has
``MQ_ENTRIES`` entries (planned 8, accepted 6 to 12). Each holds the page,
VMID, PCID, access type, a state (waiting for its walk, or answering) and a
poisoned bit. An entry that is answering takes no merges, and a new miss to
the same page allocates another entry.

Waiting lookups are kept in a waiter table indexed by lookup ID, with 64 rows
of a valid bit and an entry number, so the list of waiters can never be full.
A miss that finds the queue full is parked in the bank's retry buffer (8
places) and offered again once, in a replay slot, when an entry frees. The top
keeps ``lkp_ready`` low while any bank reports that its retry buffer lacks room
for every lookup that may be in flight to it. ``rsp_hit`` is 1 only for a
lookup answered from the arrays on its first pass, and only those responses
count against the 7-cycle bound.

Walks
~~~~~

Each new entry offers a walk request to the top. The walk unit takes requests
round-robin from the four banks. It probes the partial-walk cache for the
deepest guest table pointer, with up to three reads starting at level 1, and
translates that pointer through the stage-two TLB before it issues the walk on
the north port. With no pointer the walk starts at the guest root
(``walk_req_level`` 4). A pointer that misses in the stage-two TLB is sent as
guest physical with ``walk_req_ptr_host`` low. The walk ID is the bank and
entry number, so up to ``4 x MQ_ENTRIES`` walks are in flight.

The top keeps a walk table indexed by walk ID, holding an outstanding bit, a
poisoned bit, a two-bit poison count and the VMID. It is the only record of
poison.

Beats
~~~~~

The walker returns beats on ``walk_fill_``. Stage-two and partial-walk beats
are written by the walk unit into the top arrays, unless the walk is poisoned.
While a sweep of those arrays is running, such beats wait in the skid. A final
beat or a fault takes a slot, and the walk table is read as the slot is
granted. The slot carries the beat and its poisoned flag to the bank.

* A 4 KB final beat is written into the bank's victim way. It answers every
  waiter of the entry with ``rsp_hit`` low and frees the entry.
* A 2 MB final beat is written into the top's 2 MB array through the write
  buffer and still goes to the bank, which answers the waiters without writing
  its own array.
* A fault answers the waiters with ``rsp_fault`` high and writes nothing.
* For a poisoned final beat the bank writes nothing, answers nobody, and offers
  the same entry's walk again. The walk stays outstanding under the same ID.
* A beat whose walk is not outstanding, which can follow a reset, is taken,
  dropped and counted, and never reaches a bank.

Answers
~~~~~~~

A bank offers its waiter answers one a cycle into a two-place buffer at the
top, paced by credits. A hit takes the response port first, and answers go out
on the free response cycles. An answer that has waited 8 cycles makes the
arbiter drop ``lkp_ready`` for one cycle, and the empty slot carries it out.
Under a full stream of hits, waiters are thus still answered.

Invalidation
------------

.. list-table::
   :header-rows: 1

   * - ``inv_kind``
     - work
     - cycles to ``inv_done``
   * - 0 all
     - clears every valid flop of every array and the sticky flags
     - a few, plus the answer drain
   * - 1 VMID
     - sweeps all 256 sets of every bank, the 64 sets of the 2 MB array, the
       256 stage-two sets and the 64 partial-walk rows for entries of the VMID
     - 264
   * - 2 VMID, PCID, address
     - probes the address's set in its bank and in the 2 MB array, and sweeps
       the 64 partial-walk rows for the VMID. A bank whose sticky flag is set
       sweeps its 256 sets, and the 2 MB array sweeps its 64 sets when its own
       flag is set.
     - up to about 80, or 264 with a bank sweep
   * - 3 VMID, guest physical address
     - sweeps every stage-two set for entries of the VMID whose host page holds
       the address, every bank and the 2 MB array for combined entries of the
       VMID, and the 64 partial-walk rows for the VMID
     - 264

Combined entries keep no guest physical address, so a stage-two invalidation
removes every combined entry of its VMID. It also removes the VMID's
partial-walk entries, because their pointers were read through the stage-two
mapping that is being changed.

An address invalidation removes every combined entry whose guest page contains
the address, using the guest page size stored with the entry. The 4 KB pieces
of a 2 MB or 1 GB guest page are spread over every set of every bank, so each
bank keeps a sticky flag that is set when it is filled with such a piece. The
2 MB array keeps the same flag for entries whose guest page is 1 GB. A flag
is cleared by an invalidation of kind 0 and by reset, and a sweep over all
sets of its array sets it again only if a large-page entry survives the sweep.

Poisoning
~~~~~~~~~

Every invalidation poisons walks at the edge that accepts it. Kind 0 poisons
every walk, and the other kinds poison every walk of their VMID, because a
walk for one page can return a 2 MB entry that covers another. The banks mark
their miss-queue entries by the same rule, except entries that are already
answering. A poisoned walk's beats write no array, and its entry is issued
again when its final beat arrives. A poisoned entry keeps taking merges,
because the reissued walk starts after the invalidation.

A stream of invalidations could otherwise keep one walk poisoned for ever. The
walk table counts poisonings, and a walk poisoned three times holds
``inv_ready`` low from its reissue until its final beat has been handled.

Sweeps and completion
~~~~~~~~~~~~~~~~~~~~~

One invalidation is in flight at a time. The walk unit issues no walk while
one is in progress and probes again any request that it held across it. The
banks sweep their own sets in parallel, one set a cycle with all four ways
read, and report ``busy`` until the sweep has ended and every waiter answer
from a final beat already taken has left the bank. ``lkp_ready`` and
``walk_fill_ready`` stay low during a sweep, and no final beat gets a slot
between the invalidation's slot and ``inv_done``.

``inv_done`` pulses when every array is clean, every lookup accepted before
the invalidation has left L4, every bank has dropped ``busy``, and every
answer from a final beat that had its slot before the invalidation has been
driven on ``rsp_``. Lookups still waiting then are waiting for a walk that the
invalidation did not poison, or for the reissue of one that it did.

The count for a VMID flush, from the accepting edge A to the edge at which
the invalidation source samples ``inv_done``, is:

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - slot arbiter registers the invalidation
     - A+1
   * - invalidation slot in the slot register
     - A+2
   * - slot registered at the bank's west edge
     - A+3
   * - sets 0 to 255 read, one an edge
     - A+4 to A+259
   * - last compare, valid flops cleared
     - A+260
   * - bank drops ``busy`` at its edge
     - A+261
   * - ``busy`` registered at the top
     - A+262
   * - ``inv_done`` registered
     - A+263
   * - ``inv_done`` sampled
     - A+264

That is 264 cycles against the 300-cycle bound, leaving 36. The stage-two
sweep of 256 sets runs in the walk unit alongside the bank sweeps and ends no
later. The answer drain adds nothing here. At most 64 answers can be owed (one
a lookup ID), and with no lookups accepted during the sweep the response port
carries one a cycle, so they have left by about A+75. Without a sweep, the
drain can set the time, and it is bounded by the 8-cycle aging rule at about
80 cycles.

Ordering rules
--------------

1. A lookup accepted after a fill's slot sees the fill. A lookup accepted
   after an invalidation never sees an entry that it removes, nor a response
   built from a walk that it poisoned.
2. The merge commit at L4 sees the allocations and releases made by the three
   slots ahead of it. Two misses to one page in consecutive cycles therefore
   make one walk, and a miss one slot ahead of its fill is still answered.
3. A beat whose walk ID is not outstanding is taken, dropped and counted.
4. A parity error is a miss. The way is invalidated and counted.
5. Every answer from a final beat that had its slot before an invalidation is
   driven on ``rsp_`` before that invalidation's ``inv_done``.

The outcome for each pair of requests that can meet is listed in *Interface of
Jekabpils-STLB*, section Ordering and outcomes.

Resets and APB
--------------

``core_rst_n`` enters a two-flop synchronizer (``stlb_reset_sync``) whose
output is asserted asynchronously and released on ``core_clk``. The
synchronized reset is registered once to give the synchronous reset of every
top flop, and once more for each bank's ``rst_n``. ``lkp_ready``,
``walk_fill_ready`` and ``inv_ready`` are each their flop ANDed with the
synchronizer's output, so they fall as soon as ``core_rst_n`` is asserted.
That AND is the only cell between a port and its flop. After release the top
keeps the three readies low until every bank reports its reset done.

A core reset alone clears every valid flop, the miss queues, the waiter
tables, the retry buffers, all walks and an invalidation in progress, and
returns the registers to their reset values. The L1 TLBs, the walker and the
invalidation source share the core reset, so no beat or acknowledgement from
before a reset is expected after it, and rule 3 covers one that comes anyway.

``apb_rst_n`` has its own synchronizer and resets only the APB interface. The
registers live in the core domain and keep their values. A transfer crosses
into the core domain by a four-phase request and acknowledge through two-flop
synchronizers, with address, write flag and write data held while the request
is high. The read data holding register is not reset, and completion follows
the acknowledge. The APB side senses the core reset through its own two-flop
synchronizer, and a transfer that starts while the core domain is in reset
completes with ``apb_pslverr`` high and no effect. The register map is given
in *Interface of Jekabpils-STLB*, section APB port.

Test
----

Every flop is a scan flop except the two stages of each reset synchronizer,
which need an asynchronous reset that the ASAP7 scan flops lack. In ``shift``,
``scan_mode`` holds those synchronizers released. Clock gates are the ASAP7
ICG behind ``stlb_clock_gate``, with the test enable tied to ``scan_en`` and
the domain's reset ORed into the enable, so that flops behind a gate still see
their synchronous reset. Gates are used on register groups that load rarely,
such as miss-queue entries and the walk table.

.. list-table::
   :header-rows: 1

   * - chains
     - ``scan_in`` and ``scan_out`` bits
     - clock
     - flops a chain (estimate)
   * - four in each bank b
     - 4b+3 to 4b
     - ``core_clk``
     - about 875
   * - three of the top
     - 18 to 16
     - ``core_clk``
     - about 1,130
   * - one of the top
     - 19
     - ``apb_clk``
     - about 100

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

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - layers
   * - west, around mid-height
     - north to south: ``lkp_`` in port-table order, ``core_clk`` and
       ``core_rst_n`` at the center, then ``rsp_``
     - M4, M6
   * - north, over the strip and the channel (x below 54.5 um)
     - west to east: ``walk_req_``, ``walk_fill_``, ``inv_``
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
on a 25 um grid) and each bump's feed points spread over its pad.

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
and skew is at most 100 ps, both measured flat. The top's tree runs from the
pin at the middle of the west edge east to the channel and then north and
south to the clock pin in the middle of each bank's west edge, taking 250 ps
to each. Inside a bank the tree takes 300 ps, and the top's own registers and
macros are balanced to the same 550 ps. A bank's port paths run from a top
register to a bank register with no skew to borrow, so both ends are
registers and the bank's pin order follows the strip. ``apb_clk`` has a small
tree of its own in the south end of the strip, under the same 600 ps limit.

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

The top needs at most about 130 ps, and the bank about 80 ps (an output's
clock-to-output and pin buffer, or an input's buffer and setup). That leaves
866 ps of the 1,076 ps left after uncertainty. We split it evenly and round, so
every signal port of the bank has the same budget in all four copies.

.. list-table::
   :header-rows: 1

   * - bank ports, ``func``
     - outside the bank
     - inside the bank
   * - every input, ``rst_n`` included
     - 550 ps (minimum 0 ps)
     - 526 ps to the register, setup included
   * - every output
     - 550 ps (minimum 0 ps)
     - 526 ps from the clock to the pin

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

The miss-queue match at L3 starts from the page, which is known at L1, so
only the hit decision gates it. The commit itself is at L4.

Size
----

.. list-table::
   :header-rows: 1

   * - level
     - own cells
     - own flops
     - macros
   * - ``stlb_bank``
     - about 20,000
     - about 3,500
     - 4
   * - ``stlb``
     - about 14,000
     - about 3,500
     - 5
   * - whole block
     - about 94,000
     -
     - 21

``MQ_ENTRIES`` moves the bank's size most. It is planned at 8 and accepted
from 6 to 12, and at the first synthesis it is set within that range to come
nearest 20,000 cells a bank. The walk table follows it, with
``4 x MQ_ENTRIES`` rows.

First synthesis
~~~~~~~~~~~~~~~

The cell, flop and area counts of the first synthesis of each level are
recorded in this section, and the floorplan and budget figures above are
derived again from them.

Verification
------------

The miss-queue, fill and invalidation ordering is model-checked in Murphi
before the miss queue's RTL is written. One model covers the messages between
a bank and the walker, in which a message that a state does not expect is an
error. The other covers the bank pipeline cycle by cycle, with its reads of
the miss queue and valid flops at L3 and its writes after them. Both run at the
smallest size at which requests collide, and ``make model`` runs them outside
CI. Their findings, what their writer had to decide, and what they leave out
are added to this section as the models run.

The self-checking top-level testbench is written from *Interface of
Jekabpils-STLB* by someone other than the RTL's author, and it checks
against a reference model. The banks are tested where they stand, through the
top.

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
     - invalidations against walks in flight, reissue and the poison hold
   * - ``test=core_reset``
     - core reset alone in mid-traffic, and an access in the first cycle after
   * - ``test=apb_reset``
     - APB reset alone in mid-transfer, and a transfer right after
   * - ``test=back_to_back``
     - back-to-back invalidations and fills on every cycle
   * - ``test=ordering``
     - the request pairs of the ordering table
   * - ``test=faults``
     - faults, parity errors and stray beats

Sign-off is ``signoff run`` on the configurations of the two levels. The
project's own scripts cover the scan shift simulation through every chain, a
four-state reset simulation in Icarus in which no control output is unknown,
flat timing across the hierarchy, and a floorplan check in CI that holds the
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
       merges and are not poisoned
     - Sweeps and completion
   * - S2 1 GB guest page on 2 MB host pages
     - 2 MB entries keep the guest page size, and a sticky flag makes an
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
     - a walk poisoned three times holds ``inv_ready`` low until its final
       beat is handled
     - Poisoning
