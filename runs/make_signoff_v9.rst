make signoff from an empty build folder without a stop
======================================================

Run ``make_signoff_v9``: ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=12
BANK_SIGNOFF_JOBS=5`` in a clean checkout of commit 744c0ff (the flow of
f61d9e5; only documents and records changed since) whose ``build/`` was
empty. It ran from the empty ``build/`` to its end without a stop, and exited
0 after 2 h 1 min 58 s (7,318 s, 566% CPU, 24.6 GB peak). The hand-off set
that it built (``build/handoff/manifest.tsv``) names commit 744c0ff with a
clean tree.

Its sign-off runs found no ``../shared/lock`` beside the checkout's folder,
so their ``lock`` check was N/A (SIGNOFF PASS with 28 and 29 checks, against
29 and 30 where the lock is found). ``signoff lock`` in the repository's own
checkout passes, 0 of 2 locked files missing or changed.

.. list-table::
   :header-rows: 1

   * - step
     - bank
     - top
   * - route stage
     - 1,438 s, 0 markers, 0 congested cells
     - 2,045 s, 0 markers, 0 congested cells; setup -13.6 ps and hold at
       FF +11.0 ps by the stage's last estimate
   * - ECO
     - 22 setup swaps, setup +1.5 to +15.1 ps, hold FF +6.1 ps
     - 5 spine buffers to SLVT (``u_bank0`` 304.4 to 274.2 ps at SS),
       1 setup and 4 hold swaps; setup +5.4 ps, hold FF -3.7 to +4.1 ps,
       0 slew pins
   * - sign-off
     - SIGNOFF PASS: setup +15.1 ps func SS, hold +6.1 ps func FF, static
       drop 0.246% (1.72 mV), 31.49 mW, clock slew 21.1 ps, skew 40.7 ps
     - SIGNOFF PASS: setup +5.4 ps func SS, hold +4.1 ps func FF (also in
       shift), static drop 2.02% (14.2 mV), 165.7 mW, clock slew 47.3 ps,
       skew 76.0 ps, port skew 39.5 ps, DRC 0 judged markers on 245 of
       1,225 windows
   * - cells, cell area, utilization
     - 25,454 placed, 3,607.9 um2, 55.5%
     - 35,146 placed, 4,968.0 um2, 71.6%

Own checks within the same run, every one passing:

* scan shift: 4 of 4 bank chains and 20 of 20 top chains;
* four-state reset: 8 passed, 0 failed;
* flat timing of the top with its banks, extracted: func setup +5.4 ps at
  SS, hold +4.1 ps at FF; shift setup +525.1 ps at SS, hold +4.1 ps at FF;
  core_clk insertion 442.2 to 519.4 ps at SS (skew 77.3 ps, OpenSTA's
  derated figure 138.2 ps) and 263.1 to 329.2 ps at FF (skew 66.1 ps,
  derated 101.3 ps), each against 600 ps and 100 ps;
* SLVT share: bank 3.0%, top 5.3%;
* floorplan and scan rules with utilization: PASS at both levels.

This layout differs from the release's (``make_signoff_v7`` and
``make_signoff_v7b``): the detailed router does not repeat itself between
runs with the same inputs, and the bank's clock stage differs between
79e20e3 and f61d9e5. Its top keeps less margin than the release's: hold
+4.1 ps at FF against +5.3 ps, setup +5.4 ps against +12.9 ps, and a flat
skew of 77.3 ps at SS against 60.7 ps.

Release runs on this layout, from the same checkout with the lock found:
``stlb_bank_release_v9`` (``signoff run signoff/stlb_bank.toml --release -j
3``) SIGNOFF PASS, 29 checks, and ``stlb_release_v9`` (``signoff run
signoff/stlb.toml --release -j 11``) SIGNOFF PASS, 30 checks, nothing
pending, with the same setup and hold as the run's own sign-off.
