Top placement: scan enable, reset corner and timing repair
==========================================================

The first placement of the top (four banks from their placed views, five
SRAMs and about 28,000 cells of its own) came out at -316 ps WNS and -357 ns
TNS at SS, with 4,275 failing endpoints. Three causes stood behind them, and
this run addressed all three, together with two RTL changes in the 2 MB
array and the setup repair that placement had lacked.

Diagnosis
---------

``scan_en`` had a 500 ps input budget in ``func`` and reached about 4,800
scan flops through ten buffers, so 3,894 scan-enable pins failed by up to
193 ps. Holding ``scan_en`` at 0 in ``func``, as ``scan_mode`` already was,
left 371 failing endpoints and -13.7 ns TNS on the same database::

   u_slot.other_vmid_q[15]_reg/SE (SDFHx1_ASAP7_75t_L)   -193.2 (VIOLATED)
   failing endpoints 371    (scan_en held at 0)

The reset-to-ready path was the worst. The synchronizer's two flops and its
OR gate had been pulled to the south channel (77, 6 um) by ``scan_mode``,
whose pin is on the south edge, so the raw ``core_rst_n`` crossed the die
twice on its way from the middle of the west edge to the north pins::

   core_rst_n (in)                                            5.3
   u_core_reset_sync.second_stage_reg/QN   (77.4, 6.2)      319.1
   place14777/Y                            (74.4, 274.3)    565.4
   walk_fill_ready (out)                                    817.2
   slack (VIOLATED)                                        -316.2

The same long net gave ``inv_done`` -117 ps and ``walk_req_valid`` -80 ps.

The worst register paths were in the 2 MB array (236 endpoints). In L2 the
write buffer's set compare chose, for all 512 row bits, between the buffer
and the macro output, so the parity tree and the way select waited for a
compare, an AND and a 512-way fan-out (about 270 ps) instead of the macro
(about 240 ps with its derate). In L1 the new way's two parity bits were
computed from the slot mux, through six XNOR levels placed in the channel,
into ``l2_entry_q``::

   u_slot.taken_q_reg/QN -> u_large.l2_entry_q[63]_reg/D     -88.3
   u_large.l2_page_q[22]_reg/QN -> large_frame[10]_reg/D      -65.8

The walk side (88 endpoints, down to -59 ps) was wire-bound. The north pins
were spread to x = 201 um over bank 0, so the four-beat fill queue stood in
the gap above the bank while the partial-walk and stage-two macros that its
head feeds are in the strip. The stage-two pair was flush with the north
core edge, which left the walker's port registers no rows in the strip.

Changes
-------

- ``constraints/stlb.func.sdc``: ``scan_en`` held at 0 by case analysis,
  with its reason. Both resets got a zero input delay from their own clock,
  so that no input is unclocked, and every path from them is now bounded by
  ``set_max_delay``: ``core_rst_n`` to the six outputs that its synchronizer
  gates, ``apb_rst_n`` to ``apb_pready`` and ``apb_pslverr``. The early
  sign-off run (``--early build/stlb/1_synth.v``) passes sdc (21 of 21),
  constrained (19 of 19) and exceptions (2 of 2).
- ``flow/checks.tcl``: ``check_constrained`` takes patterns of scan outputs
  that may stay unconstrained, because the banks' placed views leave
  ``scan_out`` undriven until the chains are stitched. It still stops on
  everything else. With the earlier SDC it stopped this very run, on the two
  resets without an input delay and on ``u_apb.u_core_reset_sync``'s first
  stage.
- ``flow/floorplan.tcl``: ``core_rst_n`` at the north end of the west edge,
  and the synchronizer's seven cells, found by name and by the nets that
  they drive, fixed in one row beside it. North and south pins over the
  strip and the channel only (x from 2 to 76.5 um). The stage-two pair 60
  rows below the north core edge. A placement region for the synchronizer
  was tried first: global placement crashed (segmentation fault) in its
  second timing-driven pass, so the cells are fixed instead.
- ``rtl/stlb_large_array.sv``: the row select for L2 is registered from
  the values that the buffer and ``l2_set_q`` take at the next edge, and
  the new way's parity bits are added in L2 on the way into the write
  buffer. Both keep every result cycle for cycle. The bench passes all 15
  items (``lookups_per_cycle`` 0.9234, hit latency 5, VMID flush 266).
- ``flow/place.tcl``: ``repair_timing -setup -setup_margin 30`` after
  ``repair_design``. The margin is about the 34 ps that the bank's worst
  slack lost when its tree replaced the ideal clock (*Bank clock tree*).

Result
------

::

   [INFO RSZ-0094] Found 430 endpoints with setup violations.
        0* | ... |  -57.505 | -137106.1 |  -6931.8 | 430 | u_large.plru_q\[133\]_reg/D
     final | ... |   30.925 | -136990.0 |      0.0 |   0 | u_walk.u_partial_walk.u_walk_ram.u_ram/wd_in[255]
   [INFO RSZ-0051] Resized 53 instances: 1 up, 0 up match, 0 down, 52 VT
   FIGURE setup_wns_ss_ps 18.9
   FIGURE setup_tns_ss_ps 0.0
   FIGURE hold_wns_ff_ps -3.5

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - ``scan_en`` held, same database
     - this run
   * - SS setup WNS (ps)
     - -316.2
     - -316.2
     - 18.9
   * - SS setup TNS (ps)
     - -357,281
     - -13,732
     - 0
   * - failing endpoints
     - 4,275
     - 371
     - 0
   * - FF hold WNS (ps)
     - -16.2
     -
     - -3.5
   * - cells, buffers
     - 35,419, 5,021
     -
     - 36,119, 4,362
   * - cell area (um2)
     - 4,777.1
     -
     - 4,814.6

The reset paths now pass with 45 to 128 ps (``walk_fill_ready`` +44.8 ps at
456 ps of its 501), and SLVT cells are 1,154, about 3% of the instances.

Left open
---------

``repair_design`` skips nets that case analysis holds, so this database left
``scan_en`` unbuffered with 4,817 loads (4,819 slew violations). The next
run releases the hold while ports are buffered and nets repaired. Hold is
not repaired at placement: the two misses (-3.5 and -0.8 ps) are SRAM write
data pins, which need about 58 ps of hold and are met after the tree.
Pin order inside a group is the pin placer's choice, so ``lkp_ready`` came
out at the south end of its group, 233 um from the synchronizer.
