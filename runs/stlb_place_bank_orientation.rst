Top placement: banks R0, reset-gated pins and the scan enable tree
==================================================================

The placement in *Top placement: scan enable, reset corner and timing
repair* met setup at SS with 18.9 ps to spare. Its worst path, and the two
faults that it left, decided this run.

Diagnosis
---------

The worst path ran from bank 3's walk request to the walk unit's probe
registers. The floorplan script mirrored the two southern banks (MX) to
bring their lookup pins nearer the middle of the strip, which turned their
walk pins south, so bank 3's ``walk_valid`` left the bank at y = 11 um and
crossed about 320 um of the channel to the round-robin pick at y = 331 um,
and its fields went down and up again through the per-bank select::

   u_bank3/walk_valid                       (78.6, 11.3)    -42.0
   _40247_/Y  AND2x2                        (73.6, 331.0)   233.3
   place12530/Y  BUFx6f                     (74.1, 149.6)   629.1
   _40680_/Y  AND3x1                        (75.7, 334.3)   977.8
   u_walk.probe_pcid[0]_reg/D                              1028.9
   slack (MET)                                               18.9

The path is wire-bound, about 550 ps of its 1,071 being buffers and wire.
The bank-port slacks showed room on the lookup side for bank 3 (``req_``
154 ps, ``lres_`` 347 ps), so all four banks now stand R0, as the
specification intends.

``lkp_ready`` had come out at the south end of its group, 233 um from the
synchronizer, because the pin placer orders the pins inside a group. Each
reset-gated pin now has a group of its own: ``lkp_ready`` at the north end
of the lookup pins, ``rsp_valid`` next to ``core_clk``, and ``inv_ready``,
``walk_fill_ready`` and ``inv_done`` at the west end of the north edge.

``repair_design`` leaves a net alone while case analysis holds it, so the
previous run left ``scan_en`` with 4,817 loads and 4,819 slew violations.
``flow/place.tcl`` now releases ``scan_en`` and ``scan_mode`` while ports are
buffered and nets repaired, and holds them again for timing repair.

Result
------

::

   [INFO RSZ-0094] Found 595 endpoints with setup violations.
        0* | ... |  -99.188 | -137183.4 | -10556.1 | 595 | u_walk.u_fill_input.fill_ready_q_reg/D
     final | ... |   30.814 | -136990.0 |      0.0 |   0 | u_walk.u_table.poison_count\[33\]_reg/D
   [INFO RSZ-0051] Resized 96 instances: 3 up, 0 up match, 0 down, 93 VT
   FIGURE setup_wns_ss_ps 26.9
   FIGURE setup_tns_ss_ps 0.0
   FIGURE hold_wns_ff_ps -2.5

.. list-table::
   :header-rows: 1

   * - figure
     - previous run
     - this run
   * - SS setup WNS (ps)
     - 18.9
     - 26.9
   * - SS setup TNS (ps)
     - 0
     - 0
   * - FF hold WNS (ps)
     - -3.5
     - -2.5
   * - WNS before ``repair_timing`` (ps)
     - -57.5
     - -99.2
   * - cells, buffers
     - 36,119, 4,362
     - 36,095, 4,338
   * - cell area (um2)
     - 4,814.6
     - 4,846.7
   * - slack of bank 3's walk request, lookup request (ps)
     - 18.9, 154.2
     - 104.6, 104.1
   * - slack of ``lkp_ready``, ``inv_ready``, ``walk_fill_ready`` from ``core_rst_n`` (ps)
     - 123.5, 60.4, 44.8
     - 163.2, 59.8, 62.0
   * - ``scan_en`` port loads
     - 4,817
     - 1

The worst paths are now the planned ones: the 2 MB read through parity,
compare and way select into ``large_frame`` (26.9 ps), and ``walk_req_ready``
from its 555 ps input budget through ``load`` into the walk table's
``poison_count`` (27.2 ps). SLVT cells are 1,201 (under 3%). The floorplan
check passes every rule but one, below.

Left open
---------

``make top-check`` fails scan-enable: 854 scan flops stand 20 to 24 buffers
deep on the ``scan_en`` tree, and the check follows at most 20. The tree is
built by ``repair_design`` for slew and wire length alone, so it is a long
repeater chain down the strip with fan-out at its ends. The worst setup
before repair got worse (-99.2 against -57.5 ps), in the fill queue's ready
flop, while the final slack improved, so the placer's spread of the walk
side still moves that path by tens of picoseconds from run to run.
