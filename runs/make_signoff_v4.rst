make signoff from an empty build folder, third time
===================================================

Run ``make_signoff_v4``: ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=12
BANK_SIGNOFF_JOBS=5`` in a checkout whose ``build/`` was empty, 8,869 s of
wall time (``time``: real 147m49s). The run started at commit 4222856. During
the top's route stage the checkout moved to commit ce9722a (the ECO's hold
phase, ``flow/eco.tcl``) and then 4e179c1 (``signoff/pending`` emptied), so
that the top's ECO and both sign-off runs used them. Make then ran the bank's
ECO again on its unchanged routed database, as its script had changed: no swap,
and a database equal to the first, since the final stage, whose stamp hashes
it, did not run again. Each stage's script is therefore that of ce9722a,
except the bank's and the top's route stage (4222856, whose route script
ce9722a does not change).

The bank's layout is not the same as that of ``make_signoff_v2``. Its placement
and clock tree are identical byte for byte, and its route stage's figures at
global route too, but its detailed route differs from the first pass (9,764
markers against 9,885), and the ECO's extraction read +1.5 ps of setup where
the earlier layout read -9.7 ps before its 17 swaps. The route stage at a fixed
thread count is thus not repeatable here from one commit to another, even
where the script's changes do not reach the bank.

Result
------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - ``stlb_bank``
     - SIGNOFF PASS, 29 checks
     - setup +1.5 ps (func SS), hold +6.1 ps (func FF), IR 0.246%, 25,454 cells, 3,607.9 um2
   * - ``stlb_bank``, ``--release`` (run ``stlb_bank_release_v4``, -j 5, 1,334 s)
     - SIGNOFF PASS, 29 checks
     - the same layout
   * - ``stlb``
     - SIGNOFF FAIL: slack, record; 28 checks pass
     - setup -2.251 ps (output_setup, func SS, ``u_bank0/scan_out[3]`` to ``scan_out[3]``); hold +1.25 ps (func FF); no slew pin over; IR 2.02% (14.2 mV); 165.8 mW; clock slew 29.5 ps; DRC 0 on 245 of 1,225 windows; LVS clean
   * - own checks
     - all pass
     - scan shift 4 of 4 (bank) and 20 of 20 (top); reset 8 passed, 0 failed; flat timing func SS setup +1.5 ps, func FF hold +1.3 ps, shift SS +528.1 ps, shift FF hold +1.3 ps; flat insertion 424.2 to 515.4 ps at SS, 250.0 to 326.0 ps at FF; flat skew 91.2 ps at SS, 76.0 ps at FF; SLVT 3.0% (bank), 4.5% (top); floorplan and scan rules pass at both levels

The record check failed on the top's cell area alone: 5,041.9 um2 against
4,754.4 um2 in ``runs/signoff.csv`` (within 95.1), from the 1,403 long-wire
buffers and 820 hold buffers of the route stage.

The top's route stage
---------------------

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - global route, before repair
     - -55.8 / -15.2 ps (setup / hold)
   * - first slew repair (wires over 100 um)
     - 140 slew violations, 1,237 long wires: 1,403 buffers in 1,285 nets, 8 resized
   * - setup repair
     - +50.1 ps, the margin reached
   * - second slew repair
     - no change, +50.1 ps
   * - hold repair (15 ps; 23 ps of clock uncertainty at the SRAMs' clock pins)
     - 898 endpoints, 820 hold buffers
   * - global route again, after repair
     - -13.4 / +9.3 ps
   * - detailed route, markers by pass
     - 8,670, 1,220, 677, 7, 0
   * - ECO, before / after (2 swaps)
     - setup -17.2 / -2.2 ps, hold at FF +1.3 ps both, 0 slew pins
   * - stage times
     - route 2,069 s, ECO 104 s

Against ``make_signoff_v2`` the route stage met the slew limit at every pin,
and the SRAM data paths, which had missed hold there by 0.9 ps, passed. The
one miss is an output port's path:

.. code-block:: text

   u_bank0/core_clk (spine)                        289.0
   u_bank0/scan_out[3] (stlb_bank)     426.0       715.1
   place15801/Y  BUFx6f  SLVT           60.5       775.6
   wire18917/Y   BUFx12f SLVT           54.1       829.7
   place15800/Y  BUFx5   SLVT           53.5       883.2
   place15799/Y  BUFx5   SLVT           64.6       947.8
   wire18698/Y   BUFx6f  SLVT           44.0       991.8
   output5328/Y  BUFx2   SLVT           40.0      1031.8
   scan_out[3] (out)                              1032.5   arrival
   u_large.buffer_row_q[240]_reg/CLK             1565.2 - 35.0 - 500.0 = 1030.2 required
   slack                                            -2.3 ps (sign-off's report, func SS)

Every cell on it was SLVT after the ECO, so no swap was left. Timed on a new
global route of the same netlist, the path reads +64.9 ps. Its required time
counts from the register nearest the mean clock arrival, which the estimate
clocks at 495.0 ps (``u_large.l2_set_q[0]_reg``) and the extraction at
454.2 ps; the bank's clock pin, on the spine, is estimated at 315.8 ps
against 289.0 ps; and the six buffers and their wires take 271 ps on the
estimate against 317 ps extracted. Two of the buffers (``wire*``) come from
the new 100 um wire limit, shorter than the 151 um repeater spacing that
OpenROAD reports for these cells (RSZ-0065). The same port failed the first
layout of this revision by 9.9 ps (``make_signoff_v1``).

Commit ab52451 acts on both causes at the top's route stage: the core
clock's output ports get 40 ps more of setup during repair, and the wire limit
is 120 um.
