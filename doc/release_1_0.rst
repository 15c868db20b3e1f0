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

The layout of the release is the bank of ``make_signoff_v4`` and the top of
``stlb_top_v4c`` with those banks streamed in. The top was built by make from
its route stage onwards on the build folder of ``make_signoff_v4``, after two
changes to the route stage (commit ab52451) and one to the ECO (afeba92) that
``make_signoff_v4``'s miss called for (``runs/make_signoff_v4.rst``,
``runs/stlb_top_v4c.rst``). It is therefore not the product of one ``make
signoff`` from an empty ``build/``; the one such run at the release's flow
(``make_signoff_v5``) failed the top, as listed below.

The project's own checks on the release's layout (``make own-checks``, run
``own_checks_v4c``): scan shift through all 4 bank chains and all 20 top
chains, the four-state reset simulation (8 passed, 0 failed), flat timing of
the top with its banks (setup +1.5 ps at SS, hold +2.6 ps at FF, insertion at
most 529.7 ps), the SLVT share (bank 3.0%, top 4.4%) and the floorplan and
scan rules pass. The flat clock skew at SS does not: 101.5 ps against 100 ps
(84.1 ps at FF). On the layout of ``make_signoff_v4``, with the same clock
tree, it was 91.2 ps. The README's table gives every figure with
its run.

Hand-off set
------------

``make handoff`` builds both levels and assembles ``build/handoff/``: the
top's GDS with the banks' layout streamed in, its LEF, Liberty at SS, TT and
FF, netlist, SPEF at SS and FF, and SDC for ``func`` and ``shift``, and the
bank's GDS, LEF and Liberty views as the top read them. ``manifest.tsv``
gives each file's size, SHA-256, the commit and whether the tree was clean;
the set of the release was built at commit afeba92 with a clean tree. The
pins are listed in *Pin order of Jekabpils-STLB*, and *Integrating
Jekabpils-STLB* gives the outline, clock insertion, resets, scan chains,
power and static drop.

Known open
----------

* The flat clock skew at SS, 101.5 ps against 100 ps, as above.
* One ``make signoff`` from an empty ``build/`` at the release's flow has not
  yet passed. In the one run made (``make_signoff_v5``) the clock stage moved
  three leaves of a gated clock onto the ungated tree, and sign-off's
  equivalence check and gate-level bench failed the top; ``flow/cts.tcl``
  now leaves gated leaves in place. The release's layout passed both checks,
  so it is not affected. The detailed router did not repeat itself from one run to the
  next (the bank's route differed between two runs with identical inputs to
  the stage), so a clean build makes another layout, and the top's margins
  are thin: +2.1 ps of setup and +2.6 ps of hold.
* The top's worst setup path ends at ``scan_out[3]`` under the functional
  catch-all port budget, while the architecture budgets scan in ``shift``
  only.
* The ECO's setup phase works to 0 ps rather than its stated 5 ps (noted in
  ``flow/eco.tcl``).
* The top's DRC judges draws of 245 of its 1,225 windows. On the release's
  layout the default draw and two further ones (``--seed 2`` and ``--seed 3``,
  runs ``stlb_drc_seed2_v4c`` and ``stlb_drc_seed3_v4c``) found no judged
  marker; together they cover 417 windows (by the windows' contents, 147 to
  154 shared between any two draws), and the other 808 were not judged.
* The power and static drop rest on the SRAMs' typical-only model and are
  estimates.
