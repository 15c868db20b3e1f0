Design review of Jekabpils-STLB
===============================

Before design work began, the plan was read against the requirements by
reviewers who had no part in it. They worked concrete cases through it and
recomputed its budgets, and reported only faults that they could show with a
failing case. Findings R1 to R14 came from that review. S1 to S6 were found by
a second reading of the plan after those fixes. Every fix is now part of
*Jekabpils-STLB specification* and *Interface of Jekabpils-STLB*, and no
finding relaxes a requirement.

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
     - The top keeps a walk table with outstanding, poisoned and VMID by walk
       ID. Invalidations poison at acceptance, and a poisoned walk's beats
       write no array. No walk is issued during an invalidation, and a request
       held across one is probed again.
     - ``test=inv_walks``, every kind with beats of each type still to come
   * - R2
     - high
     - A lookup misses, the page is remapped and invalidated, and the old
       walk's final beat then answers the waiting lookup with the removed
       translation.
     - A poisoned walk is reissued under the same ID when its final beat
       arrives, and its waiters are answered from the new walk. Poisoned
       entries keep taking merges.
     - ``test=inv_walks``, with the walker model returning the old mapping
       first and the new one on the reissue
   * - R3
     - high
     - A 2 MB guest page backed by 4 KB host pages lies in pieces across all
       four banks, and an address invalidation removes only one of them. Stage
       two has the same problem with pieces of a large host page.
     - Combined entries keep the guest page size and stage-two entries the
       host page size. A bank's sticky flag makes an address invalidation
       sweep its sets, and a guest physical invalidation sweeps every
       stage-two set.
     - ``test=invalidate``, pieces in every bank and in stage two
   * - R4
     - high
     - ``large_hit`` was used by the bank's merge decision in the same stage
       in which the top registered it. A 2 MB hit that missed in its bank
       allocated a walk and answered its lookup twice.
     - ``large_hit`` is registered at the bank's edge at the end of L3 and the
       merge or allocation commits at L4, with a bypass of three slots.
     - ``test=ordering``, a 2 MB hit that misses in its bank followed at once
       by a real miss, and placed timing of the L3 and L4 paths
   * - R5
     - high
     - Waiters were answered only on free response cycles, so a sustained
       stream of hits starved the second and later waiters of a fill.
     - A waiter answer that has waited 8 cycles drops ``lkp_ready`` for one
       cycle and goes out in the empty slot.
     - ``test=workload``, full-rate hits with merged waiters pending
   * - R6
     - high
     - A 2 MB fill was a read-modify-write of two slots, so one 2 MB fill in
       16 cycles left 0.875 lookups a cycle, below 0.9.
     - Every fill takes one slot. The first fix wrote the whole row and
       invalidated the row mate, which S4 then replaced with a write buffer.
     - ``test=workload_2m``, ``lookups_per_cycle`` with every fill a 2 MB fill
   * - R7
     - high
     - A miss that found its queue full was replayed through a 5-cycle loop.
       A 16 KB stride sends every miss to one bank and acceptance fell to
       about 0.74, and replays ranked above fills could starve the fills that
       free the queue.
     - Waiters sit in a table indexed by lookup ID, which cannot fill. A miss
       that finds the queue full is parked in a retry buffer and offered once
       more when an entry frees. Slots go to invalidations, fills, parked
       misses and lookups in that order.
     - ``test=stride``, with a slow walker, checking throughput and that no
       lookup is lost
   * - R8
     - high
     - ``inv_ready`` is registered, so a second invalidation in the next cycle
       was accepted with nowhere to go and one ``inv_done`` came back for two.
       Fills accepted as a sweep started had the same problem.
     - Every valid/ready input with a registered ready keeps a skid entry and
       is ready only when it can take this cycle and the next. The fill input
       is two beats deep.
     - ``test=back_to_back``
   * - R9
     - medium
     - Walks to different 4 KB pages of one 2 MB page return the same 2 MB
       beat several times, and walks share stage-two and partial-walk beats,
       leaving duplicate tags in one set.
     - The lowest matching way answers and an invalidation removes every
       match. Stage-two and partial-walk fills read their set and overwrite a
       match.
     - ``test=workload_2m``, one 2 MB page streamed across all four banks
   * - R10
     - medium
     - In a core reset the ready flops stay high until the next edge, so a
       port accepts while in reset. An invalidation in flight loses its
       acknowledgement, an APB read can complete with cleared data, and the
       first lookup after release can meet a bank still in reset.
     - Each ready is its flop ANDed with the asynchronously asserted reset.
       The sources share the core reset. The APB read register is not reset
       and completion follows the acknowledge. Readies stay low until every
       bank reports its reset done.
     - ``test=core_reset``, ``test=apb_reset``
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
     - The outline is derived from the bank's die in whole rows and sites.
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
     - Answers from a beat slotted before an invalidation are driven before
       its ``inv_done``, and banks report busy until they have left. An
       answering entry takes no merges and is not poisoned, and a new miss
       allocates a new entry.
     - ``test=inv_walks``, an invalidation right after a final beat with many
       waiters, and ``test=ordering``
   * - S2
     - high
     - A 1 GB guest page backed by 2 MB host pages lies in all 64 sets of the
       2 MB array, and an address invalidation probes only one set.
     - 2 MB entries keep the guest page size. A sticky flag, set by a fill
       with a 1 GB guest page, makes an address invalidation sweep all 64 sets
       for the VMID and PCID. Banks keep the same flag for 4 KB pieces of 2 MB
       and 1 GB guest pages and sweep 256 sets.
     - ``test=invalidate``, pieces of a 1 GB guest page in the 2 MB array and
       in the banks
   * - S3
     - medium
     - A store misses on a read-only page and a load to the same page merges
       into its walk. The walk checks the store and faults, and the load is
       answered with a fault that it should not get.
     - Misses merge only with the same page, VMID, PCID and access type.
     - ``test=faults``
   * - S4
     - high
     - Each 2 MB fill invalidated its row mate, so at most one way of each row
       stayed valid and the array held 128 entries instead of 256.
     - The fill's slot reads the victim macro's row, and a one-row write
       buffer holds the merged row until a slot leaves that macro free.
       Lookups compare against the buffer. When the buffer is full, the next
       victim comes from the other macro.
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
       poisons the walk and forces a reissue, and the waiting lookup is never
       answered.
     - The walk table counts poisonings. A walk poisoned three times holds
       ``inv_ready`` low from its reissue until its final beat is handled.
     - ``test=inv_walks``, a stream of invalidations against a slow walker
