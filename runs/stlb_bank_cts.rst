Bank clock tree
===============

The tree was first developed on the placed database of an earlier bank
netlist (3,906 flops) and then built on the current one (3,837 flops). The
tree of the scan-stitched bank was built by ``flow/cts.tcl`` with clock
wires estimated on M5, the four SRAM clock pins taken off the net before
the tree was built, and timing repaired afterwards against the SDC read
again with the built tree. Both corners were loaded, and hold was repaired
with a 10 ps margin.

First tree
----------

With ``BUFx4``, ``BUFx8`` and ``BUFx12`` offered and each SRAM pin hung
straight on the nearest ungated leaf net, the latest sink was an SRAM clock
pin 29.5 um from its leaf buffer, and the flops behind the clock gates came
earliest. OpenSTA's latency report (late maximum against early minimum,
with the 5% derates) read as follows.

::

   Clock: u_way3.u_ram on clknet_leaf_275_core_clk_regs, 29.5 um away
     204.5   324.5 latency
             120.0 skew

Two changes followed. Each SRAM pin now gets a buffer of its own, of the
leaf buffer's size and fed from the leaf buffer's input net, so that it
sits at the flops' level of the tree. The tree also takes one buffer size
(``BUFx12``, with a ``BUFx16f`` root), which kept the levels alike. A
comparison of the tree alone, before repair, gave:

.. list-table::
   :header-rows: 1

   * - tree
     - SS latency (ps)
     - SS skew (ps)
     - FF skew (ps)
   * - three sizes, SRAM pins on leaf nets
     - 204.5 to 324.5
     - 120.0
     - 82.1
   * - three sizes, SRAM buffers
     - 204.5 to 293.5
     - 88.9
     - 57.0
   * - three sizes, SRAM buffers, ``-balance_levels``
     - 204.5 to 293.5
     - 88.9
     - 57.0
   * - ``BUFx12`` with a ``BUFx16f`` root, SRAM buffers
     - 194.5 to 266.4
     - 71.9
     - 50.7

The earliest sinks are flops behind the miss-queue clock gates and the
latest is still ``u_way3``'s clock pin, whose buffer stands 30 um from the
nearest leaf. The late insertion of 266 ps is within the bank's 300 ps.

Repair
------

::

   0* | ... | -123.797 | ... | 1741 | u_lookup.valid_q\[388\]_reg/D
   final | 0 | 54 | 12 | 1 | 0 | +0.0% | 0.728 | ... | 0 | u_lookup.valid_q\[236\]_reg/D
   0 | ... | -34.731 | -7095.697 | fill_data_q[87]_reg/D
   final | 0 | 1761 | 0 | +1.4% | 10.004 | 0.000 | u_lookup.valid_q[544]_reg/SI

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after the tree, before repair
     - after repair
   * - SS setup WNS (ps)
     - -89.3
     - -123.8
     - 0.6
   * - FF hold WNS (ps)
     - -4.8
     - -34.7
     - 8.5
   * - cells
     - 26,997
     - 
     - 25,346

The 1,761 hold buffers serve the inputs, whose minimum delay is zero from
the mean clock arrival, and the scan paths between neighbouring flops,
which are timed in ``func`` because ``scan_en`` is left free there. The
cell count fell against the placed database because the 3,910 tie cells
that held the scan inputs were removed at stitching.

Current netlist
---------------

On the current placement the same script gave a tree of 315 buffers on the
ungated branch, four to five deep. Most flops arrive within 17 ps of one
another at SS (254 to 271 ps for 90% of them), but the leaf that serves the
flops beside the east compare column is 34 ps late, and the clock pins of
``u_way2`` and ``u_way3`` hang 27 and 33 um from it.

::

   Clock: u_way2.u_ram beside clkbuf_leaf_189_core_clk_regs, 27.2 um from its pin
   Clock: u_way3.u_ram beside clkbuf_leaf_189_core_clk_regs, 32.9 um from its pin
     121.4         network latency u_retry.g_entry[7].word_q[36]_reg/CLK
             310.2 network latency u_way3.u_ram/clk

In that first build the SRAM buffers stood at the SRAM pins and stretched
the leaf's input net. Moving them beside the leaf buffer took the leaf's
flops from 297.6 to 294.9 ps but left the two SRAM pins at 321.6 and
324.3 ps, because their buffers now drive 30 um of wire and the 25 fF pin.

.. list-table::
   :header-rows: 1

   * - figure (SS unless marked)
     - SRAM buffers at the pins
     - SRAM buffers beside the leaf
   * - latest flop (ps)
     - 297.6
     - 294.9
   * - ``u_way2``, ``u_way3`` clock (ps)
     - 309.0, 310.2
     - 321.6, 324.3
   * - latency, early to late (ps)
     - 208.1 to 310.2
     - 205.4 to 324.3
   * - skew, SS and FF (ps)
     - 102.2, 68.6
     - 118.9, 86.4
   * - setup WNS after repair (ps)
     - 3.0
     - 4.3
   * - FF hold WNS after repair (ps)
     - 10.0
     - 10.0

The second tree was routed. Its late insertion of 324 ps at the two SRAM
pins exceeds the bank's 300 ps, and the skew, as OpenSTA reports it from
the late maximum to the early minimum with the 5% derates, is over 100 ps
at SS. Over the flops alone it is 58 ps (237 to 295 ps). A trial on the same tree, not routed, chose each SRAM buffer's feed among
the leaf's input net and the two nets above it by the SRAM pin's arrival
against the flops' median (261.1 ps at SS):

.. list-table::
   :header-rows: 1

   * - SRAM
     - leaf's input net (ps)
     - one level up (ps)
     - two levels up (ps)
   * - ``u_way0``
     - 244.8
     - 204.0
     - 171.8
   * - ``u_way1``
     - 246.9
     - 206.1
     - 174.1
   * - ``u_way2``
     - 321.6
     - 288.5
     - 244.2
   * - ``u_way3``
     - 333.8
     - 304.0
     - 249.7

Feeding ``u_way2`` and ``u_way3`` two levels up puts every SRAM pin
between 244 and 250 ps, and leaves the late leaf's flops (about 295 ps) as
the latest sinks, within the 300 ps budget. That choice by measurement is
not in ``flow/cts.tcl`` yet, because it needs the tree and the route to be
built again.
