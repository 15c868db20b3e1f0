make signoff from an empty build, second run
============================================

Run ``make_signoff_v2``: ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=12
BANK_SIGNOFF_JOBS=5`` from an empty ``build/`` (a second build folder), started
at commit a0afc71 and moved to 421e815 before the top's floorplan stage. The
only difference, the clock stage's slew threshold, is inside the top's branch;
the bank's clock stage run again at 421e815 wrote the same database byte for
byte. It carries the fixes of ``runs/make_signoff_v1.rst``: the flow reads the
SDC again once parasitics are in, and the top repairs setup to 50 ps at global
route.

Result
------

* ``stlb_bank``: SIGNOFF PASS, 29 checks. The bank's layout changed with the
  SDC read again at global route (repair saw its port paths against sign-off's
  reference): 16.6 ps of setup after repair at global route (24.6 ps before the
  edit), the ECO -9.7 ps before and +7.5 ps after 17 swaps. Sign-off: setup
  +7.5 ps at SS, hold +6.1 ps at FF, static drop 0.246%, 31.49 mW, skew
  41.2 ps, clock slew 21.0 ps at TT, coverage 100%, mutants 93.3% and 95.0%.
  Release run ``stlb_bank_release_v3`` on the same database: SIGNOFF PASS, 29
  checks (1,254 s).
* ``stlb``: the route stage read -37.1 ps of setup and -10.2 ps of hold at
  global route before repair, and +18.5 ps and +9.6 ps after it (1,300
  setup endpoints repaired, 384 hold buffers); detailed route ended with 0
  markers. The ECO read -16.5 ps of setup, -4.2 ps of hold at FF and 17 slew
  pins, and left +19.8 ps of setup, -0.9 ps of hold at FF and 6 slew pins
  after 56 swaps. Clock slew after the ECO: 54.4 ps at SS at worst, 1 pin
  over 50 ps. Sign-off, stopped after these two checks had reported:

  - ``slack``: FAIL, 37 of 39 items: hold -0.9 ps at FF in both modes,
    ``u_large.buffer_row_q[7]_reg/QN`` to ``u_large.u_large_ram0.u_ram/wd_in[7]``,
    3 endpoints. Setup passes.
  - ``electrical``: FAIL, 11 of 13 items: 6 pins over 320 ps of slew at SS,
    ``u_bank3/req_fill_data[50]`` at 338.5 ps and five loads of the
    scan-enable tree's trunk at 326 to 329 ps.

  The flow's ECO and sign-off now read the same slack and slew on the same
  pins.

Causes
------

Scan-enable slew. ``scan_enable_tree_1_1`` (``BUFx4f``, SLVT after the ECO)
drives 18 buffers of the tree's lower level over about 200 um of
half-perimeter, 44.5 fF of wire. The placement stage builds that level
without a span limit and leaves its long nets to ``repair_design``, which it
runs with ``scan_en`` and ``scan_mode`` released from case analysis. The route
stage ran ``repair_design`` with them held, and the resizer skips held nets.

Bank input slew. ``net14882``, from ``place14883`` (``BUFx3``, SLVT) at
x = 76, y = 198 um to ``u_bank2`` at y = 188 um and ``u_bank3`` at y = 70 um,
128 um of wire and 31.6 fF. The route stage repaired slew before the setup
repair, which then sized and buffered the paths of 1,300 endpoints; nothing
checked slew after it.

Hold into the 2 MB SRAMs. Three paths from ``u_large.buffer_row_q[*]_reg``
through one ``INVx1`` (RVT) into a data pin of ``u_large_ram0`` or
``u_large_ram1``, whose clock comes through a tap buffer 41 ps after the
flops' at FF and whose hold time is 50 ps with the 10% derate of its
typical-only view. The route stage repaired hold to 15 ps on the estimate, and
extraction took more than 15 ps off these paths; the ECO's hold phase found no
cell to swap on them (the inverter is already the slowest flavour, and the
flop's output has less than 25 ps of setup room). The same ECO with a 10 ps
room, tried on this routed database in a scratch folder, found none either.

Fixes (commit 41e7b86)
----------------------

* The route stage releases ``scan_en`` and ``scan_mode`` while
  ``repair_design`` runs, as the placement stage does.
* At the top it runs ``repair_design`` again after the setup repair.
* The top repairs hold to 22 ps at global route, the worst loss from global
  route to extraction measured on the second layout (21.9 ps,
  ``runs/stlb_gr_correlation.rst``), in place of its 5th percentile.

Every edit is inside the top's branch. So that the bank would not be routed
again for an unchanged sequence of commands, its route stamp in this build was
rewritten by hand with the new script's checksum and its date kept; the
bank's route at 41e7b86, run again in a scratch folder at the same 8 threads,
is compared with this build's in ``runs/make_signoff_v3.rst``.

Wall time to the top's ECO: about 102 minutes from the empty folder (15:12 to
16:54), with the first run's sign-off and own checks beside it at a lower
priority until 15:53.
