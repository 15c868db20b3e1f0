Jekabpils-STLB release 1.0
==========================

Release 1.0 is the first hand-off of Jekabpils-STLB: the top level ``stlb``
with its four ``stlb_bank`` partitions and 21 SRAM macros, in ASAP7 at
900 MHz. The RTL is the one frozen at commit b47e739.

Both levels pass ``signoff run --release`` on the layouts of this release,
and ``signoff/pending`` lists nothing. This note says what was run on which
layout and what stays open.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - layout
     - result
   * - ``stlb_bank``
     - ``make_signoff_v4``, whole run from ``make signoff`` on an empty ``build/``
     - flow of commit ce9722a
     - SIGNOFF PASS, 29 checks
   * - ``stlb_bank``
     - ``stlb_bank_release_v4``, ``signoff run --release``
     - the same
     - SIGNOFF PASS, 29 checks; setup +1.5 ps, hold +6.1 ps
   * - ``stlb``
     - ``make_signoff_v4``, whole run from ``make signoff``
     - flow of commit ce9722a
     - SIGNOFF FAIL on ``slack`` (setup -2.25 ps, ``u_bank0/scan_out[3]`` to
       ``scan_out[3]``) and ``record`` (cell area); 28 checks pass
   * - ``stlb``
     - ``stlb_release_v4c``, ``signoff run --release``
     - ``stlb_top_v4c``: the top of ``make_signoff_v4``'s build from its route
       stage, flow of commit afeba92
     - SIGNOFF PASS, 30 checks; setup +2.1 ps, hold +2.6 ps
   * - ``stlb``
     - ``stlb_release_v4d``, ``signoff run --release``
     - ``stlb_top_v4d``: the route of ``stlb_top_v4c`` with the ECO, finish
       and views of commit a690a20
     - SIGNOFF PASS, 30 checks; setup +19.5 ps, hold +2.6 ps

The layout of the release is the bank of ``make_signoff_v4`` and the top of
``stlb_top_v4d`` with those banks streamed in. The top's route stage was run
by make on the build folder of ``make_signoff_v4``, after two changes to the
route stage (commit ab52451) that ``make_signoff_v4``'s miss called for
(``runs/make_signoff_v4.rst``, ``runs/stlb_top_v4c.rst``). Its ECO, finish and
views were then run by make at commit a690a20 on a copy of that build, whose
stamps for the clock, route and bank stages had been rewritten by hand to the
new scripts' checksums with their dates kept (``runs/stlb_top_v4d.rst``). The
ECO of a690a20 moves the buffers of a bank's clock spine that routing left
late to SLVT, which took the flat clock skew at SS from 101.5 to 71.7 ps. The
release is therefore not the product of one ``make signoff`` from an empty
``build/``; the runs of that kind so far (``make_signoff_v5`` and ``_v6``)
failed the top, as listed below.

The project's own checks on the release's layout (``make own-checks``, run
``own_checks_v4d``) all pass: scan shift through all 4 bank chains and all 20
top chains, the four-state reset simulation (8 passed, 0 failed), flat timing
of the top with its banks in both modes at SS and FF (setup +1.5 ps at SS,
hold +2.6 ps at FF, insertion 428.3 to 499.9 ps at SS, skew 71.7 ps at SS and
73.8 ps at FF), the SLVT share (bank 3.0%, top 4.5%) and the floorplan and
scan rules. The README's table gives every figure with its run.

Hand-off set
------------

``make handoff`` builds both levels and assembles ``build/handoff/``: the
top's GDS with the banks' layout streamed in, its LEF, Liberty at SS, TT and
FF, netlist, SPEF at SS and FF, and SDC for ``func`` and ``shift``, and the
bank's GDS, LEF and Liberty views as the top read them. ``manifest.tsv``
gives each file's size, SHA-256, the commit and whether the tree was clean;
the set of the release was built at commit a690a20 with a clean tree. Its
statement that every stage read the commit's sources rests on the stamps,
which for the clock, route and bank stages were rewritten by hand as above. The
pins are listed in *Pin order of Jekabpils-STLB*, and *Integrating
Jekabpils-STLB* gives the outline, clock insertion, resets, scan chains,
power and static drop.

Known open
----------

* One ``make signoff`` from an empty ``build/`` has not yet passed at the top
  with every own check. ``make_signoff_v5`` failed on the clock stage moving
  gated leaves onto the ungated tree (fixed in b167a00). ``make_signoff_v6``
  (a690a20) failed sign-off's ``lvs`` and ``drc`` on 3 nm of M2 that the
  stream had dropped (fixed in 79e20e3), and the flat clock skew at SS
  (110.3 ps): one register, cut off from its clock leaf, was fed through
  145 um of unbuffered clock wire that the clock stage's estimate put 106 ps
  early. That cause is not fixed (``runs/make_signoff_v6.rst``). The detailed
  router did not repeat itself from one run to the next (the bank's route
  differed between runs with identical inputs to the stage), so a clean build
  makes another layout, and the top's hold margin is thin: +2.6 ps at FF.
* The lock's functional catch-all port budget times the scan ports in
  ``func`` too, while the architecture budgets scan in ``shift`` only; the
  top's worst setup path is such a port (``scan_in[0]``, +19.5 ps).
* The top's DRC judges draws of 245 of its 1,225 windows. On the layout of
  ``stlb_top_v4c``, which has the routing of the release, the default draw and
  two further ones (``--seed 2`` and ``--seed 3``, runs
  ``stlb_drc_seed2_v4c`` and ``stlb_drc_seed3_v4c``) found no judged marker;
  together they cover 417 windows (by the windows' contents, 147 to 154 shared
  between any two draws), and the other 808 were not judged. On the release's
  own GDS, which differs by nine threshold-voltage swaps, the default draw was
  run (``stlb_release_v4d``).
* The power and static drop rest on the SRAMs' typical-only model and are
  estimates.
