make signoff from an empty build folder, fifth time
===================================================

Run ``make_signoff_v6``: ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=12
BANK_SIGNOFF_JOBS=5`` in a checkout of commit a690a20 whose ``build/`` was
empty, 8,385 s (real 139 min 45 s). It ran beside the top run
``stlb_top_v4d`` and its sign-off. Its flow has the clock stage's fix for
gated leaves (b167a00), the ECO's bank-spine step, the ECO's setup margin in
ps and the route stage's fanout limit at the top (a690a20).

Bank
----

Route 1,708 s, 0 markers; ECO setup -4.7 to +11.7 ps (17 swaps), hold
+6.2 ps at FF; SIGNOFF PASS, 29 checks.

Top
---

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - clock stage (424 s)
     - 34 driver copies, 5 late leaves moved, 267 padding buffers; the spines
       reach the banks at 274.0 to 285.2 ps by estimate; 3 root delay buffers
   * - route stage (2,278 s)
     - 685 long wires, 867 buffers in 770 nets; 965 hold buffers; global
       route after repair setup +4.1 ps, hold +11.0 ps; 0 markers, 0
       congested cells
   * - ECO
     - setup +15.9 ps, hold +4.3 ps at FF, 0 slew pins; 4 spine buffers to
       SLVT (``u_bank0`` 288.3 to 271.7 ps, ``u_bank3`` 276.4 to 271.2 ps; all
       four 265.4 to 272.4 ps at SS)
   * - cells, cell area
     - 35,390, 5,000.3 um2 (1.0% over the recorded 4,948.5)

Sign-off of the top: SIGNOFF FAIL, 28 checks passed; failed ``lvs`` and
``drc`` on one item each, the same one::

    fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 13.111 262.017 um

Every other check passed: setup +15.9 ps (func SS,
``u_walk.u_fill_input.read_pointer[1]_reg`` to
``u_walk.u_partial_walk.fill_way_reg/D``), hold +4.3 ps at FF, static drop
2.18%, 166.0 mW, clock slew 52.3 ps at TT
(``u_walk.u_fill_input.beat[452]_reg/CLK``), record within 2%.

The missing shape is a wire of net ``_26294_`` in the final DEF that is
nothing but a zero-extension stub, ``NEW M2 ( 13110 262017 ) ( 13113 * 0 )``.
``flow/stream.py`` drops the last point of such a stub to mend a KLayout
reading of stubs at the end of a longer path; here it left a path of one
point, which KLayout draws as nothing. Commit 79e20e3 drops a stub only
where it follows another point of its path. The top was streamed again by
``make top-final`` at 79e20e3 (the bank's final stage and views ran again
as well, with the same views) and judged by ``signoff run --only lvs,drc``
(run ``stream_v6``; see ``runs/runs.csv``).

Own checks: scan shift 4 of 4 and 20 of 20 chains, reset 8 passed, SLVT 3.0%
and 5.1%, floorplan and scan rules pass at both levels. Flat timing fails on
the clock skew at SS in both modes:

.. list-table::
   :header-rows: 1

   * - flat timing
     - setup (ps)
     - hold (ps)
     - late arrivals (ps)
     - skew (ps)
   * - func SS
     - +11.7
     - +18.2
     - 448.8 to 559.1
     - 110.3 (FAIL)
   * - func FF
     - +240.6
     - +4.3
     - 277.4 to 361.3
     - 83.9
   * - shift SS
     - +460.8
     - +18.2
     - 448.8 to 559.1
     - 110.3 (FAIL)
   * - shift FF
     - +786.2
     - +4.3
     - 277.4 to 361.3
     - 83.9

The spines were balanced (the four banks' flops at 448.8 to 499.7 ps). The
late end is one top register, ``slot_fill_data[0]_reg`` at 559.1 ps, 30 ps
after any other (the next, ``u_response.l2_offset_q[18]_reg``, 529.1 ps).
The clock stage's span cut had put it, alone, on a copy of its leaf's driver
(``clock_split_buffer_20``) placed beside it at (79.5, 358.3) um and fed from
its leaf driver's input net, ``clknet_5_13_0_core_clk_regs``, whose driver
stands at (75.4, 213.8) um: 145 um of unbuffered clock wire to a net of 12
loads. Sign-off's extraction gives that pin 187.7 ps of slew and the copy's
output 559.0 ps; the clock stage's estimate had it at 452.6 ps. Without it
the skew would have been 80.3 ps.

A fix was tried and not adopted (run ``cts_split_feed``): the clock stage fed
a copy on the ungated tree that would stand more than 50 um from its input
net's driver from the tap point that the tap model ranks best within 80 um,
as for the SRAMs. On this run's scanned top, at the clock stage only, eight
copies moved (``clock_split_buffer_20`` among them, 145.4 um from its
driver, onto ``clknet_leaf_207_core_clk_regs``); the leaf balance then moved
12 late leaves and left three, and the registers arrived at 386.1 to
482.0 ps by estimate, against 404.3 to 452.6 ps without it. Which of the
new loads or of the later moves widened the range was not traced; and the
estimate is the one that had put this register 106 ps early, so the stage
alone cannot judge the change. The code was taken out again. The
cause stays open: a cut-off group far from its tree is clocked through an
unbuffered clock wire whose delay the placement estimate misses.

A second fix was adopted in commit f61d9e5: a driver or copy whose group's
centre lies more than 60 um from the driver of its input net stands midway
between the two, so that neither wire is longer than half the distance, and
every net is judged on the estimate before any is cut. On this run's scanned
top, at the clock stage alone (run ``cts_split_v7``), 18 drivers and copies
stood midway, the leaves' latest arrivals came to 381.4 to 460.2 ps (494.2 ps
before), and the registers to 396.6 to 444.1 ps after the leaf balance with
158 padding buffers (404.3 to 452.6 ps and 267). The same commit keeps a
one-sink net uncut, which stopped the clock stage of ``make_signoff_v7``.
