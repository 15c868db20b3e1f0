make signoff from an empty build folder, fourth time
====================================================

Run ``make_signoff_v5``: ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=12
BANK_SIGNOFF_JOBS=5`` under ``nice``, in a checkout whose ``build/`` was
empty, started at commit ab52451; the checkout moved to afeba92 (the ECO's
lookup of cells) during the bank's route stage and to e099e53 (renewed
``runs/signoff.csv``) before the top's route stage, so every stage after the
bank's route ran at the flow of afeba92, which is the release's flow. It ran
beside the release's sign-off runs and DRC draws.

Bank: route 1,482 s, ECO +0.4 ps of setup with no swap, hold +6.0 ps at FF;
SIGNOFF PASS, 29 checks. Its layout differs again from those of
``make_signoff_v2`` and ``_v4``.

Top, by the flow's own figures:

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - clock stage
     - 3 late leaves moved, 131 buffers pad the early ones
   * - first slew repair (120 um)
     - 671 long wires, 828 buffers in 733 nets
   * - setup repair
     - +35.3 ps, short of the 50 ps margin
   * - hold repair
     - 867 endpoints, 850 hold buffers
   * - global route after repair, setup / hold
     - -13.7 / +12.9 ps
   * - ECO before / after (46 swaps)
     - setup -14.6 / +1.4 ps, hold at FF +1.3 / +4.2 ps, slew pins 36 / 35
   * - cells, cell area
     - 35,096, 4,942.6 um2

The 35 slew pins are the loads of one net of 97 pins (``net13654``, driven by
``place13655``, BUFx10 after its swap), at most 3.2 ps over the 320 ps
limit at SS in an OpenSTA session of our own on the flow's extraction. The
route stage's slew repair works to 35% of slew in hand on its estimate.

Sign-off of the top: SIGNOFF FAIL, 23 checks passed; failed ``gatesim``,
``equiv``, ``rtl``, ``power``, ``ir``, ``electrical`` and ``record``.
``slack`` and ``drc`` pass. ``power`` and ``ir`` stopped because the bench's
workload fails on the final netlist, and ``record`` then lacked the power
figure; ``electrical`` fails on the slew above. The run's own checks had not
ended when this record was written and are not recorded. The equivalence check found four
registers, ``u_walk.u_fill_input.beat[113]``, ``[114]``, ``[117]`` and
``[233]``, whose next state differs from the synthesized netlist (the RTL
check found the same four against the RTL), and the
gate-level bench failed every test on the final netlist. Their data cones are
the same buffers from ``walk_fill_id`` as in synthesis. Their clocks are not:
the clock stage's leaf balance had moved three leaf buffers of the fill
input's gated clocks (``clkbuf_4_0__f_u_walk.u_fill_input.g_place[3].place_clk``,
its split copy ``clock_split_buffer_25``, and
``clkbuf_4_8__f_u_walk.u_fill_input.g_place[2].place_clk``) onto
``clknet_leaf_157_core_clk_regs``, a leaf net of the ungated tree, so their
registers lost their clock gates. The balance step took any leaf reached from
the port through clock gates, and tried only nets of the ungated tree. On the
layouts of ``make_signoff_v4`` and of the release its moves happened to be
between ungated leaves, and sign-off's equivalence check passed on both.
The fix (commit b167a00, ``flow/cts.tcl``) leaves a gated leaf where it
is.

The fix was tried on this run's scanned top (``3_scan.odb``) in a scratch
folder, clock stage only, at 8 threads: 0 late leaves moved
(``clock_split_buffer_31``, the one ungated late leaf, was left at 453.1 ps),
132 buffers pad the early ones, and the registers arrive at 395.9 to
453.1 ps, against 395.3 to 453.1 ps with the moves. The stage was stopped
after its leaf balance; the rest of the flow was not run on it.
