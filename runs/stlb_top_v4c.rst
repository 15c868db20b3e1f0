The top from its route stage on make_signoff_v4's build (stlb_top_v4c)
=====================================================================

Run ``stlb_top_v4c``: the top alone from its route stage, by ``make
NUM_THREADS=8 handoff``, on a copy of the build folder of run
``make_signoff_v4`` (its bank, and the top's synthesis, floorplan, placement,
scan and clock tree). The stamps of the stages before the top's route were
rewritten with the new scripts' checksums, dates kept, so that make would not
run them again: the route script's changes reach only the top's route stage,
and the SDC's only when the route stage sets ``::route_output_margin``. The
route stage ran at commit ab52451; its first ECO at ab52451 left hold at -1.0 ps
at FF, and the ECO, finish, views and hand-off ran again at afeba92. Make ran
the bank's ECO again too, since its script had changed: no swap, and the same
database (its final stage did not run again). The bank is therefore that of
``make_signoff_v4``, which passed its sign-off and its release run
(``stlb_bank_release_v4``).

What ab52451 changes in the top's route stage, against ``make_signoff_v4``:

* The core clock's output ports get 40 ps more of setup while the route stage
  repairs (``::route_output_margin`` in the SDC, read as 0 everywhere else).
  On ``make_signoff_v4`` the output path from ``u_bank0/scan_out[3]`` read
  +64.9 ps on global-route parasitics and -2.3 ps at sign-off; its reference
  register is clocked 40.8 ps later on the estimate than once extracted.
* Long wires are buffered at 120 um, not 100 um.

.. list-table::
   :header-rows: 1

   * - figure
     - ``make_signoff_v4`` (4222856)
     - ``stlb_top_v4c`` (ab52451, ECO afeba92)
   * - first slew repair
     - 1,237 long wires, 1,403 buffers
     - 668 long wires, 829 buffers
   * - setup after setup repair, global route
     - +50.1 ps
     - +50.0 ps (with the outputs' 40 ps)
   * - hold endpoints, hold buffers
     - 898, 820
     - 900, 818
   * - global route after repair, setup / hold
     - -13.4 / +9.3 ps
     - -1.9 / +10.9 ps
   * - detailed route markers by pass
     - 8,670, 1,220, 677, 7, 0
     - 8,865, 1,148, 618, 26, 2, 0
   * - route stage time
     - 2,069 s
     - 2,040 s
   * - ECO before: setup, hold at FF, slew pins
     - -17.2 ps, +1.3 ps, 0
     - +2.5 ps, -1.0 ps, 0
   * - ECO after
     - -2.2 ps, +1.3 ps, 0 (2 swaps)
     - +2.5 ps, +2.6 ps, 0 (3 swaps, at afeba92)
   * - cells, cell area
     - 35,589, 5,041.9 um2
     - 35,023, 4,948.5 um2

The first ECO (at ab52451) left two scan paths at FF, from
``walk_req_pcid[2]_reg`` to ``u_walk.u_issue.ready_q_reg/SI`` at -1.0 ps and
from ``walk_req_vmid[7]_reg`` to ``u_slot.other_page_q[34]_reg/SI`` at
+0.7 ps, each launched from a gated clock branch 65 ps ahead of its capture,
with three hold buffers already on the first. Sign-off's slack check on that
database (``signoff run --only slack,electrical``) read setup +2.147 ps and
hold -0.996 ps on the first path, and no slew pin over. The ECO had found "no
cell to swap" though the launching flops had 345 and 234 ps of setup slack:
it looked cells up in the database by the timer's name, which drops the
escapes of bracketed names, so it skipped every flop. Commit afeba92 looks
them up through the timer's object; the ECO then moved both flops and one
input buffer from LVT to RVT.

Release run
-----------

The top's cell area moved 4.1% from the figure in ``runs/signoff.csv``, so it
was renewed first by ``signoff run signoff/stlb.toml --only placement
--record`` on this database (commit e099e53). Then ``signoff run
signoff/stlb.toml --release -j 12`` (run ``stlb_release_v4c``, 2,042 s,
beside a bank build and a DRC draw): SIGNOFF PASS, 30 checks passed, none
open; not applicable: frozen, antenna, rebuilt, faults.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
   * - setup, func at SS / TT / FF
     - +2.147 / +125.9 / +200.9 ps
   * - setup, shift at SS
     - +523.8 ps
   * - hold, func and shift at SS / TT / FF
     - +19.0 / +7.7 / +2.6 ps
   * - clock latency, skew, port skew (SS)
     - 429.8 ps mean, 70.0 ps, 31.4 ps
   * - clock slew (TT)
     - 28.6 ps
   * - static drop, power
     - 2.02% (14.2 mV), 165.7 mW for the block
   * - DRC, LVS
     - 0 judged markers on 245 of 1,225 windows, clean
   * - cells, cell area, utilization
     - 35,023, 4,948.5 um2, 71.5%

The worst setup path is again ``u_bank0/scan_out[3]`` to ``scan_out[3]``,
now at +2.1 ps; the worst hold path, +2.6 ps at FF, is the scan path from
``u_large.plru_q[162]_reg`` to ``u_large.plru_q[152]_reg/SI``. The worst
register-to-register setup is +18.2 ps (``u_bank0/lres_valid`` to
``bank_ans_credit[3]_reg/D``).

Excerpts of the release run
---------------------------

Worst setup, func at SS (``timing/func/SS/setup.rpt``, ns), data side:

.. code-block:: text

   u_bank0/core_clk (spine)                                   0.3032
   u_bank0/scan_out[3] (stlb_bank)        0.4234 in the bank's view   0.7266
   scan_out[3] (out), through the top's buffers                        1.0324 arrival
   reference register's clock + period - uncertainty - 0.500 output delay   1.0346 required
   slack (MET)                                                         0.0021

Worst hold, func at FF (``timing/func/FF/hold.rpt``, ns), a scan path between
two leaves of the register tree:

.. code-block:: text

   u_large.plru_q[162]_reg/CLK   (clkbuf_leaf_97_core_clk_regs)   0.2364
   u_large.plru_q[162]_reg/QN    SDFHx1 LVT                       0.2672
   hold17301/Y                   BUFx2 RVT                        0.2828
   u_large.plru_q[152]_reg/SI                                     0.2829 arrival
   u_large.plru_q[152]_reg/CLK   (clock_leaf_pad_55, clkbuf_leaf_96_core_clk_regs)  0.2803
   + uncertainty 0.0080, - reconvergence pessimism 0.0133, + hold 0.0052   0.2803 required
   slack (MET)                                                    0.0026

Congestion after the route stage's last global route (``5_route.log``):
usage 14.3% on M2, 22.7% on M3, 7.9% on M4, 17.4% on M5, 6.8% on M6, 9.4% on
M7, 14.1% in all, no overflow on any layer; the detailed router ended with 0
markers.

Static drop (``ir/VDD.log``, ``ir/VSS.log``): VDD worst 14.2 mV (2.02%),
average 0.88 mV; VSS worst 13.2 mV; total power 0.166 W.
