make signoff on the second build, top from its route stage (unfinished)
======================================================================

Run ``make_signoff_v3``: ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=12
BANK_SIGNOFF_JOBS=5`` at commit 41e7b86 on the build folder of run
``make_signoff_v2``. The bank's clock stage ran again (its script had changed
in the top's branch) and wrote a database identical byte for byte to the
earlier one. The bank's route stamp had been rewritten by hand with the new
route script's checksum, its date kept, because the route edits are confined
to the top's branch; a run of the bank's route at 41e7b86 in a scratch folder
at 8 threads reached global route with the same figures (+16.6 ps of setup,
+8.3 ps of hold after repair) and was stopped there, so the bank's route is
not shown identical. The bank's finish stage also ran again, from a make
quirk mended in d6c2a39, and rewrote the same layout. The top ran from its
route stage.

The run was stopped before sign-off, while it wrote the top's views; its
finish and stream stages had ended. The figures below are the flow's own, from its global route and from the ECO
stage's extraction, which on the second layout read the same slack and slew as
sign-off on the same pins.

.. list-table::
   :header-rows: 1

   * - figure
     - ``make_signoff_v2`` (15 ps hold margin)
     - ``make_signoff_v3`` (22 ps, slew repair with scan_en released and again after setup repair)
   * - slew repair before setup repair
     - 222 buffers
     - 227 buffers in 155 nets, 16 resized (165 violations)
   * - hold endpoints repaired, hold buffers
     - 447, 384
     - 4,436, 4,187
   * - global route after repair, setup / hold
     - +18.5 / +9.6 ps
     - +9.3 / +10.7 ps
   * - detailed route markers by pass
     - ..., 564, 16, 0
     - 5,667, 918, ..., 2, 0
   * - cells after routing
     - 33,769
     - 37,578
   * - ECO before: setup, hold at FF, slew pins
     - -16.5 ps, -4.2 ps, 17
     - -32.3 ps, -0.3 ps, 2
   * - ECO after: setup, hold at FF, slew pins
     - +19.8 ps, -0.9 ps, 6
     - +26.3 ps, +2.9 ps, 2
   * - clock slew at SS, worst, after the ECO
     - 54.4 ps
     - 51.5 ps

By the flow's extraction the third build meets setup and hold and leaves two
slew pins, where the second left six and -0.9 ps of hold. It does so with
4,187 hold buffers against 384, the count that the closure work had brought
down from 5,014, and the route stage took about 80 minutes in place of 40,
most of it in hold repair, where each buffer reroutes incrementally. A hold
margin only on the SRAMs' data pins, the paths that the ECO cannot swap,
would be the narrower fix; it was not tried.

The two slew pins, read on the ECO's extraction at SS: ``u_bank3/req_fill_data[50]``
at 353.7 ps (338.5 ps on the second build) and ``_37207_/A1`` at 352.0 ps,
against 320 ps. The scan-enable tree's trunk no longer appears. The second
slew repair after the setup repair did not reach the bank input, so its
estimate at global route must be well under the extraction on that 128 um net;
that net's estimate was not examined when this run was stopped.

Both nets, examined afterwards on this run's final database (``6_final.odb``
and the flow's SS extraction, ``6_final_slow.spef``, read in an OpenROAD
session of our own; the global-route estimate from a new ``global_route`` on
the same netlist with the kit's layer values):

.. list-table::
   :header-rows: 1

   * - net
     - driver, loads, route
     - wire C, estimate / extracted
     - slew at the load, estimate / extracted
   * - ``net14882``
     - BUFx3 (SLVT) at (76, 198) um; ``u_bank2`` and ``u_bank3/req_fill_data[50]`` at (79, 188) and (79, 70); 122 um of M3, 31 of M4, 5 of M5
     - 25.7 / 32.2 fF
     - 223.2 / 340.9 ps
   * - ``net15611``
     - BUFx2 (SLVT) at (76, 88) um; ``_37207_/A1`` at (76, 209)
     - 23.7 / 30.9 fF
     - 222.3 / 333.1 ps

Both are one long M3 run from a small driver, where the wire's RC and its
coupling, 25% to 30% above the estimate on these two nets, set most of the
slew. The route stage's slew repair works to 35% of slew in hand and saw both
near 210 ps. Commit 5cce49a buffers every wire over 100 um at the top.
