The top's third run to GDS
==========================

The third run of the top (``stlb_place_v3`` to ``stlb_final_v3`` in the
table) started again from placement, on the bank's new views, to burn down
the misses of the second whole run (``stlb_signoff_v2``) at their causes. The
bank's layout is that of commit 68df516 throughout. Its own stages were not run
again: the flow's edits below are confined to the top's branches, except the
ECO stage's new phases, which give the bank's routed database the same empty
list of swaps as before (checked in a scratch run of ``flow/eco.tcl``). The
bank's stage stamps in the build cache were rewritten for those edits, so that
make did not build its layout again. A build from a clean checkout builds the
bank with the new scripts.

Causes and fixes
----------------

Scan-enable slew. The three pins at 336 ps hung on one leaf of the
scan-enable tree: ``scan_enable_tree_0_21`` (``BUFx4f``) drove 19 loads of the
CSR block spread over 185 um of half-perimeter, because the tree's groups were
cut by count alone. ``flow/place.tcl`` now cuts a leaf group until its loads
lie within 45 um, which gave 274 leaves in place of 256. The ECO stage also
gained a slew phase: each driver of a pin over its limit moves one flavor
faster. On the second layout that phase alone took the 3 slew pins to 0 with
2 swaps.

Clock slew. The pin at 109.3 ps at TT was ``u_walk.issue_vmid[11]_reg/CLK``
on ``clock_split_net_4``, whose four sinks spanned 113 um from y = 243 to
356 um: the split for slew had cut the leaf in two halves by count, and the
half with the far flop kept a near one too. The late-leaf move then put the
copy on another net, which the estimate allowed. The clock stage now cuts any
register leaf whose sinks spread over 40 um (27 copies in this run), and a
move stands only if the leaf comes earlier, stays within 10 ps of its target
and slows no clock pin past 55 ps at SS.

Hold buffers. 5,295 of the second layout's 7,735 hold buffers fed scan inputs
alone (``runs/stlb_cell_census.rst``), and every scan path among the worst 200
hold endpoints at FF joined two leaves, the capture clock 20.7 ps after the
launch on average (``runs/stlb_gr_correlation.rst``). The clock stage now
stitches each top chain again so that a leaf's flops follow each other, and
the route stage repairs hold to 15 ps, the 5th percentile of the measured loss
from global route to extraction, in place of 25 ps. The ECO stage's new hold
phase moves one cell of a path that is short of 2 ps one flavor slower, where
setup has 25 ps of room.

Bank views. The bank's views were optimistic against flat timing by up to
47 ps (``runs/flat_timing.rst``): they set no slew limit on the inputs and
left the derates out of their checks. With the new views the top sees every
bank input's 320 ps limit and the derated checks.

Two defects of the clock stage came out in this run and were mended before
routing. A copy of the tree's root, made by the split for slew, stood beside
the root on the port's net, and the root delay went ahead of the root alone,
so that the copy's registers came 235 ps early (411 to 646 ps). And the
spines were read before the root's load left the port's net, which later made
them 55 ps faster than the root delay had been sized for.

Clock tree
----------

::

   Scan: chain 16, 1574 flops on 128 leaves, leaf changes 951 before and 129 after
   Scan: chain 17, 1574 flops on 137 leaves, leaf changes 1024 before and 136 after
   Scan: chain 18, 1574 flops on 200 leaves, leaf changes 1095 before and 199 after
   Clock: 3 delay buffers at the register tree's root; registers now 477.5 to 539.5 ps
   Clock slew: 4799 pins, worst 56.3 ps

The leaves' latest arrivals spread over 381.2 to 446.8 ps before balancing,
and 127 pad buffers took the registers to 397.8 to 446.8 ps before the root
delay. The banks' pins come at 273.4 to 284.7 ps. Hold repair in the clock
stage inserted 1,588 buffers (2,719 in the second run).

Route
-----

Global routing read -45.1 ps of setup and -4.6 ps of hold before repair.
``repair_design`` found 162 slew violations, most of them bank inputs that
the new views limit to 320 ps, and inserted 228 buffers. Setup repair to
30 ps resized 354 cells. Hold repair to 15 ps inserted 604 buffers, against
5,014 at 25 ps on the second layout, and after the second global route the
estimate read +0.3 ps of setup and +3.5 ps of hold.

::

   [INFO RSZ-0046] Found 896 endpoints with hold violations.
       final |       0 |     604 |            0 |    +0.1% |  15.002 |   0.000 | u_slot.free_history_q[3]_reg/SI
   [INFO RSZ-0032] Inserted 604 hold buffers.
   worst slack max 0.3
   worst slack min 3.5

Detailed routing ended with no marker after six passes (9,005, 1,090, 637, 6,
1, 0). The route stage took 4,855 s at eight threads, against 8,205 s in the
second run.

ECO and final database
----------------------

The first ECO run stopped with a segmentation fault in its new hold phase,
which asked for setup slacks while it still read the hold path ends; the
phase now collects the pins first. On its own extraction the ECO stage found:

::

   ECO before: setup -14.5 ps at SS, hold -7.7 ps at SS and -10.1 ps at FF, 12 slew pins
   ECO round 0: 52 swaps, setup 1.5 ps at SS
   ECO slew round 0: 3 drivers of 3 faster, 0 slew pins left
   ECO hold round 0: 3 cells slower, 0 paths without a cell to swap, hold -7.4 ps
   ECO hold round 1: 0 cells slower, 2 paths without a cell to swap, hold -7.4 ps
   ECO after: setup 1.5 ps at SS, hold 6.5 ps at SS and -7.4 ps at FF, 0 slew pins
   Clock slew: 4799 pins, worst 51.9 ps

The two hold paths left run from ``scan_in[13]`` and ``scan_in[12]`` through
their port buffers (``input5094``, ``BUFx2_ASAP7_75t_R``) straight into
``u_bank3/scan_in[1]`` and ``scan_in[0]``, a few um from the south pins. The
bank's new view asks 87.7 ps of hold there at FF, derates included, and the
port buffer is already the slowest flavor, so no swap can help. The route
stage's repair did not reach them: it read hold +3.5 ps at global route, and
the extraction lost more than its 15 ps margin on these two short paths. A
hold buffer needs new routing, which the ECO stage does not make.

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - third run
   * - placed cells
     - 39,278
     - 33,985
   * - hold buffers, clock stage / route stage
     - 2,719 / 5,014
     - 1,588 / 604
   * - route stage, eight threads
     - 8,205 s
     - 4,855 s
   * - ECO swaps (setup, slew, hold)
     - 244, none, none
     - 52, 3, 3
   * - setup at SS / hold at FF after the ECO (flow's extraction)
     - +8.4 / +7.8 ps
     - +1.5 / -7.4 ps
   * - clock slew at SS, worst (flow's extraction)
     - 116.2 ps
     - 51.9 ps
   * - data slew pins over 320 ps at SS
     - 3
     - 0
   * - SLVT share
     - 3.3%
     - 4.3%

Sign-off
--------

The whole run of the top on this layout (``stlb_signoff_v3``, 57 min at 12
jobs) passes, after the pending rows of the second run were taken out: a first
whole run was stopped after 16 minutes, when its electrical check failed only
on the stale row (its 13 items passed).

::

   PASS  electrical   13 of 13 items passed, 841 s
   PASS  slack        39 of 39 items passed, 854 s
   PASS  clocks       16 of 16 items passed, 1221 s
   PASS  ir           2 of 2 items passed, 1379 s
   PASS  drc          3 of 3 items passed, 3397 s
   SIGNOFF PASS stlb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off reads hold +3.7 ps at FF on ``scan_in[13]`` into ``u_bank3``, where
the flow's own extraction read -7.4 ps: its extraction of the short port net
and its clock edge at the bank pin differ from the flow's. Flat timing
(``flat_timing_v4``) passes in both modes at SS and FF. The release run on the
same layout (``stlb_release_v1``, 51 min) passes too, with 30 checks, its
record compared. Not run: the two further DRC draws.
