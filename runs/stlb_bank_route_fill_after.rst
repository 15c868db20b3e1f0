Bank route with fill after routing
==================================

The bank was placed again from the current flow (setup repair at placement,
+27.2 ps WNS at SS), stitched, given its tree, and routed with
``flow/route.tcl`` at six threads, filler now following the detailed route.

Global route is clean and the repair after it recovers setup:

::

   M2   202544   83711   41.33%   0 / 0 / 0
   M3   401768  132800   33.05%   0 / 0 / 0
   Total 1552223 403264  25.98%   0 / 0 / 0
   worst slack max -52.7      (before repair at global route)
   worst slack max 1.8        (after repair and the second global route)
   worst slack min 8.0

The detailed route converged in 71 minutes of the whole stage: 8,490 markers
after the first pass, 1,411, 1,033, 23, then 2 and 0. With decaps placed
before routing the same bank had stalled at 1,175 markers, most of them M1
spacing beside the decaps, so we keep plain filler and place it after the
route.

::

   route 4249 s
   setup_wns_ss_ps 1.8
   hold_wns_ff_ps 8.0
   clock_latency_late_slow_ps 332.9
   clock_skew_slow_ps 118.4
   congested_gcells 0
   route_violations 0

.. list-table::
   :header-rows: 1

   * - run
     - fill
     - markers by pass
     - end
   * - ``stlb_bank_route_fill_first``
     - decaps and filler before routing
     - 8,651, 1,348, 1,175
     - stopped in the fourth pass
   * - ``stlb_bank_route_fill_after``
     - filler after routing
     - 8,490, 1,411, 1,033, 23, 2, 0
     - clean

Slack and clock figures here rest on estimated parasitics. The skew of
118.4 ps at SS is still over the 100 ps limit (two SRAM clock pins arrive
late), and no extracted timing, GDS or whole sign-off run of the bank was made
from this database yet.

Final database
--------------

``make bank-final`` then wrote the final database, netlist, SPEF and GDS in
100 s. With parasitics extracted from the routed wires, the figures moved:

.. list-table::
   :header-rows: 1

   * - figure
     - at detailed route (estimated)
     - final (extracted)
   * - setup WNS at SS
     - +1.8 ps
     - -30.6 ps (TNS -863.5 ps)
   * - hold WNS at FF
     - +8.0 ps
     - +5.1 ps
   * - clock latency at SS
     - 214.5 to 332.9 ps
     - 186.3 to 296.5 ps
   * - skew at SS / FF
     - 118.4 / 87.2 ps
     - 110.2 / 78.8 ps

The setup miss is for an ECO round on this database, and the skew for the
SRAM clock feed noted in the clock-tree record.
