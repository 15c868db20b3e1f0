Walk request port: registered ready
===================================

``walk_req_ready`` used to reach the walk request register's load term, and
through it the walk table's issue logic, before any flop. Its path was the
second worst of the top's placement (27.2 ps), starting from its 555 ps input
budget. ``stlb_walk_issue`` now registers it beside the pin in ``ready_q``,
with no reset so that no gate stands before the flop.

A transfer at edge E is then seen only in the cycle after E. The request
register cannot drop its valid at E without the ready, so the output is its
flop masked by ``offered_q & ready_q``, which is low in the cycle after a
transfer. The next request is loaded at E+1, so the walker sees
``walk_req_valid`` low for one cycle between back-to-back requests, and no
request can be taken on two edges running. ``event_walk`` is the same term,
and keeps its timing against the counter.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/stlb.toml --only bench`` (4 jobs)
     - 15 of 15 passed, 88 s, 0.9234 lookups a cycle, hit latency 5, 0.1672 lookups a cycle on the stride run, VMID flush 266 cycles, each as before
   * - ``signoff run signoff/stlb.toml --only mutants`` (4 jobs)
     - 26 of 30 caught (all), 18 of 20 (control), 738 s, the same survivors as before
   * - walk unit bench (``tests/cases/stlb_walk_unit_tb.sv`` in Verilator)
     - 463 passed, 0 failed
   * - the same bench with the mask removed
     - ``walk request: valid low at the edge after a transfer`` fails at each back-to-back transfer
   * - ``scripts/reset_x_check.sh``
     - 8 passed, 0 failed

The walk unit bench had 14 failures before this change, because it used miss
queue entry 7, whose walks are not outstanding and whose beats are dropped. It
now uses entry 5, and a new check fails any transfer at the edge after another.

``walk_req_valid`` now has two gates between its flops and the pin besides the
reset gate. At placement its slack is 86.0 ps from ``ready_q`` and 61.9 ps from
``core_rst_n``, and ``walk_req_ready`` has 447.7 ps to ``ready_q``.
