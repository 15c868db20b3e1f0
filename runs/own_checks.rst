Project checks and their failing inputs
=======================================

Each of the project's own checks was run once on the design and once on an
input made bad on purpose, to see it fail. The bad inputs were made under
``build/checks/`` and are not kept.

.. list-table::
   :header-rows: 1

   * - check
     - on the design
     - bad input
     - on the bad input
   * - ``scripts/reset_x_check.sh`` (four-state reset simulation in Icarus)
     - ``8 passed, 0 failed``
     - the invalidation unit's ``current_valid_q`` without its reset
     - ``3 passed, 5 failed``: ``lkp_ready``, ``walk_fill_ready``, ``inv_ready``, ``inv_done`` and one more unknown
   * - ``scripts/vt_share.tcl`` on the bank's clock-tree database
     - SLVT 632 of 25,410 cells, 2.5%, ``VT PASS``
     - every RVT cell swapped to its SLVT twin
     - SLVT 71.6%, ``VT FAIL``, exit 1
   * - ``flow/checks.tcl``, supplies, on the bank's placed database
     - every pin connected, once placement ends with ``global_connect``
     - the placed database as it was before that line
     - 5,434 supply pins of repair buffers off their nets, the stage stops
   * - ``flow/checks.tcl``, constrained endpoints
     - ``check_setup`` clean on both levels
     - the bank with only its clock constrained
     - every input and output reported unconstrained
   * - ``flow/checks.tcl``, constraint queries
     - every SDC query matches
     - ``get_ports nosuch_port``
     - ``get_ports nosuch_port matches nothing``, the read stops
   * - ``flow/checks.tcl``, macros
     - four bank macros legal
     - ``u_way0`` turned to R90
     - ``macro u_way0.u_ram is rotated (R90)``

A first version of the bad reset input, the invalidation ready flop without
its reset, did not fail: that flop's next value is forced to 0 by
``banks_ready`` during reset, so it comes out known. The check was then run
on the input above.

Later changes
-------------

``scripts/check_floorplan.tcl`` now also reads final databases: fill cells are
left out of utilization, and a scan flop's SI is traced back through the hold
buffers that repair puts on a chain. On the second bank's final database it
first read 93.4% utilization and 783 scan inputs from neither a flop nor a
tie (both from fill and hold buffers); after the change, ``FLOORPLAN PASS``.
Bad input: that database with one flop's SI moved to a NAND output, which
gave ``FAIL scan-input: 1 scan flops whose SI is neither tied low nor
chained``.

``scripts/flat_timing.tcl`` and the top's use of ``scripts/scan_shift_check.sh``
with the banks' netlist are new; their runs and bad inputs are in the runs
table (``flat_timing`` and ``scan_shift_top`` rows).

``scripts/bank_budget.py check``, run by ``make port-budget``, compares each
bank port's top side in a func SS port-budget log with the budget set in
force. On run ``budget_v10``'s log (make_signoff_v10's layout) against the
set taken from that log it gives ``BUDGET-CHECK PASS`` with 16.7 ps least
margin (``lres_hit``). Bad input: the same log with ``u_bank3/req_vmid[14]``'s
top side raised from 762.9 to 812.0 ps, which gave ``BUDGET-CHECK FAIL top
side over the bank's outside budget: req_vmid (812.0 ps against 810)`` and
exit 1.
