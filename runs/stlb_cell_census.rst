Inserted cells by cause
=======================

The top places 39,278 cells where synthesis gave it 25,807 logic cells (no
buffers, ties or macros), and the bank 25,448 against 20,609. To see where
the difference comes from, ``make cell-census`` runs
``scripts/cell_census.tcl`` on every stage database of both levels and sorts
each instance by the step that made it. A step is known by the names that it
gives its cells: OpenROAD's ``input*`` and ``output*`` port buffers,
``place*`` from timing-driven global placement, ``wire*`` and ``load_slew*``
from ``repair_design``, ``rebuffer*`` and ``hold*`` from setup and hold
repair, ``clkbuf_*`` and ``delaybuf_*`` from the tree builder, and the flow's
own ``clock_*``, ``scan_in*_buffer`` and ``scan_enable_tree_*`` cells. Tie
cells, taps and fill are known by their masters. A cell whose name is in the
synthesized netlist counts as synthesized, and a repair buffer on the scan
enable or on a clock net counts with that tree. Cells of any other name make
the script fail.

These are the figures before any change, on the top's second run (layout of
commit 0db6806, runs ``stlb_cts_v2``, ``stlb_route_v2`` and ``stlb_final_v2``)
and on the bank's layout of commit 68df516. No change was made with this
record. Cells are the standard cells that the flow's figures count, so taps,
fill and macros are outside them.

.. list-table:: ``stlb_bank``
   :header-rows: 1

   * - cause
     - 2_2_pdn
     - 3_place
     - 3_scan
     - 4_cts
     - 5_route
     - 6_final
   * - synthesized
     - 22,603
     - 20,614
     - 20,614
     - 20,614
     - 20,614
     - 20,614
   * - port buffers
     - 0
     - 379
     - 379
     - 379
     - 379
     - 379
   * - placement buffering
     - 0
     - 2,213
     - 2,213
     - 2,213
     - 2,213
     - 2,213
   * - ``repair_design``
     - 0
     - 0
     - 0
     - 0
     - 4
     - 4
   * - setup repair
     - 0
     - 0
     - 0
     - 13
     - 18
     - 18
   * - hold buffers
     - 0
     - 0
     - 0
     - 1,491
     - 1,524
     - 1,524
   * - of which feed scan inputs alone
     - 0
     - 0
     - 0
     - 884
     - 905
     - 905
   * - clock tree
     - 0
     - 0
     - 0
     - 462
     - 462
     - 462
   * - scan input buffers
     - 0
     - 0
     - 4
     - 4
     - 4
     - 4
   * - scan enable tree
     - 0
     - 125
     - 125
     - 124
     - 125
     - 125
   * - tie cells
     - 3,946
     - 3,946
     - 105
     - 105
     - 105
     - 105
   * - cells
     - 26,549
     - 27,277
     - 23,440
     - 25,405
     - 25,448
     - 25,448
   * - inserted (cells less synthesized)
     - 3,946
     - 6,663
     - 2,826
     - 4,791
     - 4,834
     - 4,834
   * - taps and end caps
     - 2,597
     - 2,597
     - 2,597
     - 2,597
     - 2,597
     - 2,597
   * - fill
     - 0
     - 0
     - 0
     - 0
     - 222,915
     - 222,915
   * - synthesized cells removed
     - 1
     - 1,990
     - 1,990
     - 1,990
     - 1,990
     - 1,990

.. list-table:: ``stlb``
   :header-rows: 1

   * - cause
     - 2_2_pdn
     - 3_place
     - 3_scan
     - 4_cts
     - 5_route
     - 6_final
   * - synthesized
     - 28,165
     - 25,812
     - 25,812
     - 25,812
     - 25,812
     - 25,812
   * - port buffers
     - 0
     - 525
     - 525
     - 525
     - 525
     - 525
   * - placement buffering
     - 0
     - 3,824
     - 3,824
     - 3,824
     - 3,824
     - 3,824
   * - ``repair_design``
     - 0
     - 33
     - 85
     - 85
     - 262
     - 262
   * - setup repair
     - 0
     - 0
     - 0
     - 0
     - 3
     - 3
   * - hold buffers
     - 0
     - 0
     - 0
     - 2,719
     - 7,735
     - 7,735
   * - of which feed scan inputs alone
     - 0
     - 0
     - 0
     - 1,156
     - 5,295
     - 5,295
   * - clock tree
     - 0
     - 0
     - 0
     - 695
     - 695
     - 695
   * - scan input buffers
     - 0
     - 0
     - 4
     - 4
     - 4
     - 4
   * - scan enable tree
     - 0
     - 276
     - 276
     - 276
     - 276
     - 276
   * - tie cells
     - 4,927
     - 4,927
     - 142
     - 142
     - 142
     - 142
   * - cells
     - 33,092
     - 35,397
     - 30,668
     - 34,082
     - 39,278
     - 39,278
   * - inserted (cells less synthesized)
     - 4,927
     - 9,585
     - 4,856
     - 8,270
     - 13,466
     - 13,466
   * - taps and end caps
     - 8,012
     - 8,012
     - 8,012
     - 8,012
     - 8,012
     - 8,012
   * - fill
     - 0
     - 0
     - 0
     - 0
     - 918,240
     - 918,240
   * - synthesized cells removed
     - 2
     - 2,355
     - 2,355
     - 2,355
     - 2,355
     - 2,355

The synthesized rows include the few synthesized buffers that survive (five
at each level) and the SRAM and bank instances are counted as macros, which is
why they read 20,614 and 25,812 against the 20,609 and 25,807 above. No scan
lockup latch was found at either level, since every chain stays on one clock.

Cause by stage
--------------

.. list-table:: Largest inserted cause
   :header-rows: 1

   * - stage
     - ``stlb_bank``
     - ``stlb``
   * - 2_2_pdn
     - tie cells, 3,946
     - tie cells, 4,927
   * - 3_place
     - tie cells, 3,946
     - tie cells, 4,927
   * - 3_scan
     - placement buffering, 2,213
     - placement buffering, 3,824
   * - 4_cts
     - placement buffering, 2,213
     - placement buffering, 3,824
   * - 5_route, 6_final
     - placement buffering, 2,213
     - hold buffers, 7,735

Up to the power grid, tie cells are the only inserted cells. The floorplan
gives every tied pin its own tie cell, and most of them hold the scan inputs
low until the chains are stitched. Scan stitching then removes them:

::

   Scan: 3841 tie cells removed      (bank)
   Scan: 4785 tie cells removed      (top)

So ties still lead at placement, and from scan stitching on the largest group
is placement buffering. Timing-driven global placement runs its repair twice
on the way. Each pass takes out the buffers that it finds and buffers the nets
again, and the second pass leaves the ``place*`` buffers that we count. At the
top the last pass reads:

::

      Iter   |    Area   | Removed | Inserted |   Pins
       final |     -0.2% |    4476 |     3824 |         0

This removed 1,989 of the bank's 1,994 synthesized buffers and 2,353 of the
top's 2,358. Placement buffering therefore adds 349 cells net in the bank and
1,471 at the top. In the bank, 125 of the buffers after placement carry
``scan_en``, which the bank buffers by repair alone, and they are counted in
the scan enable tree.

At the clock tree stage, placement buffering still leads at both levels, with
hold buffers second (1,491 in the bank, 2,719 at the top). After routing the
two levels differ. In the bank, placement buffering stays ahead (2,213 against 1,524
hold buffers). At the top, the route stage's hold repair, at its 25 ps margin,
added 5,014 more (``Inserted 5014 hold buffers`` in its log), so hold buffers
become the largest group: 7,735 cells, 57% of the 13,466 inserted and 20% of
the top's placed cells. Of these, 5,295 feed nothing but scan inputs, through
other hold buffers at most. They pad shift paths from one flop's ``QN``
straight into its neighbour's ``SI``. In the bank the same holds for 905 of
its 1,524 hold buffers. These buffers serve scan shift alone.

The clock tree is 695 cells at the top. The tree builder placed 557 buffers
and 13 delay buffers, ``repair_clock_nets`` added 3 wire buffers, and the
flow's own cells are 122 (82 leaf pads, 18 spine buffers and 8 spine pads, 5
SRAM clock taps, 5 slew splits and 4 root delay buffers). The bank's tree is
458 buffers from the tree builder and its 4 clock taps.

Fill dominates the instance count of both routed databases (222,915 and
918,240 fillers), but the figures do not count fill as cells.

Check of the script
-------------------

A copy of the bank's scan database with one buffer of an unknown name added
(``spare_buffer_0``, written to the census's own build folder) fails:

::

   CENSUS unattributed spare_buffer_0 (BUFx2_ASAP7_75t_R)
   CENSUS FAIL: 1 instances of no known cause

A missing synthesized netlist fails too
(``CENSUS FAIL: no synthesized netlist ...``), and so does
``make cell-census`` pointed at a build folder that holds only that copy
(``CENSUS FAIL: no database`` for the eleven others and ``Error 1``). On the
twelve databases above every instance was attributed, each run ends in
``CENSUS PASS``, and the whole target took 97 s at two threads.

Not checked
-----------

The route stage's log reports 5,014 hold buffers, while its database holds
5,016 more ``hold*`` cells than the clock tree stage's. The difference of two
was not traced. The bank's ``3_scan`` database was written again after its
clock tree stage had run. Its counts match those of ``3_place`` and ``4_cts``
in every cause that scan stitching does not touch, so we take it as the
database that the tree was built on, but this was not proven. ``5_eco`` was
not counted, because the ECO stage only swaps threshold voltages and itself
fails on any cell added or removed.

Third top run
-------------

The census of the top's third run (``stlb_final_v3``) after its chains were
stitched again by clock leaf and its route-stage hold margin went from 25 to
15 ps (``runs/stlb_third_run.rst``). The bank is unchanged.

.. list-table:: ``stlb``, final database
   :header-rows: 1

   * - cause
     - second run
     - third run
   * - synthesized
     - 25,812
     - 25,812
   * - port buffers
     - 525
     - 525
   * - placement buffering
     - 3,824
     - 3,934
   * - ``repair_design``
     - 262
     - 314
   * - setup repair
     - 3
     - 8
   * - hold buffers, clock stage and route stage
     - 2,719 and 5,016
     - 1,588 and 604
   * - of which feed scan inputs alone
     - 5,295
     - 315
   * - clock tree
     - 695
     - 759
   * - scan input buffers
     - 4
     - 4
   * - scan enable tree
     - 276
     - 295
   * - tie cells
     - 142
     - 142
   * - cells
     - 39,278
     - 33,985
   * - inserted (cells less synthesized)
     - 13,466
     - 8,173

Hold buffers fell from 7,735 to 2,192, and those that serve only scan inputs
from 5,295 to 315. ``repair_design`` and placement buffering grew by about 160
cells, mostly on bank inputs that the bank's new views limit to 320 ps of
slew. The clock tree grew by 64 cells, the driver copies that cut wide leaves
and the leaf pads.
