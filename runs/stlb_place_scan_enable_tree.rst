Top placement: scan enable tree and registered walk ready
=========================================================

The placement in *Top placement: banks R0, reset-gated pins and the scan
enable tree* left ``make top-check`` failing its scan-enable rule, with 854
scan flops 20 to 24 buffers deep, because ``repair_design`` buffered
``scan_en`` for slew alone as one repeater chain down the strip.

``flow/place.tcl`` now builds the tree after global placement. The loads of
the port buffer's net are halved across their longer extent until a group has
at most 24, each group gets a ``BUFx4f_ASAP7_75t_R`` at its centre, and the
buffers' inputs are grouped the same way until few enough are left for the
port buffer. ``repair_design`` then sizes the tree and adds repeaters on its
long nets. This run also carries the registered ``walk_req_ready`` of
``stlb_walk_issue``, so the top was synthesized again.

Result
------

::

   [INFO RSZ-0094] Found 446 endpoints with setup violations.
        0* | ... |  -80.357 | -137056.6 | -13131.0 | 446 | large_frame\[36\]_reg/D
     final | ... |   30.134 | -136990.0 |      0.0 |   0 | large_frame\[24\]_reg/D
   [INFO RSZ-0051] Resized 97 instances: 6 up, 0 up match, 0 down, 91 VT
   FIGURE setup_wns_ss_ps 4.2
   FIGURE setup_tns_ss_ps 0.0
   FIGURE hold_wns_ff_ps -1.5
   PASS scan-enable: 0 scan flops whose SE does not reach scan_en
   FLOORPLAN PASS

.. list-table::
   :header-rows: 1

   * - figure
     - previous run
     - this run
   * - SS setup WNS (ps)
     - 26.9
     - 4.2
   * - FF hold WNS (ps)
     - -2.5
     - -1.5
   * - WNS before ``repair_timing`` (ps)
     - -99.2
     - -80.4
   * - cells, buffers
     - 36,095, 4,338
     - 36,691, 4,438
   * - cell area (um2)
     - 4,846.7
     - 4,867.1
   * - scan flops by ``scan_en`` depth (buffers)
     - 854 at 20 to 24
     - 301 at 3, 299 at 4, 602 at 5, 1,505 at 6, 1,175 at 7, 899 at 8
   * - tree buffers placed by the script
     - 0
     - 272
   * - slack of ``walk_req_ready`` to its first flop (ps)
     - 27.2
     - 447.7
   * - slack of ``walk_req_valid`` from ``ready_q``, from ``core_rst_n`` (ps)
     -
     - 86.0, 61.9

The worst path is now the fill queue's read pointer through the partial-walk
parity into the ``fakeram7_64x256`` write data (4.2 ps). Timing repair left
it at 30 ps with the cells unlegalized, and detailed placement, which also
legalizes the 272 tree buffers dropped at their groups' centres, took the
rest. A second run with 8 threads gave the same figures.
