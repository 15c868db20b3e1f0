Design review of Jekabpils-STLB
===============================

Before design work began, the plan was read against the requirements by
reviewers who had no part in it. They worked concrete cases through it and
recomputed its budgets, and reported only faults that they could show with a
failing case. Findings R1 to R14 came from that review, and S1 to S6 from a
second reading of the plan after those fixes. V1 and V2 were found by the
testbench and the protocol models once the RTL was written. Every fix below is
the one built, as described in *Jekabpils-STLB specification* and *Interface
of Jekabpils-STLB*, and no finding relaxes a requirement.

The last column names the testbench run (``test=NAME``) or the check that
covers each case. It says where the case is exercised, not that it passes.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A walk is in flight when a flush of its VMID is acknowledged. Its
       stage-two, partial-walk and 2 MB beats arrive later and are written,
       since only the bank knew of the poison, and a later lookup of the
       reused VMID hits the old frame.
     - The top's walk table holds the outstanding bit, poisoned bit, poison
       count and VMID of every walk ID, and it is the only record of poison.
       An invalidation poisons the walks it covers one edge after acceptance,
       and a poisoned walk's beats write no array. No walk is loaded during an
       invalidation, and a request being probed is probed again after it.
     - ``test=inv_walks``, every kind with beats of each type still to come,
       and the walk protocol model
   * - R2
     - high
     - A lookup misses, the page is remapped and invalidated, and the old
       walk's final beat then answers the waiting lookup with the removed
       translation.
     - A poisoned final beat takes its slot but writes and answers nothing,
       and its entry offers the walk again under the same ID. The waiters are
       answered from the new walk, and the entry keeps taking merges.
     - ``test=inv_walks``, with the walker model returning the old mapping
       first and the new one for the second walk, ``test=faults`` and the walk
       protocol model
   * - R3
     - high
     - A 2 MB guest page backed by 4 KB host pages lies in pieces across all
       four banks, and an address invalidation removes only one of them. Stage
       two has the same problem with pieces of a large host page.
     - Combined entries keep the guest page size and stage-two entries the
       host page size. A large-page flag in each bank, and one for 1 GB guest
       pages in the 2 MB array, makes an address invalidation sweep every set.
       A guest physical invalidation sweeps every stage-two set by the stored
       host page size.
     - ``test=inv_walks`` and ``test=invalidate``, pieces in every bank and in
       stage two
   * - R4
     - high
     - ``large_hit`` was used by the bank's merge decision in the same stage
       in which the top registered it. A 2 MB hit that missed in its bank
       allocated a walk and answered its lookup twice.
     - ``large_hit`` is registered at the bank's edge at the end of L3. The
       miss commits at L4, where allocations and releases are also made, so
       it meets the queue as the slots ahead left it.
     - ``test=ordering``, a 2 MB hit that misses in its bank followed at once
       by a real miss, the bank pipeline model, and placed timing of the L3
       and L4 paths
   * - R5
     - high
     - Waiters were answered only on free response cycles, so a sustained
       stream of hits starved the second and later waiters of a fill.
     - An answer that has waited 8 cycles asks the arbiter for an empty slot,
       which is given unless one of the last 5 slots already left the response
       port free.
     - ``test=ordering``, six waiters under a full-rate hit stream, and
       ``test=workload``
   * - R6
     - high
     - A 2 MB fill was a read-modify-write of two slots, so one 2 MB fill in
       16 cycles left 0.875 lookups a cycle, below 0.9.
     - Every fill takes one slot. The first fix wrote the whole row and
       invalidated the row mate, which S4 then replaced with a write buffer.
       Fill slots are never given in consecutive cycles.
     - ``test=workload_2m``, ``lookups_per_cycle`` with every fill a 2 MB fill
   * - R7
     - high
     - A miss that found its queue full was replayed through a 5-cycle loop.
       A 16 KB stride sends every miss to one bank and acceptance fell to
       about 0.74, and replays ranked above fills could starve the fills that
       free the queue.
     - Waiters sit in a table indexed by lookup ID, which cannot fill. A miss
       that finds the queue full is parked in an 8-place retry buffer and
       replayed while an entry is free, and ``lkp_ready`` is low while any
       bank has fewer than 6 free places. Slots go to invalidations, fills,
       replays and lookups in that order.
     - ``test=stride``, with a slow walker, checking throughput and that no
       lookup is lost, and the bank pipeline model
   * - R8
     - high
     - ``inv_ready`` is registered, so a second invalidation in the next cycle
       was accepted with nowhere to go and one ``inv_done`` came back for two.
       Fills accepted as a sweep started had the same problem.
     - ``inv_ready`` and ``lkp_ready`` are raised only for a cycle in which the
       transfer can start at once, and ``inv_ready`` never in two cycles
       running (V1). Beats go into a four-beat queue that is ready only while
       two places are free.
     - ``test=back_to_back``
   * - R9
     - medium
     - Walks to different 4 KB pages of one 2 MB page return the same 2 MB
       beat several times, and walks share stage-two and partial-walk beats,
       leaving duplicate tags in one set.
     - The lowest matching way answers and an invalidation removes every
       match. Stage-two and partial-walk fills read their set and overwrite a
       match.
     - ``test=workload_2m``, one 2 MB page streamed across all four banks,
       and ``test=ordering``, duplicates from eight concurrent walks
   * - R10
     - medium
     - In a core reset the ready flops stay high until the next edge, so a
       port accepts while in reset. An invalidation in flight loses its
       acknowledgement, an APB read can complete with cleared data, and the
       first lookup after release can meet a bank still in reset.
     - The three readies, ``rsp_valid``, ``walk_req_valid`` and ``inv_done``
       are each their flop ANDed with the asynchronously asserted reset, and
       the sources share the core reset. The APB side senses the core reset
       through a reset synchronizer of its own, which catches a reset of any
       length, and refuses a transfer set up during it or at the first two
       ``apb_clk`` edges after it. Once the request is up the core's answer
       decides: the acknowledge is held through a core reset, the read
       holding register is loaded only as it rises, and a request already
       high as the core leaves reset is refused. Readies stay low until every bank
       reports its reset done.
     - ``test=core_reset,apb_core_reset``, ``test=apb_reset``, ``make apb-bench``
   * - R11
     - medium
     - Flops behind a clock gate whose enable is low in reset never see their
       synchronous reset, so ``lkp_ready`` and ``rsp_hit`` are unknown after
       reset.
     - ``stlb_clock_gate`` ORs the domain's reset into the enable.
     - four-state reset simulation in Icarus
   * - R12
     - medium
     - A split of 1% in a bank and 2% at the top left too little at the top
       for a grid fed from bumps 50 um apart.
     - The split is 0.5% in a bank and 2.5% at the top, with bumps at most
       50 um apart on each rail and feed points spread over each pad.
     - ``signoff run`` ir at both levels
   * - R13
     - low
     - The outline arithmetic did not close. The strip and bank core left 8 um
       for every margin, and the bank height was not a whole number of rows.
     - The floorplan script derives the outline from the bank's die in whole
       rows and sites.
     - floorplan script and the floorplan check in CI
   * - R14
     - low
     - The critical path estimate left out derates and uncertainty, and the
       merge decision on the miss-queue enables was longer still.
     - The estimate includes the macro derate, OCV and uncertainty (about
       870 ps of 1,111), and the merge commit moved to L4.
     - placed timing at SS with scan, clock gates, OCV and uncertainty
   * - S1
     - high
     - A final beat takes its slot just before an invalidation. Its waiters
       are answered one a cycle, and the last answers leave after
       ``inv_done``, so the source sees a translation that it believes gone.
     - A bank stays busy while an entry answers or it holds fewer than two
       answer credits, and ``inv_done`` also waits for an empty pipeline and
       empty answer buffers. An answering entry takes no merges and is no
       longer outstanding, so a new miss allocates a new entry.
     - ``test=inv_walks``, an invalidation right after a final beat with many
       waiters, ``test=ordering`` and the walk protocol model
   * - S2
     - high
     - A 1 GB guest page backed by 2 MB host pages lies in all 64 sets of the
       2 MB array, and an address invalidation probes only one set.
     - 2 MB entries keep the guest page size. A flag, set by a fill with a
       1 GB guest page, makes an address invalidation sweep all 64 sets,
       matching such entries on ``gva[47:30]``. Banks keep the same flag for
       4 KB pieces of 2 MB and 1 GB guest pages and sweep 256 sets.
     - ``test=inv_walks`` and ``test=invalidate``, pieces of a 1 GB guest page
       in the 2 MB array and in the banks
   * - S3
     - medium
     - A store misses on a read-only page and a load to the same page merges
       into its walk. The walk checks the store and faults, and the load is
       answered with a fault that it should not get.
     - Misses merge only with the same page, VMID, PCID and access type.
     - ``test=faults`` and the walk protocol model
   * - S4
     - high
     - Each 2 MB fill invalidated its row mate, so at most one way of each row
       stayed valid and the array held 128 entries instead of 256.
     - The fill's slot reads the victim macro's row, and a one-row write
       buffer holds the merged row until a cycle without a lookup. Lookups
       compare against the buffer. While the buffer is full, the next victim
       comes from the other macro.
     - ``test=workload_2m``, all 256 entries filled and hit, and
       ``lookups_per_cycle`` with every fill a 2 MB fill
   * - S5
     - high
     - A guest page-table page is moved to a new host frame and its guest
       physical address invalidated. The partial-walk cache keeps pointers
       read from the old copy and later walks start from them.
     - A guest physical invalidation also sweeps the 64 partial-walk rows for
       entries of the VMID, alongside the bank sweeps.
     - ``test=invalidate``, checking the level and pointer of the next walk
   * - S6
     - medium
     - Invalidations of one VMID arrive faster than the walker answers. Each
       poisons the walk and forces it to be issued again, and the waiting
       lookup is never answered.
     - The walk table counts poisonings until the walk ends unpoisoned, and
       from the third one the walk holds ``inv_ready`` low until then. V2
       changed when the hold starts.
     - ``test=inv_walks``, a stream of invalidations against a slow walker,
       and the walk protocol model
   * - V1
     - high
     - Invalidations offered on consecutive cycles. The second was taken while
       the first was running, waited behind it, and its ``inv_done`` came 529
       cycles after it was taken, beyond the 300-cycle bound.
     - ``inv_ready`` is never high in two consecutive cycles nor while an
       invalidation is in progress, so every invalidation starts as it is
       taken.
     - ``test=back_to_back``
   * - V2
     - high
     - A stream of invalidations of one VMID kept a lookup waiting. The hold
       on ``inv_ready`` began only when the thrice-poisoned walk was issued
       again, and that never happened, because no walk is issued during an
       invalidation and the next one was always taken first. The walk
       protocol model found the same for a request still being probed, which
       is not outstanding and so is never poisoned.
     - The hold starts at the third poisoning. A request that an invalidation
       has held up in the walk unit also holds ``inv_ready`` low until it is
       loaded.
     - ``test=inv_walks``, and the walk protocol model
