make signoff from an empty build, first run
===========================================

Run ``make_signoff_v1``: ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=12
BANK_SIGNOFF_JOBS=5`` in a clean checkout with an empty ``build/``, scripts of
commit 84e4c9d (the run started at 405fe09; the checkout moved to 84e4c9d
before the top's floorplan stage, and the two differ only in the top's SDC,
which no bank stage reads, and in scripts that the run does not call). It
rebuilt both levels from synthesis to GDS and hand-off views, ran ``signoff
run`` at the bank and at the top, and then every own check.

Result
------

* ``stlb_bank``: SIGNOFF PASS, 29 checks (19 minutes, 5 jobs). Setup +8.7 ps
  at SS, hold +5.7 ps at FF, static drop 0.245%, 31.49 mW, skew 40.8 ps,
  coverage 100% and 100%, mutants 93.3% and 95.0% control, DRC 0 on its 38
  sampled windows, LVS clean.
* ``stlb``: SIGNOFF FAIL on ``slack`` alone (36 of 39 items), every other
  check passing, ``record`` included:

  - ``output_setup/func/SS``: -9.9 ps, ``u_bank0/scan_out[3]`` to
    ``scan_out[3]``;
  - ``hold/func/FF`` and ``hold/shift/FF``: -3.2 ps, ``walk_fill_id[1]`` to
    ``u_walk.u_fill_input.beat[114]_reg/D``.

  The clock slew passed at 59.998 ps at TT against 60 ps
  (``u_walk.u_fill_input.beat[435]_reg/CLK``).
* Own checks: all pass. Scan shift 4 of 4 chains at the bank and 20 of 20 at
  the top, reset simulation 8 passed, flat timing in both modes at SS and FF
  (func setup +8.7 ps at SS, hold +5.3 ps at FF, insertion 532.1 ps at SS,
  skew 97.0 ps at SS and 79.4 ps at FF), SLVT 3.0% and 4.1%, floorplan and
  scan rules on both final databases.
* Wall time 9,631 s. From 15:12 a second run (``make_signoff_v2``) shared the
  machine, and this run's remaining steps (the top's sign-off from its ninth
  minute, and the own checks) ran at a lower priority.

Stage times: bank synthesis 37 s, placement 174 s, clock tree 150 s, route
2,098 s, ECO 75 s, finish 69 s; top placement 275 s, clock tree 337 s, route
2,300 s, ECO 91 s, finish 104 s. The bank's route figures equal those of its
earlier layout routed at 6 threads (run ``stlb_bank_route_v2``: +24.6 ps of
setup at global route, 25,448 cells); once extracted, this run's ECO read
+8.7 ps at SS where the earlier layout's read +4.6 ps. The top's layout is
new: 33,773 cells against 33,985 in the third top run.

Causes
------

Setup at ``scan_out[3]``. The launch and the arrival, 1,054.7 ps, were the
same in the flow's ECO and at sign-off; the required time was not. The top's
port budgets count from the mean clock arrival (``at_mean_arrival`` in the
SDC), which picks the register nearest the mean from the arrivals that it
finds. Sign-off reads the parasitics first and picked
``u_walk.u_stage2.victim[1]_reg`` (468.7 ps at SS). The route, ECO and finish
stages read the SDC before any parasitics and picked
``u_response.l2_replay_q_reg``, 9.1 ps later once extracted, so the ECO read
-1.0 ps and stopped there: every cell on the path was already SLVT. The
same ordering had been found and fixed in the flat timing script.

Hold at ``walk_fill_id[1]``. The same reference, at FF: the ECO read +1.1 ps
where sign-off read -3.2 ps.

Clock slew. The leaf ``clknet_4_6__leaf_u_walk.u_fill_input.g_place[0].place_clk``
(14 flops within 14 um, its driver 45 um away) came out at 62.3 ps at SS
once extracted, while the clock stage's report read at most 58.1 ps on any
pin. The stage cut a net only above 60 ps by its estimate.

Fixes (commits a0afc71 and 421e815)
-----------------------------------

* Route, ECO and finish read the SDC again once parasitics are in, and the
  parasitics after it, as sign-off does. The ECO stage alone, run again on
  this layout's routed database with the fix, read -9.4 ps at SS on the same
  path (sign-off -9.9 ps; the rest comes from one reference register for both
  corners), and -3.0 ps of hold at FF before its hold swaps.
* The top repairs setup to 50 ps at global route in place of 30 ps: the
  estimate puts the clock 16 to 27 ps late at the top's register leaves
  (``runs/stlb_gr_correlation.rst``), which does not cancel where a bank
  launches, as on the failing path.
* The clock stage cuts a net above 50 ps of sink slew by its estimate, in
  place of 60 ps.

Run ``make_signoff_v2`` started at a0afc71 and moved to 421e815 before the
top's floorplan stage; the clock stage's change is confined to the top's
branch. The bank's clock stage, run again alone at 421e815 on that run's bank
scan database, wrote a database identical byte for byte to the run's own, so
the run's bank is what 421e815 builds.
