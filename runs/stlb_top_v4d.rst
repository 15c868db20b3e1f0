Top of the release layout with the bank-spine step of the ECO stage
===================================================================

Runs ``stlb_top_v4d``, ``own_checks_v4d`` and ``stlb_release_v4d``, flow of
commit a690a20.

Cause
-----

The project's flat timing (``scripts/flat_timing.tcl``) of the top of run
``stlb_top_v4c`` with its banks read a clock skew of 101.5 ps at SS against
100 ps, from ``u_csr.counter[102]_reg`` at 428.3 ps to
``u_bank0/l4_page[47]_reg`` at 529.7 ps. The late arrivals of every flop and
SRAM clock pin, grouped by level and bank, in an OpenSTA session of our own
on sign-off's netlists and SPEF at SS:

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - earliest (ps)
     - median (ps)
     - latest (ps)
   * - top registers
     - 4,724
     - 428.3
     - 460.1
     - 498.9
   * - ``u_bank0``
     - 3,841
     - 486.0
     - 513.3
     - 529.7
   * - ``u_bank1``
     - 3,841
     - 453.3
     - 480.7
     - 497.1
   * - ``u_bank2``
     - 3,841
     - 448.0
     - 475.4
     - 491.8
   * - ``u_bank3``
     - 3,841
     - 459.6
     - 487.0
     - 503.4
   * - top SRAMs
     - 5
     - 475.6
     - 481.7
     - 499.9

Without ``u_bank0`` the spread would have been 75.1 ps. ``u_bank0``'s spine
(six ``BUFx12``, 178 um north of the clock port) and ``u_bank3``'s (six, 175 um
south) are of one length, but each of ``u_bank0``'s last five stages took 32.8 to
35.6 ps in the buffer and 5.3 to 9.9 ps in the wire, against 29.3 to 32.9 and
3.2 to 6.7 ps on ``u_bank3``'s. In the final DEF two of its M5 legs run at x = 56.4
and 62.1 um, 10 to 15 um west of its buffers at 66 and 71 um, with M4 and M6
jogs to reach them. The clock stage had balanced the four pins to within
12.9 ps on its placement estimate (273.1 to 286.0 ps); the ECO stage's
extraction read 303.2, 270.9, 264.6 and 276.2 ps.

Fix
---

``flow/eco.tcl`` (commit a690a20): before its setup phase, the ECO stage reads
each bank's ``core_clk`` arrival at SS on its extraction and moves the buffers
of a spine more than 10 ps later than the earliest bank's from LVT to SLVT,
one at a time from the bank's end, until the pin is within 10 ps or the spine
is all SLVT. The same commit mends the setup phase's margin (it had passed
5 ps in seconds and worked to 0 ps) and gives the route stage's slew repairs
at the top a fanout limit of 64.

Run
---

``stlb_top_v4d``: a copy of the build of ``stlb_top_v4c`` (its banks those of
``make_signoff_v4``) in a checkout at a690a20. The stamps of the clock, route
and bank stages were rewritten to the new scripts' checksums with their dates
kept, and the top's ECO stamp was made to differ, so that ``make top-views``
ran the top's ECO, finish and views alone (4 threads). The layout's route is
that of ``stlb_top_v4c``; only threshold-voltage swaps differ.

ECO stage::

    ECO before: setup 2.5 ps at SS, hold 19.0 ps at SS and -1.0 ps at FF, 0 slew pins
    ECO spine: u_bank0 core_clk at 303.2 ps at SS before
    ECO spine: u_bank1 core_clk at 270.9 ps at SS before
    ECO spine: u_bank2 core_clk at 264.6 ps at SS before
    ECO spine: u_bank3 core_clk at 276.2 ps at SS before
    ECO spine: u_bank0 core_clk at 273.2 ps at SS
    ECO spine: u_bank1 core_clk at 270.9 ps at SS
    ECO spine: u_bank2 core_clk at 264.6 ps at SS
    ECO spine: u_bank3 core_clk at 270.9 ps at SS
    ECO spine: 6 spine buffers moved to SLVT
    ECO hold round 0: 3 cells slower, 0 paths without a cell to swap, hold 2.6 ps
    ECO: 6 for the bank spines, 0 swaps for setup, 0 for slew, 3 for hold
    ECO after: setup 19.1 ps at SS, hold 19.0 ps at SS and 2.6 ps at FF, 0 slew pins

The top's worst setup path (``u_bank0/scan_out[3]`` to ``scan_out[3]``) gains
with ``u_bank0``'s earlier clock: +2.5 ps before, +19.1 ps after.

``own_checks_v4d`` (``make -k own-checks`` on the sign-off netlists and SPEF
of ``stlb_release_v4d`` and the bank of ``make_signoff_v4``): every check
passes.

.. list-table::
   :header-rows: 1

   * - flat timing
     - setup (ps)
     - hold (ps)
     - late arrivals (ps)
     - skew (ps)
   * - func SS
     - +1.5
     - +19.0
     - 428.3 to 499.9
     - 71.7
   * - func FF
     - +227.3
     - +2.6
     - 252.9 to 326.7
     - 73.8
   * - shift SS
     - +523.8
     - +19.0
     - 428.3 to 499.9
     - 71.7
   * - shift FF
     - +810.3
     - +2.6
     - 252.9 to 326.7
     - 73.8

The latest pin is still a ``u_bank0`` flop (``l4_page[47]_reg``), 1.0 ps after
the top's latest register. Flat setup at SS (+1.5 ps) is a path inside a
bank, as on ``make_signoff_v4``. Scan shift 4 of 4 and 20 of 20 chains,
reset 8 passed and 0 failed, SLVT 3.0% and 4.5%, floorplan and scan rules
pass at both levels.

``stlb_release_v4d`` (``signoff run signoff/stlb.toml --release -j 4``,
3,552 s, beside other runs): SIGNOFF PASS, 30 checks, nothing pending.

.. list-table::
   :header-rows: 1

   * - figure
     - ``stlb_release_v4c``
     - ``stlb_release_v4d``
   * - setup, func SS
     - +2.147 ps (``u_bank0/scan_out[3]`` to ``scan_out[3]``)
     - +19.545 ps (``scan_in[0]`` to ``u_bank0/scan_in[0]``); that output
       path +32.1 ps
   * - hold, func FF
     - +2.589 ps
     - +2.589 ps (``u_large.plru_q[162]_reg`` to ``u_large.plru_q[152]_reg/SI``)
   * - static drop VDD / VSS
     - 2.02% / 1.89%
     - 2.02% / 1.89%
   * - power, workload at TT
     - 165.7 mW
     - 165.7 mW
   * - clock slew at TT, port skew at SS
     - 28.6 ps, 31.4 ps
     - 28.6 ps, 31.4 ps
   * - DRC, judged markers on 245 of 1,225 windows
     - 0
     - 0
