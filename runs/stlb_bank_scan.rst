Bank scan stitching and shift check
===================================

The script was developed on the placed database of an earlier bank netlist,
whose figures follow, and then run on the current one (3,837 flops), which
gave chains of 959, 959, 959 and 960 flops, the first three inverted, with
3,841 tie cells removed. The shift check was run on the earlier netlist
only, since the current one has not been routed to a final netlist.

The earlier placed bank (3,906 ``SDFHx1_ASAP7_75t_L`` flops, all on ``core_clk``)
was stitched by ``flow/scan.tcl`` into four chains of equal length, cut into
bands from the south and run as loops from the scan pins on the west edge.
The bank has no synchronizer, so no first stage had to be paired, and every
chain stays on one clock, so no lockup latch was needed.

::

   Scan: 3906 flops on core_clk
   Scan: 3910 tie cells removed
   Scan: 3922 scan enables on scan_en
   # chain input output clocks flops lockups inverted
   0 scan_in[0] scan_out[0] core_clk 976 0 0
   1 scan_in[1] scan_out[1] core_clk 977 0 1
   2 scan_in[2] scan_out[2] core_clk 976 0 0
   3 scan_in[3] scan_out[3] core_clk 977 0 1

The tie cells that held every scan input low since the floorplan were
removed with the chains, which gave back about as much area as the four new
scan input buffers and one repair buffer took. The chains measure 2.1 to
2.4 mm of Manhattan length (2.3 um a flop), with the longest hop 34 um.

Shift check
-----------

``scripts/scan_shift_check.sh`` shifts 1,233 random bits through every chain
of a netlist in Icarus, with the kit's cell models and our models of the
SRAM and the clock gate, and compares each ``scan_out`` with its
``scan_in`` delayed by the chain's length. Every ``SDFH`` shifts through
its inverting output, so chains of odd length come out inverted.

To show that the check fails, the scan input of the 500th flop of chain 2
(``u_lookup.valid_q[309]_reg``) was tied low in a copy of the netlist.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
   * - stitched netlist
     - 4 passed, 0 failed
   * - chain 2 cut at its 500th flop
     - 3 passed, 1 failed (chain 2: expected 976 flops, measured -1), exit 1
