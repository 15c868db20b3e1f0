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
     - ``make_signoff_v7``, ``make signoff`` on an empty ``build/``
     - flow of commit 79e20e3
     - SIGNOFF PASS, 29 checks
   * - ``stlb_bank``
     - ``stlb_bank_release_v7``, ``signoff run --release``
     - the same
     - SIGNOFF PASS, 29 checks; setup +5.3 ps, hold +6.0 ps
   * - ``stlb``
     - ``make_signoff_v7b``, the same ``make signoff`` continued
     - commit 79e20e3 to the top's scan stage, f61d9e5 from its clock stage on
     - SIGNOFF PASS, 30 checks; setup +12.9 ps, hold +5.3 ps
   * - ``stlb``
     - ``stlb_release_v7``, ``signoff run --release``
     - the same
     - SIGNOFF PASS, 30 checks, setup +12.9 ps, hold +5.3 ps

The layout of the release is the bank of ``make_signoff_v7`` and the top of
``make_signoff_v7b`` with those banks streamed in, both built by ``make
signoff`` from an empty ``build/``. The run began at commit 79e20e3; its
top's clock stage stopped on a defect (a one-sink clock net halved into an
empty group), and the same checkout, moved to commit f61d9e5, ran ``make
signoff`` again, which ran the top from its clock stage on and both sign-off
runs (``runs/make_signoff_v7.rst``). No stamp was edited by hand.

The project's own checks on that layout, run by the same ``make signoff``,
all pass: scan shift through all 4 bank chains and all 20 top chains, the
four-state reset simulation (8 passed, 0 failed), flat timing of the top with
its banks in both modes at SS and FF (setup +5.3 ps at SS inside a bank, hold +5.3 ps at FF, insertion 448.9 to 509.6 ps at SS, skew 60.7 ps at SS and 57.9 ps at FF), the SLVT share (bank 3.0%, top 4.8%) and
the floorplan and scan rules. The README's table gives every figure with its
run.

The layout of the previous release candidate (the route of ``stlb_top_v4c``
with the ECO of a690a20, run ``stlb_release_v4d``, with the bank of
``make_signoff_v4``) also passes ``signoff run --release`` and every own
check; it was not built by one ``make signoff`` (``runs/stlb_top_v4d.rst``).

Hand-off set
------------

``make handoff`` builds both levels and assembles ``build/handoff/``: the
top's GDS with the banks' layout streamed in, its LEF, Liberty at SS, TT and
FF, netlist, SPEF at SS and FF, and SDC for ``func`` and ``shift``, and the
bank's GDS, LEF and Liberty views as the top read them. ``manifest.tsv``
gives each file's size, SHA-256, the commit and whether the tree was clean;
the set of the release was built at commit f61d9e5 with a clean tree, in the
build of ``make_signoff_v7b``, whose stages before the top's clock stage ran
at 79e20e3. The
pins are listed in *Pin order of Jekabpils-STLB*, and *Integrating
Jekabpils-STLB* gives the outline, clock insertion, resets, scan chains,
power and static drop.

Known open
----------

* The release's layout is one ``make signoff`` from an empty ``build/`` that
  was resumed once at a later commit. One ``make signoff`` from an empty
  ``build/`` at commit 744c0ff, whose flow is that of f61d9e5, has since run
  without a stop (``make_signoff_v9``, ``runs/make_signoff_v9.rst``): SIGNOFF
  PASS at both levels and every own check passing, on a layout of its own
  with less margin (top setup +5.4 ps, hold +4.1 ps at FF, flat skew
  77.3 ps at SS). That layout is not the release's; its release runs
  (``stlb_bank_release_v9``, ``stlb_release_v9``) give SIGNOFF PASS, and its
  top's DRC has had the default draw only.
* The detailed router did not repeat itself from one run to the next (the
  bank's route differed between runs with identical inputs to the stage), so
  a clean build makes another layout; the top's hold margin is +5.3 ps at FF.
* The lock's functional catch-all port budget times the scan ports in
  ``func`` too, while the architecture budgets scan in ``shift`` only.
* The top's DRC judges draws of 245 of its 1,225 windows. On this layout the
  default draw and two further ones (``--seed 2`` and ``--seed 3``, runs
  ``stlb_drc_seed2_v7b`` and ``stlb_drc_seed3_v7b``) found no judged marker
  and together covered 423 distinct windows; the other 802 were not judged.
* The power and static drop rest on the SRAMs' typical-only model and are
  estimates.
