Jekabpils-STLB release 1.0
==========================

Release 1.0 is the first hand-off of Jekabpils-STLB: the top level ``stlb``
with its four ``stlb_bank`` partitions and 21 SRAM macros, in ASAP7 at
900 MHz. The RTL is the one frozen at commit b47e739. The bank's layout is
that of commit 68df516, and the top's is its third layout, of commit 75007b5.
The documents and records of the release are those of the commit that carries
this note.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - result
   * - ``stlb_bank``
     - ``stlb_bank_release_v1``, ``signoff run --release``
     - SIGNOFF PASS, 29 checks
   * - ``stlb``
     - ``stlb_signoff_v3``, whole run
     - SIGNOFF PASS, 29 checks
   * - ``stlb``
     - ``stlb_release_v1``, ``signoff run --release``
     - SIGNOFF PASS, 30 checks

The project's own checks pass on the same layouts: flat timing of the top
with its banks in both modes at SS and FF (``flat_timing_v4``: setup +4.3 ps,
hold +4.9 ps, insertion 520.0 ps, skew 73.8 ps), scan shift through all 20
chains, the four-state reset simulation, the SLVT share (bank 3.0%, top 4.3%)
and the floorplan and scan rules. The README's table gives every figure with
its run.

Hand-off set
------------

``make handoff`` builds both levels and assembles ``build/handoff/``: the
top's GDS with the banks' layout streamed in, its LEF, Liberty at SS, TT and
FF, netlist, SPEF at SS and FF, and SDC for ``func`` and ``shift``, and the
bank's GDS, LEF and Liberty views as the top read them. ``manifest.tsv``
gives each file's size, SHA-256, the commit and whether the tree was clean
(run ``stlb_handoff_v1`` for this layout). The pins are listed in *Pin order
of Jekabpils-STLB*, and *Integrating Jekabpils-STLB* gives the outline, clock
insertion, resets, scan chains, power and static drop.

Known open
----------

* The release was not rebuilt by one ``make signoff`` from an empty
  ``build/``. The bank's layout predates this release's flow edits, which are
  confined to the top's branches or leave the bank's ECO empty.
* The top's DRC judges a draw of 245 of its 1,225 windows; no further draws
  were run.
* The power and static drop rest on the SRAMs' typical-only model and are
  estimates.
* The top's own Liberty views include the delay of the SDC's clock-port
  driver in their arcs.
* The worst setup path (+1.5 ps at SS) runs through a cone of long coupled
  wires from ``u_bank3/walk_valid`` that the route stage's estimate reads
  optimistic.
