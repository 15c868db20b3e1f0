make signoff on the mended RTL and the bank's new port budgets
==============================================================

Run ``make_signoff_v10``: the first layout of the RTL with three mends made
after release 1.0 (beats judged against the walk table at the edge at which
they are taken, APB transfers that meet a core reset decided by one side, and
bank port budgets by group from the top's side on release 1.0's layout). The
bank was built through its views by ``make bank-final bank-views
NUM_THREADS=8`` in a clean checkout of 155554b, whose bank RTL, flow and
constraints are those of the run's final commit. The checkout was then moved
to 1be5473 and ``make signoff NUM_THREADS=12 SIGNOFF_JOBS=12
BANK_SIGNOFF_JOBS=3`` was run in it. The bank's synthesis and floorplan ran
again there (their stamps include the top's RTL and the floorplan script) and
gave the same netlist and database, so none of the bank's later stages ran
again. A first ``make signoff`` at b62e2b1 stopped in the top's floorplan:
synthesis now shares one OR of ``core_rst_n`` and ``scan_mode`` between the
core's and the APB side's reset synchronizers, so the net that
``flow/floorplan.tcl`` looked up by name was gone. 1be5473 finds the gate from
the synchronizer's clear pins instead and fixes the same 7 cells beside the
reset pin as before.

.. list-table::
   :header-rows: 1

   * - step
     - bank
     - top
   * - clock stage
     - setup +15.2 ps at SS by estimate, skew 75.9 ps
     - setup -53.3 ps at SS by estimate, skew 161.2 ps; the stage-two SRAMs
       tapped from a register leaf arrive at 572.5 ps against 342.6 to
       375.4 ps for the registers before the root delay
   * - route stage
     - 4,241 s, 0 markers, 0 congested cells
     - 4,013 s, 0 markers, 0 congested cells; setup -56.3 ps, TNS
       -2,794 ps at SS, hold +6.4 ps at FF by the stage's last estimate
   * - ECO
     - setup +16.0 ps, hold FF +8.1 ps
     - 4 spine buffers to SLVT (``u_bank0`` 294.1 to 276.7 ps at SS), 164
       setup and 1 hold swaps; setup -35.7 ps (TNS -115.8 ps) and hold FF
       +3.3 ps by the stage's extraction, 0 slew pins
   * - sign-off
     - SIGNOFF PASS, 29 checks: setup +10.4 ps func SS, hold +6.3 ps func
       FF, static drop 0.291% (2.04 mV), 31.49 mW, clock slew 21.4 ps, skew
       27.3 ps, mutants 93.3% / 95.0%
     - SIGNOFF FAIL on three checks, 27 passed. ``slack``: setup -31.6 ps
       at func SS (TNS -99.5 ps, 4 of 11,416 endpoints), hold +3.4 ps.
       ``exceptions``: two bounds of the shift constraints matched no path.
       ``record``: cell area, synthesized cells, wire length, excepted
       endpoints and setup moved from ``runs/signoff.csv``. DRC 0 judged
       markers on the default draw, static drop 2.02%, 165.5 mW, clock slew
       50.1 ps, skew 67.3 ps, port skew 18.9 ps, coverage 99.1% / 98.4%,
       mutants 100% / 100%
   * - cells, cell area, utilization
     - 25,427 placed, 3,606.8 um2, 55.4%
     - 37,109 placed, 5,128.3 um2, 71.5%

The bank meets its new budgets (request inputs 750 ps outside, lookup results
750, walk request outputs 910, status outputs 800) with setup +10.4 ps at SS.

The top misses setup. The worst path at the clock stage runs from the input
``walk_fill_kind[0]`` (555 ps after the registers' mean clock) through the
beat queue's push decode to the enable of ``u_walk.u_fill_input.g_place[1]``'s
clock gate. The clock gate is fed by the tree that serves the clock
gates, whose leaf reaches it at 313 ps at SS, while the registers' tree,
after the clock stage put 6 delay buffers at its root to meet the banks,
arrives at 495 to 533 ps. The enable therefore has about 190 ps less than a
register's data input at the same place, and the path was short by 53.3 ps
there and 35.7 ps after the ECO, whose swaps found no faster cell on it. The
push decode is the same as before the mends; on the layouts of
``make_signoff_v7b`` and ``make_signoff_v9`` the top met setup with +12.9 and
+5.4 ps. The ECO stage adds no buffer and moves no cell, so it cannot mend a
path of this kind.

The ``exceptions`` failure came from the APB mend. ``core_rst_n`` now reaches
only the clear pins of reset synchronizers, which ``scan_mode`` holds off in
shift, so the shift constraints' maximum delay and hold false path from the
resets matched no path. 9fac363 removes them, and ``signoff run --only
exceptions,sdc,constrained`` on this layout with that file passes (run
``so_exc_v10``).

The sign-off's setup report at func SS::

  Startpoint: walk_fill_kind[0] (input port clocked by core_clk)
  Endpoint: u_walk.u_fill_input.g_place[1].u_gate.u_icg
    -0.0316   slack (VIOLATED)
  (also g_place[2] -0.0285, g_place[3] -0.0206, g_place[0] -0.0189)

``make own-checks`` (scan shift, reset, the two unit
benches, flat timing, SLVT share, floorplan rules) had not finished when the run was stopped, so this
layout has no figures from them.
