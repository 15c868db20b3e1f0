make signoff with the beat queue's inputs off its gates and flags, and the banks at their budgets in the top's flow
================================================================================================================

Run ``make_signoff_v13``: ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8
BANK_SIGNOFF_JOBS=4`` in a clean checkout of 6b0f5f6. Against
``make_signoff_v12`` it changes:

- the beat queue's clock gate enables (4385758): the gate of the free place at
  the write pointer opens in every cycle in which ready is high, so the
  enables come from registers alone;
- the beat queue's ownership flags, count and ready (a4237f5, 6b0f5f6): the
  walk table registers, at every edge, which walks own beats; a place reads its
  beat's bit of that register in the cycle after the take, and the push only
  chooses between two precomputed outcomes of the count and ready;
- the top's placement, clock tree and routing stages time the banks at their
  port budgets (b7524a5, bd7f663): each bank output's arc and input's setup
  check is set from the bank's budget reference and the port's outside budget,
  with 10 ps more (``constraints/stlb.bank_budget.tcl``).

The bank's build comes from run ``bank_v13`` (``make bank-final bank-views``
at 8 threads from an empty ``build/`` in a clean checkout of 32d7f77), copied
into this checkout's ``build/``. None of the bank's inputs differ between the
two commits but the top's RTL, which the bank's synthesis reads and leaves out:
its synthesis ran again to the same netlist, and make found every later stage
of the bank up to date by its inputs' content, so no stamp was renewed by hand.
The bank was signed off again in this run. The top was built from synthesis on.

.. list-table::
   :header-rows: 1

   * - step
     - bank
     - top
   * - route stage
     - 1,695 s (``bank_v13``), 0 markers
     - 2,296 s, 0 markers, 0 congested cells; repair after global routing
       ended at +38.3 ps (with the banks at their budgets; -44.2 ps on
       ``top_budget_v13`` and -6.7 ps on ``make_signoff_v12``), hold repair
       to +15.0 ps; the stage's last estimate -7.1 ps, with the banks at
       their budgets
   * - ECO
     - 62 setup swaps, setup -5.7 to +19.4 ps at SS (``bank_v13``)
     - 6 spine and 3 setup swaps, setup +8.5 to +27.3 ps at SS, hold FF
       +8.7 ps, 0 slew pins
   * - sign-off
     - SIGNOFF PASS, 29 checks: setup +19.4 ps func SS, hold +6.2 ps func FF,
       static drop 0.271% (1.90 mV), 31.50 mW, clock slew 20.4 ps, skew
       31.2 ps, port skew 20.1 ps, coverage 100% / 100%, mutants 93.3% /
       95.0%, record within 2%
     - SIGNOFF FAIL on ``slack`` alone: setup +27.3 ps at func SS and hold
       +8.7 ps at func FF, every item met, and the check failed because
       ``signoff/pending`` still listed the setup miss of
       ``make_signoff_v12``; ``record`` open under its pending row. 28 checks
       passed, among them DRC (0 judged markers, the default draw, 1,844 s),
       LVS, equivalence, gate-level bench, ``electrical``, static drop 2.02%
       (14.2 mV), 166.4 mW, clock slew 42.7 ps, skew 57.9 ps, port skew
       24.6 ps, coverage 99.1% / 98.5%, mutants 100% / 100%
   * - cells, cell area, utilization
     - 25,484 placed, 3,611.0 um2, 55.5%
     - 36,888 placed, 5,141.5 um2, 71.7%; 30,089 synthesized, 4,856 flops

Run ``so_record_v13`` then ran the top's whole sign-off again on this layout,
with ``signoff/pending`` emptied and ``--record`` (``signoff run
signoff/stlb.toml --record -j 10``, its own ``--out``): SIGNOFF
PASS, 29 checks, with ``slack`` at 39 of 39 items (setup +27.3 ps func SS,
hold +8.7 ps func FF) and DRC in 1,607 s; ``record`` wrote 18 figures to
``runs/signoff.csv`` and was therefore not compared in that run (cell area
5,141.5 um2 against 4,948.5 before, synthesized cells 30,089 against 28,167,
exceptions 15 against 17, excepted endpoints 1,486 against 1,476, wire length
492,018 against 476,883 um, setup slack 27.3 ps against 1.5 ps).

Own checks (run ``own_checks_v13``, ``make -k -j4 own-checks NUM_THREADS=4``
in the same checkout and ``build/``, started once the top's sign-off had
written its parasitics; ``make signoff``'s own serial pass of them was stopped
after the top's sign-off):

- flat timing passes in both modes at SS and FF: func setup +19.4 ps at SS
  and +215.8 ps at FF, hold +17.5 ps at SS and +5.7 ps at FF; shift setup
  +504.7 and +796.8 ps; insertion 447.6 to 507.5 ps at SS (skew 59.9 ps),
  275.1 to 326.4 ps at FF (skew 51.4 ps);
- the port-budget check passes on all 41 ports: least margin 17.5 ps
  (``req_page``, 772.5 ps against 790), then ``req_fill_data`` 31.5 ps,
  ``req_fill_poisoned`` 35.7 ps, ``req_kind`` 37.2 ps, ``req_fill_kind``
  39.7 ps and ``walk_valid`` 45.5 ps; ``lres_hit`` takes 632.7 ps against 750
  (787.0 on ``make_signoff_v12``), ``lres_valid`` 661.7 against 770,
  ``parked`` 623.4 against 810 and ``retry_room`` 449.8 against 600;
- scan shift through the bank's 4 chains and the top's 20, the four-state
  reset simulation (8 passed), the APB bench (1,309 to 1,311 passed at each of
  three phases) and the walk unit bench (855 passed), the SLVT share (2.9% and
  6.3%) and the floorplan and scan rules pass.

Two stopped trials led to this run, both on ``bank_v13``'s build:

- ``top_budget_v13`` (bd7f663, the gate enables off the inputs and the banks
  at their budgets): placement +15.2 ps at SS; the clock stage -36.2 ps on
  ``u_bank0/scan_in[2]`` (a long wire that routing buffers, as on earlier
  layouts); repair after global routing ended at -44.2 ps on
  ``u_walk.u_fill_input.owned[2]_reg/D``: ``walk_fill_id[1]``, at its 555 ps
  budget, through ten levels of the walk table's lookup, into a register
  clocked about 100 ps before the budget's reference once the derates are
  counted (-70.2 ps by estimate after the clock stage). Stopped in detailed
  routing.
- ``top_owned_v13b`` (a4237f5, the lookup indexed by the beat's ID last):
  the clock stage's estimate gave ``owned[1]`` -27.0 ps, ``fill_ready_q``
  -39.7 ps and ``count[2]`` -39.4 ps (``walk_fill_kind[1]`` through the push
  into the count's adder and the ready compare). Stopped after the clock
  stage; 6b0f5f6 took the inputs off the flags, count and ready.

On 6b0f5f6 the clock stage's estimate had no beat queue register among the
worst paths; its worst were the bank scan inputs above and
``u_walk.u_stage2.victim[40]_reg/D`` (-30.0 ps, from a beat's stored ID
through the head's lookup), which the route stage's repair took to positive
slack.
