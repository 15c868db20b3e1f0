Jekabpils-STLB release 1.0
==========================

Release 1.0 is the first hand-off of Jekabpils-STLB: the top level ``stlb``
with its four ``stlb_bank`` partitions and 21 SRAM macros, in ASAP7 at
900 MHz. The RTL is the one frozen at commit b47e739.

Release 1.0 is not signed off. The bank passes its release run; the top does
not yet pass its whole run, and ``signoff/pending`` lists what it misses. This
note says what was run on which layout and what stays open.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - layout
     - result
   * - ``stlb_bank``
     - ``make_signoff_v2``, whole run from ``make signoff``
     - commit 421e815
     - SIGNOFF PASS, 29 checks
   * - ``stlb_bank``
     - ``stlb_bank_release_v3``, ``signoff run --release``
     - commit 421e815
     - SIGNOFF PASS, 29 checks
   * - ``stlb``
     - ``make_signoff_v1``, whole run from ``make signoff``
     - commit 84e4c9d
     - SIGNOFF FAIL on ``slack``: setup -9.9 ps at SS (``scan_out[3]``),
       hold -3.2 ps at FF (``walk_fill_id[1]``); every other check passed
   * - ``stlb``
     - ``make_signoff_v2``, stopped after ``slack`` and ``electrical``
     - commit 421e815
     - SIGNOFF FAIL on ``slack`` (hold -0.9 ps at FF, three paths into the
       2 MB SRAMs) and ``electrical`` (six pins over 320 ps of slew); setup
       met

Commit 41e7b86 changes the route stage for each of the second layout's
misses (``runs/make_signoff_v2.rst``). Its run (``make_signoff_v3``) reached
the ECO stage and no further: by the flow's extraction it meets setup and
hold and leaves two slew pins (``runs/make_signoff_v3.rst``). No top release
run (``--release``) was made on a layout of this revision.

The project's own checks passed on the first layout (``make_signoff_v1``):
flat timing of the top with its banks in both modes at SS and FF (setup
+8.7 ps, hold +5.3 ps, insertion 532.1 ps, skew 97.0 ps), scan shift through
all 20 chains, the four-state reset simulation, the SLVT share (bank 3.0%,
top 4.1%) and the floorplan and scan rules. They were not run on the second.
The README's table gives every figure with its run.

Hand-off set
------------

``make handoff`` builds both levels and assembles ``build/handoff/``: the
top's GDS with the banks' layout streamed in, its LEF, Liberty at SS, TT and
FF, netlist, SPEF at SS and FF, and SDC for ``func`` and ``shift``, and the
bank's GDS, LEF and Liberty views as the top read them. ``manifest.tsv``
gives each file's size, SHA-256, the commit and whether the tree was clean.
``make signoff`` builds it before its sign-off runs; the set of either layout
of this revision carries the misses above. The pins are listed in *Pin order
of Jekabpils-STLB*, and *Integrating Jekabpils-STLB* gives the outline, clock
insertion, resets, scan chains, power and static drop.

Known open
----------

* The top's hold at FF and data slew, as above, until a run of the current
  flow passes.
* No whole ``make signoff`` from an empty ``build/`` at the current commit has
  passed.
* The top's DRC judges a draw of 245 of its 1,225 windows. One further draw
  (``--seed 2``, run ``stlb_drc_seed2``) on the first layout found no judged
  marker; the two draws cover 339 windows. The third draw was not run.
* The power and static drop rest on the SRAMs' typical-only model and are
  estimates.
* The flat skew of the first layout is 97.0 ps at SS, against 100 ps.
