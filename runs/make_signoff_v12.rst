make signoff on the mended walk table, with the top's slew repair run twice
==========================================================================

Run ``make_signoff_v12``: ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8
BANK_SIGNOFF_JOBS=4`` in a clean checkout of 73292e5 (the top bench's
``late_beats`` test and ``signoff/pending`` of 524efc0 were pulled into it
before the top's sign-off began; neither is an input of a layout stage). Against
``make_signoff_v11`` it changes two things:

- the walk table (a7c93c4): a walk whose poisoned final beat has had its slot
  owns no beat until it is issued again;
- the route stage (59d8f99): the top's slew repair after setup repair runs
  twice, so that the net of a buffer that a fanout split inserts is repaired
  too.

The bank's RTL, constraints and flow steps are those of ``make_signoff_v11``:
the bank synthesized again to the same netlist (byte for byte), and
``flow/route.tcl`` changed only in a step that runs at the top. So the bank's
stages from floorplan on were taken from ``make_signoff_v11``'s build (same
thread count), with its route stamp renewed for the new ``flow/route.tcl``;
``make bank-views`` then found nothing to do. The bank was signed off again in
this run. The top was built from synthesis on.

.. list-table::
   :header-rows: 1

   * - step
     - bank
     - top
   * - route stage
     - from ``make_signoff_v11`` (3,963 s, 0 markers)
     - 5,242 s, 0 markers, 0 congested cells; the second slew repair found
       13 violations and no fanout violation, and the third none; repair
       after global routing ended at -6.7 ps (+29.0 ps and then -145.5 ps
       after the second slew repair in ``make_signoff_v11``); the stage's
       last estimate -25.3 ps
   * - ECO
     - from ``make_signoff_v11``
     - 3 spine and 71 setup swaps; setup -16.3 to -14.3 ps, hold FF +2.2 ps,
       0 slew pins
   * - sign-off
     - SIGNOFF PASS, 29 checks: setup +19.5 ps func SS, hold +7.8 ps func
       FF, static drop 0.271% (1.90 mV), 31.50 mW, clock slew 20.9 ps, skew
       31.1 ps, port skew 20.4 ps, coverage 100% / 100%, mutants 93.3% /
       95.0%, record within 2%
     - SIGNOFF FAIL on ``slack`` alone: setup -14.2 ps at func SS, 4 of
       11,472 endpoints, 50.8 ps in all; ``record`` open (exceptions 15
       against 17, excepted endpoints 1,486 against 1,476, wire length
       488,520 against 476,883 um). 28 checks passed, among them
       ``electrical`` (worst data slew 273.1 ps at SS against 320), hold
       +2.2 ps func FF, DRC 0 judged markers on the default draw (245 of
       1,225 windows), LVS, equivalence, gate-level bench, static drop 2.02%
       (14.2 mV), 165.4 mW, clock slew 51.2 ps, skew 63.4 ps, port skew
       35.9 ps, coverage 99.1% / 98.4%, mutants 100% / 100%
   * - cells, cell area, utilization
     - 25,484 placed, 3,611.0 um2, 55.5%
     - 35,386 placed, 4,987.1 um2, 71.6%; 28,506 synthesized

The slew repair holds: the top's ``electrical`` check passes in both modes at
every corner, where ``make_signoff_v11`` left 65 pins of one net over the limit.

The setup miss is on the four clock gates of the walk unit's beat queue
(``u_walk.u_fill_input.g_place[0..3].u_gate.u_icg/ENA``), from the input
``walk_fill_kind[1]``. The input's budget puts its arrival at 555 ps after
the clock at the register nearest the mean arrival (461 ps at SS), that is at
1,016 ps, and 318 ps of top logic, every cell of it already SLVT, bring it to
the gates' enables at 1,334 ps. The gates' clock arrives at 284 ps, 176 ps
before that reference, since they sit above the subtrees they gate. The clock
stage's move of each gate below its first buffer (fc3937f) holds, and is
included in those figures. The ECO stage swaps flavors only and found nothing
left to swap on these paths. A trial on this run's final database, by hand in
OpenROAD on the SS parasitics, moved the five clock buffers that feed only
these gates (the leaf buffer and each gate's own buffer, all LVT) to RVT: the
gates' enables went from -14.2 to -1.6 ps at worst, so the fix needs more than
that; no change was made.

Own checks (run ``own_checks_v12``, ``make -k -j4 own-checks`` in the same
checkout and ``build/`` after the top's sign-off; ``make signoff``'s own
serial pass of them was stopped in flat timing, after its scan shift checks
had passed at both levels):

- flat timing fails at func SS: setup -21.4 ps on the same four gate enables
  (hold +20.0 ps); it passes at func FF (setup +164.6 ps, hold +2.2 ps) and in
  shift at SS and FF (setup +475.9 and +785.5 ps, hold +20.0 and +2.2 ps);
  insertion 431.1 to 508.1 ps at SS (skew 76.9 ps), 265.3 to 323.5 ps at FF
  (skew 58.2 ps);
- the port-budget check fails on five ports: ``lres_hit`` 787.0 ps against
  750, ``lres_valid`` 793.9 against 770, ``parked`` 824.0 against 810,
  ``req_fill_kind`` 625.5 against 600 and ``retry_room`` 613.9 against 600;
  every flat bank-port path keeps positive setup slack, at least 19.4 ps
  (``u_bank3/lres_hit``);
- scan shift through the bank's 4 chains and the top's 20, the four-state
  reset simulation (8 passed), the APB and walk unit benches (855 passed),
  the SLVT share (2.9% and 4.7%) and the floorplan and scan rules pass.
