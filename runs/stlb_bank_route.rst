Bank routing
============

The bank's clock-tree database was routed by ``flow/route.tcl`` on M2 to
M6, with four threads.

Global route
------------

With M2 derated by half and M3 to M6 by a quarter, global routing had no
overflow on any layer, and the most used layer, M2, reached 41% of its
derated tracks. No further adjustment was called for.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              202544         83880           41.41%             0 /  0 /  0
   M3              401768        132422           32.96%             0 /  0 /  0
   M4              310306         99144           31.95%             0 /  0 /  0
   M5              356743         35241            9.88%             0 /  0 /  0
   M6              280862         52264           18.61%             0 /  0 /  0
   Total          1552223        402951           25.96%             0 /  0 /  0

On global-route parasitics the setup slack fell from 4.3 ps after the tree
to -64.9 ps. The first attempt repaired it inside an incremental global
route, and hold repair then stopped the run:

::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (13, 64) usage=65535 limit=3300

The usage of 65535 is a wrapped counter, not congestion. The script now
repairs on the first routing's parasitics and then routes globally again
from scratch, which takes 13 seconds here. Repair (53 resized, 11 buffers,
25 hold buffers) met timing on its own estimate, but the second global
route read -18.8 ps, because the nets that repair touched were estimated
without their routes.

.. list-table::
   :header-rows: 1

   * - figure
     - first global route
     - after repair and a second global route
   * - SS setup WNS (ps)
     - -64.9
     - -18.8
   * - hold WNS (ps)
     - 7.6
     - 9.3
   * - overflow
     - 0
     - 0

Detailed route with decaps placed first
---------------------------------------

The first version placed decap and filler cells before detailed routing.
The router did not converge:

.. list-table::
   :header-rows: 1

   * - pass
     - markers at its end
     - time (min)
   * - 0
     - 8,651
     - 34
   * - 1
     - 1,348
     - 38
   * - 2
     - 1,175
     - 22

::

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5
   Metal Spacing       58     19    208      0      9      0      1      0
   eolKeepOut           0    423     58      0     35      0      3      0

About 60 M1 spacing markers stayed from pass to pass. The router draws no
M1, so they lie between cell shapes or pin patches, and the decaps were the
only cells that the rows gained before routing. We took them as the cause
and stopped the run in its fourth pass, after 1 hour 55 minutes.
Fill now follows detailed routing and uses only ``FILLER`` and
``FILLERxp5`` cells, which hold nothing but the rails. Decaps placed after
routing can break spacing to the wires, so none are placed.
