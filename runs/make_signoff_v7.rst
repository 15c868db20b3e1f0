make signoff from an empty build folder, sixth time
===================================================

Run ``make_signoff_v7``: ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=12
BANK_SIGNOFF_JOBS=5`` in a checkout of commit 79e20e3 (the stream's fix)
whose ``build/`` was empty. It ran beside the records and checks of
``make_signoff_v6`` and ``stlb_top_v4d``.

Bank: route 1,719 s, 0 markers; ECO with no swap (setup +5.3 ps, hold
+6.0 ps at FF); SIGNOFF PASS, 29 checks. Its release run
``stlb_bank_release_v7`` (``signoff run signoff/stlb_bank.toml --release
-j 4``): SIGNOFF PASS, 29 checks.

Top: the clock stage stopped, and make stopped the top there. The stage's
log ends after ``clknet_5_20_0_core_clk_regs cut in 2 groups``; run again on
the same ``3_scan.odb`` in a scratch folder with its output kept, 79e20e3's
``flow/cts.tcl`` stopped with::

    Error: cts.tcl, 419 domain error: argument not in valid range

A clock net with one sink whose slew by estimate was over the stage's 50 ps
was "cut" in two halves by count, which gave an empty group, and the empty
group's centre divided by zero. Commit f61d9e5 leaves such a net uncut, and
with it places a driver or copy whose group lies more than 60 um from its
input net's driver midway between the two (``runs/make_signoff_v6.rst``).

Run ``make_signoff_v7b``: the same checkout moved to f61d9e5 and ``make
signoff`` with the same arguments again. Make ran the bank's clock stage
again (its output was byte-identical, so nothing after it ran again), the
bank's sign-off again, and the top from its clock stage on; the bank and the
top's synthesis, floorplan, placement and scan are those of 79e20e3 from the
empty ``build/``.

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - clock stage (351 s)
     - 31 copies, 21 drivers and copies midway to their input's driver;
       leaves' latest arrivals 383.1 to 460.3 ps by estimate; 5 leaves moved,
       148 padding buffers, registers 397.4 to 435.6 ps; 3 root delay buffers
   * - route stage (2,230 s)
     - 699 long wires, 873 buffers in 772 nets; 932 hold buffers; global
       route after repair setup -19.5 ps, hold +12.3 ps; 0 markers, 0
       congested cells
   * - ECO
     - 5 spine buffers to SLVT (``u_bank0`` 292.2 to 280.8 ps, ``u_bank1``
       297.9 to 280.2 ps at SS); setup -16.8 to +12.9 ps with 19 swaps, hold
       +5.3 ps at FF, 0 slew pins
   * - cells, cell area
     - 35,079, 4,950.8 um2

Sign-off within ``make_signoff_v7b``: the bank SIGNOFF PASS again (29
checks) and the top SIGNOFF PASS, 30 checks, nothing pending:

.. list-table::
   :header-rows: 1

   * - figure
     - top
   * - setup, func SS
     - +12.9 ps (``u_bank3/walk_valid`` to ``u_walk.probe_gva[32]_reg/D``);
       outputs +41.7 ps (``u_bank0/scan_out[1]``)
   * - hold, func FF
     - +5.3 ps (``walk_req_vmid[7]_reg`` to ``u_slot.other_page_q[32]_reg/SI``)
   * - static drop VDD / VSS
     - 2.02% / 1.89%
   * - power, workload at TT
     - 165.5 mW
   * - clock slew at TT, skew and port skew at SS
     - 38.0 ps, 60.2 ps, 29.1 ps
   * - data slew
     - no pin over (worst 277.2 ps at SS)
   * - DRC, judged markers on 245 of 1,225 windows
     - 0
   * - cells, cell area, utilization
     - 35,079, 4,950.8 um2, 71.5%

Own checks within ``make_signoff_v7b``, every one passing: scan shift 4 of 4
bank chains and 20 of 20 top chains, the four-state reset simulation (8
passed, 0 failed), flat timing in both modes at SS and FF (setup +5.3 ps at
SS inside a bank, hold +5.3 ps at FF, insertion 448.9 to 509.6 ps at SS,
skew 60.7 ps at SS and 57.9 ps at FF; ``runs/flat_timing.rst``), SLVT 3.0% and
4.8%, and the floorplan and scan rules at both levels. The resumed run took
6,021 s (real 100 min 21 s); the first part, from the empty ``build/`` to the
top's clock stage stop and the bank's own checks, 3,306 s. The hand-off set
that it built (``build/handoff/manifest.tsv``) names commit f61d9e5 with a
clean tree.

Release runs on this layout: ``stlb_bank_release_v7`` (``signoff run
signoff/stlb_bank.toml --release -j 4``) SIGNOFF PASS, 29 checks, and
``stlb_release_v7`` (``signoff run signoff/stlb.toml --release -j 5``,
2,959 s) SIGNOFF PASS, 30 checks, nothing pending, with the same setup and
hold as the run's own sign-off (+12.889 ps, +5.329 ps).

Excerpts of the top's sign-off
------------------------------

Worst setup, func at SS (``timing/func/SS/setup.rpt``, ns): launched by
``u_bank3`` (clock through its spine, still LVT, to the bank's pin at
0.2731), ``u_bank3/walk_valid`` at 0.6369 in the bank's view, then through
repeaters and the walker's probe logic (one net of 43 loads on the way,
``place13153``) to ``u_walk.probe_gva[32]_reg/D``:

.. code-block:: text

   u_bank3/core_clk (spine)                                0.2731
   u_bank3/walk_valid (stlb_bank)                          0.6369
   place13153/Y  BUFx10 SLVT, 43 loads                     1.1425
   u_walk.probe_gva[32]_reg/D                              1.4663 arrival
   slack (MET)                                             0.0129

Worst hold, func at FF (``timing/func/FF/hold.rpt``, ns), a scan path from a
register on the walker's gated request clock to one on the ungated tree:

.. code-block:: text

   walk_req_vmid[7]_reg/CLK  (u_walk.u_issue.u_request_gate, ICG)   0.2375
   walk_req_vmid[7]_reg/QN   SDFHx1 LVT                               0.2661
   hold17763/Y, hold16972/Y  BUFx2 RVT                                0.2959
   u_slot.other_page_q[32]_reg/SI                                     0.2961 arrival
   u_slot.other_page_q[32]_reg/CLK  (clkbuf_leaf_167_core_clk_regs)   0.2873
   + uncertainty 0.0080, - reconvergence pessimism 0.0094, + hold     0.2908 required
   slack (MET)                                                        0.0053

Congestion after the route stage's last global route (``5_route.log``):
usage 14.5% on M2, 22.8% on M3, 7.9% on M4, 17.2% on M5, 6.6% on M6, 9.5% on
M7, 14.1% in all, no overflow on any layer; the detailed router ended with 0
markers.

Static drop (``ir/VDD.log``, ``ir/VSS.log``): VDD worst 14.2 mV (2.02%),
average 0.88 mV; VSS worst 13.2 mV; total power 0.165 W.
