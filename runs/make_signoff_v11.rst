make signoff with per-port bank budgets and clock gates below their first buffer
===============================================================================

Run ``make_signoff_v11``: ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8
BANK_SIGNOFF_JOBS=4`` from an empty ``build/`` in a clean checkout of
fc3937f, on the RTL with the three mends made after release 1.0. Against
``make_signoff_v10`` it changes two things:

- the bank's port budgets, now set port by port from both sides of
  ``make_signoff_v10``'s flat run (cfdcece; specification, Partition
  budgets);
- the clock stage (fc3937f): every clock gate of the top in SLVT before the
  tree, and each gate whose enable has under 100 ps of setup slack after the
  tree moved below the one buffer that its output feeds, so that its clock
  comes one buffer later. Only the fill input's four gates qualified.

Its own checks were run from a second checkout of the same commit on the
run's ``build/`` while the top's sign-off was still running (run
``own_checks_v11``); ``make signoff``'s own pass of them was stopped once that
run had finished, and ``make signoff`` with it.

.. list-table::
   :header-rows: 1

   * - step
     - bank
     - top
   * - clock stage
     - setup +16.0 ps at SS by estimate, skew 75.9 ps
     - the four gates' enables at -138 to -90 ps right after the tree; 6 root
       delay buffers; worst setup -35.7 ps at SS by estimate
       (``u_bank0/scan_in[2]``, an unbuffered wire that the route stage
       buffers; -53.3 ps on a gate enable in ``make_signoff_v10``)
   * - route stage
     - 3,963 s, 0 markers; setup +18.5 ps by estimate
     - 5,385 s, 0 markers, 0 congested cells; repair after global routing
       ended at +29.0 ps (``u_walk.u_fill_input.owned[3]_reg/D``); the
       stage's last estimate read -133.0 ps
   * - ECO
     - 53 swaps; setup -7.5 to +19.5 ps, hold FF +7.8 ps
     - 2 spine and 128 setup swaps; setup -115.9 to +6.1 ps, hold FF
       +7.9 ps; 65 pins still over the slew limit
   * - sign-off
     - SIGNOFF PASS, 29 checks: setup +19.5 ps func SS, hold +7.8 ps func
       FF, static drop 0.271% (1.90 mV), 31.50 mW, clock slew 20.9 ps, skew
       31.1 ps, port skew 20.4 ps, coverage 100% / 100%, mutants 93.3% /
       95.0%
     - SIGNOFF FAIL on ``electrical`` (below) and ``slack``, whose only
       failure was ``make_signoff_v10``'s pending setup row, under which
       nothing failed; ``record`` open. 27 checks passed: setup +6.2 ps func
       SS (``scan_in[6]`` into ``u_bank1``), hold +7.9 ps func FF, DRC 0
       judged markers on the default draw, static drop 2.02%, 165.7 mW,
       clock slew 49.3 ps, skew 41.3 ps, coverage 99.1% / 98.4%, mutants
       100% / 100%
   * - cells, cell area, utilization
     - 25,484 placed, 3,611.0 um2, 55.5%
     - 36,850 placed, 5,096.2 um2, 71.5%

The fill input's clock gates no longer bind: the stage-two estimate and
sign-off put the worst setup path elsewhere, and the slack check's only
failure was the pending row left from ``make_signoff_v10``, which this
commit's ``signoff/pending`` no longer has.

The top's electrical check fails on one net: ``net19004``, driven by
``fanout19005``, a ``BUFx2_ASAP7_75t_SL`` that the route stage's fanout repair
(64 loads at most at the top) left on 64 loads. Once extracted it carries
65.3 fF and its far loads see 420.5 ps of slew at SS against the 320 ps
limit (65 pins; 28 pins at TT, 336.6 ps). The ECO stage swaps flavors only,
and this cell is already SLVT. A trial on this layout's routed database
sized the driver up (the ECO's parasitics chose ``BUFx4`` to bring every pin
within the limit) and routed its two nets again: the detailed router's first
pass over the whole top had reached 20% after 11 minutes when it was stopped
to keep memory for the sign-off run beside it, so no result came of it.

Own checks (run ``own_checks_v11``, ``make -k -j3 own-checks``): flat timing
passes in both modes at SS and FF (func setup +9.7 ps at SS, hold +7.8 ps at
FF; insertion 459.2 to 538.5 ps at SS, skew 79.3 ps), scan shift passes
through the bank's 4 chains and the top's 20, the reset simulation, both unit
benches, the SLVT share (2.9% and 6.4%) and the floorplan rules pass. The
port-budget check fails: the top takes 771.7 ps on ``lres_hit`` against 750
and 772.8 ps on ``lres_valid`` against 770 (733.3 and 734.3 ps on
``make_signoff_v10``'s layout, from which the budgets were set). The bank's
side of those ports fell by about as much, and their flat paths keep 34.6 ps
of setup slack at least.
