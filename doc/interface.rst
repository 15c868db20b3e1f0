Interface of Jekabpils-STLB
===========================

Jekabpils-STLB translates a guest virtual page, tagged by VMID and PCID, to a
host physical frame. Its ports, beat formats and registers are given here, with
the outcome wherever two requests meet on one address or resource, and the
testbench and the reference model are written from them.

All core ports are sampled and driven on the rising edge of ``core_clk``. A
transfer on a valid/ready port happens at an edge where both are high.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``core_clk``
     - in
     - core clock, 1.111 ns
   * - ``core_rst_n``
     - in
     - core domain reset, active low, asserted asynchronously, released through a two-flop synchronizer
   * - ``apb_clk``
     - in
     - APB clock, 10 ns, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - APB domain reset, active low
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional use
   * - ``scan_mode``
     - in
     - test mode, 0 in functional use, which holds the reset synchronizers released
   * - ``scan_in[19:0]``
     - in
     - scan chain inputs: bits 4b+3 to 4b feed bank b, bits 19 to 16 the top's own chains (bit 19 is the ``apb_clk`` chain)
   * - ``scan_out[19:0]``
     - out
     - scan chain outputs in the same order, low until scan is inserted

``core_rst_n`` must be held low for at least 4 ``core_clk`` cycles with the
clock running, and ``apb_rst_n`` for at least 2 ``apb_clk`` cycles.

Lookup port (west)
------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``lkp_valid``
     - in
     - a lookup is offered
   * - ``lkp_ready``
     - out
     - the block takes the offered lookup at this edge
   * - ``lkp_id[5:0]``
     - in
     - lookup ID, returned on ``rsp_id``
   * - ``lkp_gva[47:12]``
     - in
     - guest virtual page
   * - ``lkp_vmid[15:0]``
     - in
     - VMID
   * - ``lkp_pcid[11:0]``
     - in
     - PCID
   * - ``lkp_acc[1:0]``
     - in
     - access type: 0 load, 1 store, 2 fetch (3 is treated as a load and walked with ``walk_req_acc`` 0)

At most one lookup per ID is outstanding, because the source does not reuse an
ID until its response has been seen. ``lkp_ready`` is a registered output, so it
does not depend on ``lkp_valid``. A lookup is accepted (cycle L0) at an edge
where ``lkp_valid`` and ``lkp_ready`` are both high. ``lkp_ready`` is low while
any bank's retry buffer lacks room for six more parked misses, and during
invalidations (see Invalidation port).

Response port (west)
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``rsp_valid``
     - out
     - one response, always taken (there is no ready)
   * - ``rsp_id[5:0]``
     - out
     - ID of the lookup answered
   * - ``rsp_hit``
     - out
     - 1 when the lookup was answered from the arrays on its first pass
   * - ``rsp_fault``
     - out
     - 1 when the walker reported a fault for this lookup's page and access type
   * - ``rsp_frame[39:0]``
     - out
     - host physical frame (PA 51:12) of the looked-up 4 KB page, whatever the entry size
   * - ``rsp_perm[3:0]``
     - out
     - permissions: bit 0 R, bit 1 W, bit 2 X, bit 3 U
   * - ``rsp_size``
     - out
     - size of the entry that answered: 0 for 4 KB, 1 for 2 MB

Every accepted lookup gets exactly one response. A lookup accepted at edge E
that hits is answered with ``rsp_valid`` and ``rsp_hit`` high at edge E+5 (the
hit latency is 5 cycles, the bound is 7). Other responses come in any order.
With ``rsp_fault`` high, ``rsp_frame``, ``rsp_perm`` and ``rsp_size`` are 0.
The block checks no permission itself. A hit returns the stored permissions, and
the load-store unit judges them.

Walk port (north)
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``walk_req_valid``
     - out
     - a walk request is offered
   * - ``walk_req_ready``
     - in
     - the walker takes it at this edge
   * - ``walk_req_id[5:0]``
     - out
     - walk ID: bits 5:4 the bank, bits 3:0 the miss-queue entry (0 to 6)
   * - ``walk_req_gva[47:12]``
     - out
     - guest virtual page to translate
   * - ``walk_req_vmid[15:0]``, ``walk_req_pcid[11:0]``
     - out
     - its VMID and PCID
   * - ``walk_req_acc[1:0]``
     - out
     - access type that the walk checks
   * - ``walk_req_level[2:0]``
     - out
     - level of the guest table at ``walk_req_ptr`` (3, 2 or 1), or 4 for a walk from the guest root with ``walk_req_ptr`` 0
   * - ``walk_req_ptr[39:0]``
     - out
     - frame of that guest table
   * - ``walk_req_ptr_host``
     - out
     - 1 when ``walk_req_ptr`` is a host frame, 0 when it is a guest physical frame
   * - ``walk_fill_valid``
     - in
     - a beat is offered
   * - ``walk_fill_ready``
     - out
     - the block takes it at this edge (registered output)
   * - ``walk_fill_id[5:0]``
     - in
     - walk ID of the beat
   * - ``walk_fill_kind[2:0]``
     - in
     - beat kind, below
   * - ``walk_fill_data[127:0]``
     - in
     - beat contents, below

A walk ends with exactly one final beat (kind 0, 1 or 2), which may follow any
number of stage-two and partial-walk beats of the same ID. The walker may
return walks in any order. The ``walk_req_valid`` offer is held, with its
fields, until it is taken, and ``walk_req_valid`` is then low for at least one
cycle before the next offer. ``walk_fill_ready`` is high only while the block's
four-beat input queue has two free places, no invalidation is in progress and
every bank is out of reset.

A walk is outstanding from the first edge at which ``walk_req_valid`` is
sampled high with its request until its final beat has been handled
unpoisoned, whether or not the walker has taken the offer, and it owns the
beats taken at those edges, except from the edge at which a poisoned final
beat of it has its slot until it is issued again. A beat taken at the edge at
which the block loads the request, one edge before ``walk_req_valid`` is first
high, is not the walk's. A beat of kind 0 to 4 whose ID is not an outstanding walk at the edge
at which it is taken, including any ID whose bits 3:0 are 7 or more, is taken,
dropped and counted in ``DROPPED``, and writes nothing, whatever waits ahead
of it in the queue. So is a beat that was its walk's when taken but reaches
the head of the queue after the walk has ended, after a poisoned final beat of
it has had its slot, or after its ID has been issued again.

.. list-table:: Beat kinds
   :header-rows: 1

   * - kind
     - name
     - effect
   * - 0
     - final, 4 KB
     - written into the bank's 4 KB array, answers the walk's waiting lookups, ends the walk
   * - 1
     - final, 2 MB
     - written into the 2 MB array, answers the waiting lookups, ends the walk
   * - 2
     - fault
     - answers the waiting lookups with ``rsp_fault`` high, writes nothing, ends the walk
   * - 3
     - stage two
     - written into the stage-two TLB
   * - 4
     - partial walk
     - written into the partial-walk cache, or dropped and counted in ``DROPPED`` if its level is outside 1 to 3
   * - 5 to 7
     - reserved
     - taken, ignored and not counted, whatever their ID

.. list-table:: Final and fault beat fields (kinds 0 to 2)
   :header-rows: 1

   * - bits
     - field
   * - 35:0
     - guest virtual page, equal to the request's ``walk_req_gva``
   * - 51:36
     - VMID, equal to the request's
   * - 63:52
     - PCID, equal to the request's
   * - 103:64
     - host frame, which for kind 1 is the frame of the 2 MB page (bits 72:64 are ignored)
   * - 107:104
     - permissions, as ``rsp_perm``
   * - 109:108
     - guest page size: 0 4 KB, 1 2 MB, 2 1 GB
   * - 127:110
     - 0

Entries are stored at the smaller of the guest and host page sizes. A 2 MB or
1 GB guest page that the host backs with 4 KB pages therefore arrives as kind 0
with guest page size 1 or 2, and a 1 GB guest page backed by 2 MB host pages as
kind 1 with guest page size 2.

.. list-table:: Stage-two beat fields (kind 3)
   :header-rows: 1

   * - bits
     - field
   * - 39:0
     - guest physical frame (GPA 51:12)
   * - 55:40
     - VMID
   * - 95:56
     - host frame of that 4 KB guest physical page
   * - 99:96
     - permissions
   * - 101:100
     - host page size: 0 4 KB, 1 2 MB, 2 1 GB
   * - 127:102
     - 0

.. list-table:: Partial-walk beat fields (kind 4)
   :header-rows: 1

   * - bits
     - field
   * - 26:0
     - guest virtual address bits 47:21, of which bits 47:39 count for level 3, bits 47:30 for level 2 and all for level 1
   * - 29:27
     - level of the table that the pointer points to: 3, 2 or 1
   * - 45:30
     - VMID
   * - 57:46
     - PCID
   * - 97:58
     - guest physical frame of that table
   * - 127:98
     - 0

Invalidation port (north)
-------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``inv_valid``
     - in
     - an invalidation is offered
   * - ``inv_ready``
     - out
     - the block takes it at this edge (registered output)
   * - ``inv_kind[1:0]``
     - in
     - 0 all, 1 VMID, 2 VMID and PCID and address, 3 VMID and guest physical address
   * - ``inv_vmid[15:0]``, ``inv_pcid[11:0]``
     - in
     - VMID, and PCID for kind 2
   * - ``inv_addr[51:12]``
     - in
     - guest virtual page (bits 47:12, upper bits 0) for kind 2, guest physical frame for kind 3
   * - ``inv_done``
     - out
     - one-cycle pulse when the accepted invalidation is complete

.. list-table:: What each kind removes
   :header-rows: 1

   * - kind
     - removed
   * - 0 all
     - every entry of every array
   * - 1 VMID
     - every combined, stage-two and partial-walk entry of the VMID
   * - 2 address
     - every combined entry (4 KB or 2 MB) of the VMID and PCID whose guest page contains the address, and every partial-walk entry of the VMID
   * - 3 guest physical
     - every stage-two entry of the VMID whose host page contains the guest physical address, and every combined and partial-walk entry of the VMID

"Whose guest page contains the address" uses the guest page size stored with the
entry, so a 4 KB piece of a 2 MB guest page is removed by an invalidation of any
address in that 2 MB page. A block may remove more than the table says (a whole
set, for example) but never less.

One invalidation is in progress at a time, and none waits behind another.
``inv_ready`` is high only while no invalidation is in progress, every bank is
out of reset and no walk hold (below) is in force, and it is never high in two
consecutive cycles, so an accepted invalidation starts at once. ``inv_done``
pulses once for each accepted invalidation, in order, and no later than 300
cycles after its acceptance. ``STATUS`` bit 0 is high from the cycle after
acceptance until ``inv_done``.

For an invalidation accepted at edge A whose ``inv_done`` is sampled at edge D,
no lookup is accepted at the edges A+1 to D, and no beat at the edges A+2 to D.
A final beat taken earlier, or a replay, may have the slot of edge D, so a
lookup accepted at D+1 sees that fill.
A lookup accepted at edge A itself is ordered ahead of the invalidation. When
``inv_done`` pulses:

- No array holds an entry that it removes.
- Every lookup accepted before it has left the pipeline, so it has had its
  response or is waiting on a walk. A walk that the invalidation poisoned
  answers it only after being issued again.
- Every response built from a final beat that had its slot before the
  invalidation has already been driven on ``rsp_``. A final beat taken at A-1
  or later, or queued behind another beat, may get its slot only after
  ``inv_done``.

Every invalidation also poisons the outstanding walks that it covers. Kind 0
poisons every walk, and the other kinds every walk of their VMID. A walk whose
request is first sampled high at A+1 or earlier is poisoned, and no request
is first sampled high at the edges A+2 to D. The beats of a poisoned walk write no array. When
its final beat arrives the walk is issued again under the same ID, and its
waiting lookups are answered from the new walk.

Two walk holds keep a stream of invalidations from holding up a lookup without
end. A walk that has been poisoned three times holds ``inv_ready`` low from that
third poisoning until its final beat has been handled unpoisoned. A walk
request that an invalidation has held up inside the block holds ``inv_ready``
low until it has been offered on ``walk_req_``, so a request waits behind one
invalidation at most.

APB port (south)
----------------

The block is an APB3 slave on ``apb_clk`` with ``apb_psel``, ``apb_penable``,
``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
``apb_pready`` and ``apb_pslverr``. The address, direction and write data are
taken in the setup phase. Every transfer is extended with ``apb_pready`` low
while it crosses into the core domain, so it takes several ``apb_clk`` cycles.
The registers are in the core domain.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``CTRL``
     - RW
     - 0x3
     - bit 0 lookup enable (when 0, every lookup misses in every array and fills still write), bit 1 parity check enable, bits 31:2 read 0
   * - 0x004
     - ``CLEAR``
     - W
     - 
     - writing bit 0 as 1 clears every counter, reads 0
   * - 0x008
     - ``STATUS``
     - R
     - 0
     - bit 0 an invalidation is in progress
   * - 0x010
     - ``LOOKUPS``
     - R
     - 0
     - lookups accepted
   * - 0x014
     - ``HITS_4K``
     - R
     - 0
     - first-pass hits answered from a bank
   * - 0x018
     - ``HITS_2M``
     - R
     - 0
     - first-pass hits answered from the 2 MB array
   * - 0x01C
     - ``MISSES``
     - R
     - 0
     - first-pass lookups that missed every array
   * - 0x020
     - ``MERGES``
     - R
     - 0
     - misses, first-pass or replayed, that joined an existing miss-queue entry
   * - 0x024
     - ``REPLAYS``
     - R
     - 0
     - replays that took a parked miss
   * - 0x028
     - ``WALKS``
     - R
     - 0
     - walk requests taken by the walker, reissues included
   * - 0x02C
     - ``DROPPED``
     - R
     - 0
     - beats that wrote nothing and answered nothing, which are beats of a walk that is not outstanding, beats of a poisoned walk and partial-walk beats with a level outside 1 to 3
   * - 0x030
     - ``PARITY``
     - R
     - 0
     - parity errors, one for each bad way of a bank, and one for each cycle in which the 2 MB array or the walk unit's arrays find any

Counters are 32 bits and wrap. A counter shows an event one cycle after it,
and a clear wins over an event in the same cycle. The address is decoded in
full, so any other address, an unaligned one included, reads 0 and completes
with ``apb_pslverr`` high and no effect. A write to ``STATUS`` or to a counter
completes without error and has no effect.

Resets
------

``core_rst_n`` alone clears every array's valid flops, the miss queues, the
waiter tables, the retry buffers, all walks and an invalidation in progress,
and sets the registers to their reset values. While the core domain or its
synchronizer is in reset, ``rsp_valid``, ``walk_req_valid`` and ``inv_done`` are
low, and ``lkp_ready``, ``walk_fill_ready`` and ``inv_ready`` are low from the
moment ``core_rst_n`` is asserted. After release, the three readies stay low
until every bank has finished its reset, and they rise no earlier than the
seventh ``core_clk`` edge after ``core_rst_n`` rises. No beat, response or
acknowledgement of a request from before the reset is produced after it. A beat
that arrives anyway is taken, dropped and counted.

``apb_rst_n`` alone resets only the APB interface, and ``apb_pready`` and
``apb_pslverr`` are low while it is asserted. The registers keep their values.
A transfer in progress is abandoned, and a write in it may or may not have
taken effect. The first transfer after an APB reset alone completes normally,
once the core domain has finished with the abandoned one. The APB interface
takes no setup phase at the first three ``apb_clk`` edges after ``apb_rst_n``
rises. A transfer set up at one of them is taken at the fourth edge, and the
rules for ``core_rst_n`` below apply to it as if it had been set up there.

An APB transfer whose setup phase is sampled while ``core_rst_n`` is low, or
at the first or second ``apb_clk`` edge after it rises, completes with
``apb_pslverr`` high, ``apb_prdata`` 0 and no effect, however short the reset.
One whose setup phase is sampled at the third edge or later completes normally
(from the fourth edge where ``core_rst_n`` rises right at an ``apb_clk`` edge).
A transfer that the core domain has performed never completes with
``apb_pslverr``. If a core reset comes after the core domain has answered, the
transfer completes with that answer, and the reset then returns the registers
to their reset values. A transfer that meets a core reset before the core
domain has answered completes with ``apb_pslverr`` high and no effect, and it
may wait until the reset has ended to do so. A core reset that begins after the
setup edge and ends before the second ``apb_clk`` edge after it may instead let
the transfer complete normally after the reset.

Ordering and outcomes
---------------------

Lookups, fills that touch the lookup arrays, invalidations and replays of
parked misses share one pipeline slot a cycle. Slots go to an invalidation
first, then a fill, then a parked miss, then a new lookup. A slot not given to a
lookup shows as ``lkp_ready`` low in that cycle. Every final beat takes exactly
one slot, whatever its kind.

.. list-table:: Requests that meet
   :header-rows: 1

   * - case
     - outcome
   * - lookup and a final beat to the same page
     - a lookup accepted after the beat's slot sees the entry, and one accepted before it misses, waits on the walk and is answered from the beat
   * - two misses to one page, VMID, PCID and access type
     - one walk, whose final beat answers both in any order
   * - two misses to one page with different access types
     - one walk each, and each is answered from its own walk's final beat, so a fault answers only lookups of the access type that was walked
   * - a final beat and an invalidation of its page
     - A beat of a walk that the invalidation poisoned writes nothing, and the walk is issued again. A final beat that had its slot before the invalidation is handled ahead of it, so that its waiters are answered before ``inv_done`` and its entry is removed. A final beat taken at A-1 or later, or queued behind another beat, may get its slot only after ``inv_done``, and is then dropped as poisoned.
   * - an invalidation and lookups in flight
     - Lookups accepted after the invalidation never see an entry that it removes, nor a response from a walk that it poisoned. A lookup accepted at the same edge is ordered ahead of it.
   * - two matching entries in one set
     - the lowest way answers, and an invalidation removes both
   * - a lookup that hits in both its bank and the 2 MB array
     - answered from the bank, with ``rsp_size`` 0
   * - waiter responses and hits
     - A hit takes the response port first. A waiter response that has waited 8 cycles drops ``lkp_ready`` for one cycle and takes the free slot.
   * - a beat whose walk ID is not outstanding
     - taken, dropped and counted in ``DROPPED``
   * - a parity error in a way
     - a miss, even if a clean duplicate matches in a bank, and the way is cleared and counted in ``PARITY`` (only with ``CTRL`` bit 1 set)
   * - the miss queue of a bank is full
     - the miss is parked in its bank and offered again once an entry frees, and its response has ``rsp_hit`` low
   * - an APB access and a core reset
     - as in Resets
   * - back-to-back invalidations
     - the second is taken only after the first's ``inv_done``, and each is acknowledged once, in order

Partition interface
-------------------

The bank's ports are internal to the block and are given here because the bank
is hardened. The top drives each bank through one request slot and one fill
path, and each bank answers with a lookup result, waiter answers, walk requests and status.
Every bank input is registered at the bank's edge in a flop without reset, and
every bank output comes from a flop at that edge. All four banks have the same
ports. Signal names below are the bank's own, and at the top they are prefixed
by ``bank_`` and indexed by bank.

.. list-table:: Bank ports
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``core_clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - synchronous reset, registered at the top
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - scan (``scan_out`` is 0 until scan is inserted)
   * - ``req_valid``
     - in
     - a slot for this bank (an invalidation slot goes to every bank, any other slot to one)
   * - ``req_kind[2:0]``
     - in
     - 0 lookup, 1 fill, 2 invalidate all, 3 invalidate VMID, 4 invalidate address, 5 invalidate guest physical, 6 replay a parked miss, 7 unused
   * - ``req_id[5:0]``
     - in
     - lookup ID, or for a fill the walk ID, whose bits 3:0 are the miss-queue entry
   * - ``req_page[47:12]``, ``req_vmid[15:0]``, ``req_pcid[11:0]``, ``req_acc[1:0]``
     - in
     - lookup or invalidation fields
   * - ``req_fill_kind[1:0]``
     - in
     - for a fill: 0 final 4 KB, 1 final 2 MB, 2 fault (3 is treated as a fault)
   * - ``req_fill_poisoned``
     - in
     - for a fill: the top's walk table marks the walk poisoned
   * - ``req_fill_data[127:0]``
     - in
     - for a fill: the beat (bits 127:110 are 0 and unused)
   * - ``large_hit``
     - in
     - the top's 2 MB hit for the slot now in L3 (0 for a replay slot), which the bank registers at the end of L3 to commit the miss at L4
   * - ``ctrl_enable``, ``ctrl_parity``
     - in
     - ``CTRL`` bits 0 and 1
   * - ``lres_valid``
     - out
     - end of L3: a lookup or replay slot of this bank has its array result (a replay slot that finds the retry buffer empty gives none)
   * - ``lres_id[5:0]``, ``lres_hit``, ``lres_replay``, ``lres_frame[39:0]``, ``lres_perm[3:0]``
     - out
     - its ID, hit, whether the slot was a replay, and the entry
   * - ``ans_valid``
     - out
     - one waiter answer, a pulse, sent only with a credit
   * - ``ans_id[5:0]``, ``ans_fault``, ``ans_frame[39:0]``, ``ans_perm[3:0]``, ``ans_size``
     - out
     - the answer
   * - ``ans_credit``
     - in
     - pulse: the top has freed one place of its answer buffer for this bank (two places, so a bank starts with two credits)
   * - ``walk_valid``
     - out
     - a walk request is offered, held until taken
   * - ``walk_take``
     - in
     - pulse: the top has taken the offered walk request
   * - ``walk_entry[3:0]``, ``walk_page[47:12]``, ``walk_vmid[15:0]``, ``walk_pcid[11:0]``, ``walk_acc[1:0]``
     - out
     - the request (entry 0 to 6)
   * - ``retry_room``
     - out
     - at least 6 of the retry buffer's 8 places are free
   * - ``parked``
     - out
     - a parked miss can be replayed, because a miss-queue entry is free (low while a replay slot is at the bank's input or edge register)
   * - ``busy``
     - out
     - high from the cycle after an invalidation slot reaches the edge until the last swept set is clear, while a final beat is in L2 to L4, while an entry is answering, and while fewer than two answer credits are held
   * - ``ready``
     - out
     - the bank has finished its reset (``rst_n`` registered once more)
   * - ``event_merge``, ``event_replay``
     - out
     - one-cycle counter pulses (hits and misses are counted by the top at L4)
   * - ``event_parity``
     - out
     - one pulse for each valid way found with a parity error, queued so that several bad ways in one set give several pulses

A walk request stays offered until ``walk_take`` has been seen at the bank's
edge, and the bank then holds ``walk_valid`` low for at least one cycle before
it offers the next. The top takes an offer only if it has seen ``walk_valid``
low since its last take from that bank, so each request is taken once and a
bank offers at most one walk in four cycles.

The top's walk table is the only record of poison. The table is read as a
final beat's slot is granted, and a fill slot carries the beat and that
poisoned flag to the bank. A beat whose walk is not outstanding never reaches
a bank. For a poisoned final beat the bank writes nothing, answers nobody and
offers the same entry's walk again. A bank sweep starts with an invalidation
slot of kind 3, 4 (when the bank's large-page flag is set) or 5, and the bank
holds ``busy`` until it has ended. A slot that reaches the bank during a sweep
holds the sweep for that cycle.
