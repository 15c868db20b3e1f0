Flat timing across the hierarchy
================================

First top run
-------------

``make flat-timing`` (``scripts/flat_timing.tcl`` in ``sta``) on the final
netlists and SPEF that the two whole sign-off runs wrote (bank: run
``stlb_bank_signoff``, commit 68df516; top: run ``stlb_signoff``, commit
29caedc), each bank's SPEF read once for each of the four instances, the top's
SDC of each mode. Four runs, about three minutes each:

::

   FLAT func SS   setup   -1.0 ps, hold  +1.3 ps, insertion 371.5 to 505.1 ps, skew 133.6 ps  FAIL setup, skew
   FLAT func FF   setup +196.3 ps, hold -11.3 ps, insertion 232.4 to 324.5 ps, skew  92.1 ps  FAIL hold
   FLAT shift SS  setup +492.2 ps, hold  +1.3 ps, insertion 374.2 to 505.1 ps, skew 130.9 ps  FAIL skew
   FLAT shift FF  setup +803.2 ps, hold -12.8 ps, insertion 234.0 to 324.5 ps, skew  90.5 ps  FAIL hold

Insertion stays within the 600 ps budget at every corner. Skew misses 100 ps
at SS: the top's own registers spread from 371.5 to 499.6 ps across the 480
um strip (the flow's figure), and the banks' flops, fed by the spines at
about 255 to 268 ps plus their own 186 to 263 ps, fall inside that window.

Worst setup path, func SS: ``u_bank0/fill_data_q[2]_reg`` (clock at 488.8
ps) to ``u_bank1/l4_page[30]_reg`` (clock at 1,568.1 ps), arriving at
1,034.1 ps against 1,033.1 ps required. This path crosses two banks through
the top, which each level's own run times only by the banks' views.

Worst hold paths, func FF: ``scan_in[12]`` into the first flop of a bank-3
chain (-11.3 ps; the chain's input runs through an input buffer and the
bank's hold buffer, with the flop clocked through bank 1's spine and tree at
247 ps), then two inside the top: ``u_csr.increment[25]_reg`` to
``large_event_parity_reg`` (-9.2 ps, the path that the top's own final stage
also read) and one between two response buffer registers (-7.4 ps). The ECO
stage repairs setup only.

The script first failed on its own inputs: its library glob found 24 and 25
files where the flow reads 15, and a wildcard took 76 cells for the four
banks. Both were fixed before these runs. Each of the four runs fails, so
the check has been seen to fail; it has not yet been seen to pass.

Second top run
--------------

The same script on the second top run's whole sign-off run (``stlb_signoff_v2``,
started at commit ae9b798 on the layout that commit 0db6806 built) with the bank's run as above:

::

   FLAT func SS   setup  -22.2 ps, hold  +3.7 ps, insertion 375.9 to 501.3 ps, skew 125.4 ps  FAIL setup, skew
   FLAT func FF   setup +184.5 ps, hold  -0.9 ps, insertion 230.0 to 321.0 ps, skew  90.9 ps  FAIL hold
   FLAT shift SS  setup +530.0 ps, hold +24.3 ps, insertion 375.9 to 501.3 ps, skew 125.4 ps  FAIL skew
   FLAT shift FF  setup +817.0 ps, hold  +0.5 ps, insertion 230.0 to 321.0 ps, skew  90.9 ps  PASS

Shift at FF passes, so the script has now been seen to pass as well as fail.
Both remaining slack misses are scan inputs timed in func mode.
``scan_in[3]`` reaches the first flop of a bank-0 chain at -22.2 ps at SS
through three long top buffers and two of the bank's hold buffers, against an
input delay that counts from the latency of a bank-1 flop. ``scan_in[12]``
reaches a bank-3 chain 0.9 ps early at FF.

The skew figure is OpenSTA's, the latest late arrival less the earliest early
one, so the 5% derates of the SDC are in it. Without them, by the late
arrivals alone (a query on the same netlists and SPEF), the registers of both
levels arrive within 430.1 to 501.3 ps at SS (71.2 ps) and 262.4 to 321.0 ps
at FF (58.6 ps):

::

   level     SS, late            FF, late
   top       432.8 to 500.3      262.4 to 319.7
   u_bank0   457.3 to 501.3      289.9 to 321.0
   u_bank1   430.1 to 474.2      269.3 to 300.4
   u_bank2   434.4 to 478.4      271.7 to 302.8
   u_bank3   450.7 to 494.8      287.3 to 318.3

The check still judges the figure with derates, and misses at SS.

View against flat
-----------------

The top's own sign-off run (``stlb_signoff_v2``) times each bank by the
Liberty view that ``flow/views.tcl`` writes with ``write_timing_model``, and
passes, while the second flat run fails on two scan inputs. We timed both
paths both ways in ``sta`` on the same netlists and SPEF: once with the top's
netlist and the bank's view, the SPEF read before the SDC as the sign-off run
reads it, and once flat. The view-based figures match the sign-off run's
report (+19.2 ps at ``u_bank0/scan_in[3]`` in func SS, +10.9 ps at
``u_bank3/scan_in[0]`` in func FF).

Up to the bank's pin the two analyses agree. Inside the bank, flat times the
``scan_in[3]`` path at SS as follows (second run's set-up, with slews):

::

    Slew  Delay   Time   Description
   172.1   28.0 1351.2 ^ u_bank0/hold8845/A (BUFx2_ASAP7_75t_R)
    18.2   62.1 1413.3 ^ u_bank0/hold8845/Y (BUFx2_ASAP7_75t_R)
    32.2   31.7 1445.1 ^ u_bank0/scan_in3_buffer/Y (BUFx2_ASAP7_75t_L)
    37.9   45.5 1493.0 ^ u_bank0/hold8846/Y (BUFx2_ASAP7_75t_R)
            2.0 1495.0 ^ u_bank0/walk_vmid[5]_reg/SI (SDFHx1_ASAP7_75t_L)

The view holds a single setup check of -56.6 ps for that pin. That is the
bank's own figure with its derates left out: 102.3 ps from the pin to ``SI``
at the 14 ps slew of the SDC's ``BUFx4``, less 183.9 ps of clock, plus 25.0 ps
of setup. ``write_timing_model`` sets the SDC's derates aside while it
measures, and its checks are scalars taken at the SDC's driver. In the top the
pin is reached from a ``BUFx2`` through 28 ps of wire at 172 ps of slew, so
the first hold buffer takes 62.1 ps instead of 25.9 ps. With the same input
reference, flat puts 47.1 ps more between this pin and its flop than the view
does. About 38 ps of that is the slew and 14 ps the derates on the 102 ps port
path and the 184 ps clock, less about 5 ps because the top's spine brings the
bank's clock in with a slower edge than the view's ideal source.

The hold at FF on ``scan_in[12]`` sees no slew effect, since an input buffer
sits beside the bank's pin. There the view is 13.8 ps optimistic, about 9 ps
from the derates on the 53 ps port path and the 123 ps clock, and the rest
from the slower edge at the bank's clock pin.

The view's inputs carry no slew limit either, so neither the top's repairs nor
its sign-off look at them. On this layout 261 of the 880 bank input pins see
more than the cells' 320 ps at SS, up to 832 ps at
``u_bank3/req_fill_data[44]`` (a ``BUFx4`` into 70 fF and 276 ps of wire).

The flat script also counted its input delays from another register. It read
the SDC before the SPEF, so ``at_mean_arrival`` chose its reference register
from unannotated arrivals: ``u_bank1/ans_frame[13]_reg`` at 459.2 ps (late,
SS) and ``u_bank1/answer_entry[0]_reg`` at 250.2 ps (early, FF). The top's
run counts from ``u_walk.u_stage2.valid[451]_reg`` at 464.8 ps and
``u_walk.u_fill_input.beat[469]_reg`` at 248.2 ps. With the SPEF read first,
the mean over the registers of both levels (439.1 ps at SS, against the top's
434.7 ps) gives ``u_slot.other_page_q[34]_reg`` at 468.4 ps and
``u_bank2/fill_data_q[48]_reg`` at 255.9 ps. Against the top's run that costs
the setup path 3.6 ps and gives the hold path 7.7 ps, so the reference
explains neither failure.

The table gives the worst pin of each bank port group over the four banks, by
flat slack, from the top's own run (view) and from ``flat_timing_v3`` (flat).
Groups with ports both ways list the worse direction.

.. list-table::
   :header-rows: 1

   * - group
     - worst pin, func SS setup
     - view (ps)
     - flat (ps)
     - worst pin, func FF hold
     - view (ps)
     - flat (ps)
   * - request and fill in
     - ``u_bank3/req_kind[1]``
     - 119.4
     - 65.7
     - ``u_bank0/req_fill_data[103]``
     - 44.2
     - 31.9
   * - lookup result
     - ``u_bank3/lres_valid``
     - 93.0
     - 86.4
     - ``u_bank1/lres_frame[27]``
     - 27.7
     - 26.7
   * - walk request
     - ``u_bank3/walk_valid``
     - 43.2
     - 36.0
     - ``u_bank1/walk_vmid[11]``
     - 24.5
     - 19.6
   * - answer
     - ``u_bank3/ans_valid``
     - 287.1
     - 280.0
     - ``u_bank2/ans_frame[22]``
     - 20.2
     - 17.2
   * - status and control
     - ``u_bank0/event_parity``
     - 157.9
     - 152.4
     - ``u_bank1/busy``
     - 53.0
     - 47.8
   * - scan
     - ``u_bank0/scan_in[3]``
     - 19.2
     - -31.5
     - ``u_bank3/scan_in[0]``
     - 10.9
     - 4.8

The view is optimistic in every group. On inputs the gap follows the slew at
the pin, up to 134.4 ps of setup at ``u_bank3/req_fill_data[44]`` (still
234.8 ps flat) and 97.5 ps at ``u_bank0/ctrl_enable``. For the worst output
pins it is 1 to 7 ps, but the hold of some outputs is up to 41.6 ps
optimistic (``u_bank1/walk_page[27]``, 49.2 ps flat), because a view holds
only the latest clock-to-output of each pin. Only the scan inputs fail flat.

Fix
~~~

``flow/views.tcl`` now writes views that cover flat timing at their inputs.
Setup is taken with the cells' 320 ps slew on every input's loads, and each
data input of the view carries that 320 ps as its ``max_transition``, so the
level above must keep its nets within it. Hold keeps the SDC's driver. The
late clock gets the 60 ps slew that the top's tree is built to. After writing,
the script adds the derates' share to each check, 5% of (m + 2I) to setup and
5% of (2I - m) to hold, with m the check and I the view's latest clock
insertion. For the two pins above:

.. list-table::
   :header-rows: 1

   * - check in the bank's view
     - before (ps)
     - after (ps)
   * - ``scan_in[3]`` setup, slow, rise
     - -56.6
     - +19.9
   * - ``scan_in[0]`` hold, fast, rise
     - 75.3
     - 90.2

The clock slew also makes every clock-to-output arc 8.9 ps later in the slow
view and 4.4 ps later in the fast one. Apart from those arcs, the clock-tree
arcs, the 800 check values and the limits, the views do not change.

We wrote the bank's three views from its current database into a build folder
of our own and timed the current top with them, as above. At SS the top's
worst setup is then -57.3 ps at ``u_bank0/scan_in[3]`` and -7.2 ps at
``u_bank0/scan_in[1]``, nothing else is negative, and 264 pins are over their
slew limit (the 261 bank inputs and the 3 that the top's own run lists). At FF the
hold at ``u_bank3/scan_in[0]`` goes from +10.9 to -3.6 ps, again with nothing
else negative. The top's next build thus sees these paths about as flat
timing does, and has to buffer the bank nets at their pins. The bank's views
in the build were since written again by make with this script and are the
same files. The top level's own views were written with it as well (1,210
checks, 371 inputs limited) and were not timed further.

``scripts/flat_timing.tcl`` now reads the SPEF of both levels before the SDC,
and again after it, as the sign-off run does.

Third run
---------

``flat_timing_v3`` is the changed script in ``sta`` on the same netlists and
SPEF as the second run: the top's from ``stlb_signoff_v2``, on the layout that
commit 0db6806 built, and the bank's from ``stlb_bank_signoff_v3``, on the same
bank database as before. Files changed against the second run:
``scripts/flat_timing.tcl`` (SPEF before the SDC, the sequential cells from
the sign-off run's copies, and the skew check below) and
``doc/specification.rst`` (Clocking). ``flow/views.tcl`` changed too, but
does not enter this run. The four runs took about six minutes each.

Skew and insertion follow the specification's Clocking section: every flop and
SRAM clock pin of both levels, clock gates aside, at its late arrival. OpenSTA's
derated figure is printed for information only.

The second run's shift figures missed 5,192 gated flops of both levels. The
kit's clock gate gives its falling-only arc a condition, and with the gate
held open in shift that condition disables the default arc, so no rising edge
reached the flops behind the gates. The sign-off run reads copies of the
sequential cells without that condition, and the script now reads the same
copies. All 20,093 ``core_clk`` pins are reached in both modes.

::

   FLAT func SS setup -31.5 ps, hold 13.7 ps, core_clk insertion 501.3 ps, skew 71.2 ps (430.1 to 501.3 ps), derated skew 125.4 ps
   FLAT func SS FAIL: setup out of bounds
   FLAT func FF setup 177.6 ps, hold 4.8 ps, core_clk insertion 321.0 ps, skew 58.6 ps (262.4 to 321.0 ps), derated skew 90.9 ps
   FLAT func FF PASS
   FLAT shift SS setup 530.0 ps, hold 13.7 ps, core_clk insertion 501.3 ps, skew 71.2 ps (430.1 to 501.3 ps), derated skew 125.4 ps
   FLAT shift SS PASS
   FLAT shift FF setup 817.0 ps, hold 4.8 ps, core_clk insertion 321.0 ps, skew 58.6 ps (262.4 to 321.0 ps), derated skew 90.9 ps
   FLAT shift FF PASS

``apb_clk`` reaches its 61 pins within 2.6 ps at SS and 2.0 ps at FF.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps), v2 / v3
     - hold (ps), v2 / v3
     - insertion (ps)
     - skew judged (ps), v2 / v3
     - verdict, v2 / v3
   * - func, SS
     - -22.2 / -31.5
     - +3.7 / +13.7
     - 501.3
     - 125.4 / 71.2
     - FAIL / FAIL (setup)
   * - func, FF
     - +184.5 / +177.6
     - -0.9 / +4.8
     - 321.0
     - 90.9 / 58.6
     - FAIL / PASS
   * - shift, SS
     - +530.0 / +530.0
     - +24.3 / +13.7
     - 501.3
     - 125.4 / 71.2
     - FAIL / PASS
   * - shift, FF
     - +817.0 / +817.0
     - +0.5 / +4.8
     - 321.0
     - 90.9 / 58.6
     - PASS / PASS

Setup and hold move only with the reference register and the gated flops.
Func SS still fails on ``scan_in[3]``, which the next top build has to repair
with the new views. The worst hold at FF is ``scan_in[12]`` into
``u_bank3/u_lookup.plru_q[183]_reg``, +4.8 ps in both modes.

To see the new skew check fail, we ran func SS once with a copy of the SDC,
named through ``SDC``, that adds one line:

::

   set_timing_derate -late 1.5 -cell_delay [get_cells u_bank0/clkbuf_*]

Bank 0's flops then arrive up to 581.4 ps late, and the check fails on the
skew:

::

   FLAT func SS core_clk: 20093 clock pins, late arrival 430.1 ps (u_bank1/u_waiters.entry_q[225]_reg/CLK) to 581.4 ps (u_bank0/l4_page[47]_reg/CLK), skew 151.3 ps
   FLAT func SS setup -65.4 ps, hold -43.3 ps, core_clk insertion 581.4 ps, skew 151.3 ps (430.1 to 581.4 ps), derated skew 205.5 ps
   FLAT func SS FAIL: core_clk skew, setup, hold out of bounds

Not checked: the flat script judges no slew or capacitance, so the 261 bank
pins over 320 ps show only through the new views. The view's output hold
optimism is covered only by the flat run.

Fourth run, third top layout
----------------------------

Run ``flat_timing_v4`` timed the top's third layout (commit 75007b5, built on
the bank's new views) from the netlist and SPEF of its whole run
``stlb_signoff_v3``, with the bank from ``stlb_bank_signoff_v3``, by
``make flat-timing`` at commit d8b4395. Every view passes.

::

   FLAT func SS setup 4.3 ps, hold 20.8 ps, core_clk insertion 520.0 ps, skew 73.8 ps (446.2 to 520.0 ps), derated skew 134.7 ps
   FLAT func FF setup 202.7 ps, hold 4.9 ps, core_clk insertion 329.7 ps, skew 66.4 ps (263.3 to 329.7 ps), derated skew 101.2 ps
   FLAT shift SS setup 520.6 ps, hold 20.8 ps, core_clk insertion 520.0 ps, skew 73.8 ps (446.2 to 520.0 ps), derated skew 134.7 ps
   FLAT shift FF setup 813.1 ps, hold 4.9 ps, core_clk insertion 329.7 ps, skew 66.4 ps (263.3 to 329.7 ps), derated skew 101.2 ps

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - insertion (ps)
     - skew, judged / derated (ps)
     - result
   * - func SS
     - +4.3
     - +20.8
     - 520.0
     - 73.8 / 134.7
     - PASS
   * - func FF
     - +202.7
     - +4.9
     - 329.7
     - 66.4 / 101.2
     - PASS
   * - shift SS
     - +520.6
     - +20.8
     - 520.0
     - 73.8 / 134.7
     - PASS
   * - shift FF
     - +813.1
     - +4.9
     - 329.7
     - 66.4 / 101.2
     - PASS

The worst setup path at SS runs from ``u_bank3/walk_valid_reg`` to
``u_walk.issue_vmid[4]_reg``, the coupled cone that the global-route
correlation found (``runs/stlb_gr_correlation.rst``). The earliest clock pin
is ``walk_req_ptr[17]_reg`` of the top and the latest ``u_bank3/l4_page[47]_reg``
at both corners. The flow's ECO extraction read hold -7.4 ps at FF on
``scan_in[13]`` into ``u_bank3`` through the bank's view, whose hold checks
carry the derates' bound; flat, every hold path at FF keeps at least 4.9 ps.
Insertion reaches 520.0 ps at SS, 80 ps inside the 600 ps, against 501.3 ps
on the second layout: the spines and the root delay now put the banks' flops
and the top's registers at the same middle.

First layout built by make signoff
----------------------------------

Run ``make_signoff_v1`` ran ``make flat-timing`` as part of ``make signoff``
at commit 84e4c9d, on the sign-off netlists and SPEF of that run's top (a new
layout, 33,773 cells) and of its bank. Every view passes; the top's own
sign-off run of the same layout failed its slack check (setup -9.9 ps at
``scan_out[3]``, hold -3.2 ps at ``walk_fill_id[1]``), whose required times
count from a reference register chosen among the top's registers alone,
while the flat run chooses it among the registers of both levels.

::

   FLAT func SS setup 8.7 ps, hold 15.4 ps, core_clk insertion 532.1 ps, skew 97.0 ps (435.2 to 532.1 ps), derated skew 157.3 ps
   FLAT func FF setup 185.6 ps, hold 5.3 ps, core_clk insertion 337.7 ps, skew 79.4 ps (258.3 to 337.7 ps), derated skew 114.1 ps
   FLAT shift SS setup 500.6 ps, hold 15.4 ps, core_clk insertion 532.1 ps, skew 97.0 ps (435.2 to 532.1 ps), derated skew 157.3 ps
   FLAT shift FF setup 793.2 ps, hold 5.3 ps, core_clk insertion 337.7 ps, skew 79.4 ps (258.3 to 337.7 ps), derated skew 114.1 ps

The worst setup path at SS is inside each of banks 0, 2 and 3,
``fill_data_q[5]_reg`` to ``u_lookup.valid_q[218]_reg`` (+8.7 ps; the bank's
own run reads +8.7 ps on its worst path too). The worst hold path at FF is
the top's ``walk_req_gva[32]_reg`` to ``u_walk.u_issue.ready_q_reg``
(+5.3 ps), then ``l3_pcid[9]_reg`` to ``l3_page[47]_reg`` inside banks 0 and
1 (+5.7 ps). The earliest clock pin is the top's port register
``walk_req_ptr[1]_reg`` and the latest ``u_bank0/l4_page[47]_reg`` at both
corners. Skew at SS, 97.0 ps, is 23.2 ps more than on the third layout and
3.0 ps inside the limit: the top's registers now start 11 ps earlier and
bank 0's flops end 12 ps later. The second layout (``make_signoff_v2``) was
not timed flat, since its sign-off run was stopped.

Layouts of make_signoff_v4 and release 1.0
------------------------------------------

Run ``make_signoff_v4`` ran ``make flat-timing`` within ``make signoff`` (flow
of commit ce9722a), and run ``own_checks_v4c`` ran ``make own-checks`` on the
release's layout (top of run ``stlb_top_v4c``, flow of commit afeba92, with
the banks of ``make_signoff_v4``), reading the netlists and SPEF of the
top's release run (``stlb_release_v4c``) and of the bank's run. The two tops
share their placement and clock tree and differ from the route stage on.

::

   make_signoff_v4
   FLAT func SS setup 1.5 ps, hold 21.9 ps, core_clk insertion 515.4 ps, skew 91.2 ps (424.2 to 515.4 ps), derated skew 150.3 ps
   FLAT func FF setup 218.8 ps, hold 1.3 ps, core_clk insertion 326.0 ps, skew 76.0 ps (250.0 to 326.0 ps), derated skew 109.8 ps
   FLAT shift SS setup 528.1 ps, hold 21.9 ps, core_clk insertion 515.4 ps, skew 91.2 ps (424.2 to 515.4 ps), derated skew 150.3 ps
   FLAT shift FF setup 806.9 ps, hold 1.3 ps, core_clk insertion 326.0 ps, skew 76.0 ps (250.0 to 326.0 ps), derated skew 109.8 ps
   every view PASS

   own_checks_v4c (release 1.0)
   FLAT func SS setup 1.5 ps, hold 19.0 ps, core_clk insertion 529.7 ps, skew 101.5 ps (428.3 to 529.7 ps), derated skew 161.1 ps   FAIL: core_clk skew out of bounds
   FLAT func FF setup 218.6 ps, hold 2.6 ps, core_clk insertion 337.0 ps, skew 84.1 ps (252.9 to 337.0 ps), derated skew 118.2 ps    PASS
   FLAT shift SS setup 523.8 ps, hold 19.0 ps, core_clk insertion 529.7 ps, skew 101.5 ps (428.3 to 529.7 ps), derated skew 161.1 ps  FAIL: core_clk skew out of bounds
   FLAT shift FF setup 810.3 ps, hold 2.6 ps, core_clk insertion 337.0 ps, skew 84.1 ps (252.9 to 337.0 ps), derated skew 118.2 ps   PASS

Worst paths on the release's layout, from the run's logs:

.. list-table::
   :header-rows: 1

   * - view
     - worst setup
     - worst hold
   * - func SS
     - +1.5 ps, ``u_bank1/fill_data_q[5]_reg`` to ``u_bank1/u_lookup.plru_q[307]_reg``, inside a bank
     - +19.0 ps, ``u_large.plru_q[162]_reg`` to ``u_large.plru_q[152]_reg`` (scan input)
   * - func FF
     - +218.6 ps, ``u_bank0/walk_vmid[10]_reg`` to ``scan_out[3]``
     - +2.6 ps, the same scan path
   * - shift SS
     - +523.8 ps, ``csr_addr[6]_reg`` to ``csr_rdata[1]_reg``
     - +19.0 ps, the same scan path
   * - shift FF
     - +810.3 ps, ``csr_addr[6]_reg`` to ``u_csr.counter[114]_reg``
     - +2.6 ps, the same scan path

Setup and hold pass in every view; the top's own run through the banks'
views reads its worst setup on ``u_bank0/scan_out[3]`` to ``scan_out[3]``
(+2.1 ps), which flat timing at SS does not list among its worst, so the
banks' views stay the more pessimistic on that port. Skew misses at SS by
1.5 ps on the release's layout: the latest pin is ``u_bank0/l4_page[47]_reg``
at 529.7 ps, 14.3 ps later than on ``make_signoff_v4``'s layout with the same
clock tree, while the earliest, a register of ``u_csr``, moved by 4.1 ps. In
sign-off's setup reports of the two layouts the spine delivers the clock to
``u_bank0``'s pin at 303.2 ps against 289.0 ps at SS, each of its six BUFx12
stages 0.3 to 5.1 ps slower, on 0.5 to 2.7 fF more load at four of
them: the detailed router lays the spine out again in each run.

Layouts of release 1.0 with the ECO's spine step, and of make_signoff_v6
------------------------------------------------------------------------

Run ``own_checks_v4d`` ran ``make own-checks`` (commit a690a20) on the layout
of release 1.0: the route of ``stlb_top_v4c`` with the ECO of a690a20, which
moved five buffers of ``u_bank0``'s clock spine and one of ``u_bank3``'s to
SLVT (``runs/stlb_top_v4d.rst``), reading the netlists and SPEF of the top's
release run ``stlb_release_v4d`` and the bank of ``make_signoff_v4``. Run
``make_signoff_v6`` ran ``make flat-timing`` within ``make signoff`` from an
empty ``build/`` at the same commit.

::

   own_checks_v4d (release 1.0)
   FLAT func SS setup 1.5 ps, hold 19.0 ps, core_clk insertion 499.9 ps, skew 71.7 ps (428.3 to 499.9 ps), derated skew 131.3 ps    PASS
   FLAT func FF setup 227.3 ps, hold 2.6 ps, core_clk insertion 326.7 ps, skew 73.8 ps (252.9 to 326.7 ps), derated skew 107.9 ps    PASS
   FLAT shift SS setup 523.8 ps, hold 19.0 ps, core_clk insertion 499.9 ps, skew 71.7 ps (428.3 to 499.9 ps), derated skew 131.3 ps   PASS
   FLAT shift FF setup 810.3 ps, hold 2.6 ps, core_clk insertion 326.7 ps, skew 73.8 ps (252.9 to 326.7 ps), derated skew 107.9 ps   PASS

   make_signoff_v6
   FLAT func SS setup 11.7 ps, hold 18.2 ps, core_clk insertion 559.1 ps, skew 110.3 ps (448.8 to 559.1 ps), derated skew 166.1 ps   FAIL: core_clk skew out of bounds
   FLAT func FF setup 240.6 ps, hold 4.3 ps, core_clk insertion 361.3 ps, skew 83.9 ps (277.4 to 361.3 ps), derated skew 119.1 ps    PASS
   FLAT shift SS setup 460.8 ps, hold 18.2 ps, core_clk insertion 559.1 ps, skew 110.3 ps (448.8 to 559.1 ps), derated skew 166.1 ps  FAIL: core_clk skew out of bounds
   FLAT shift FF setup 786.2 ps, hold 4.3 ps, core_clk insertion 361.3 ps, skew 83.9 ps (277.4 to 361.3 ps), derated skew 119.1 ps   PASS

Worst paths on the layout of release 1.0 (``own_checks_v4d``), from the run's
logs:

.. list-table::
   :header-rows: 1

   * - view
     - worst setup
     - worst hold
   * - func SS
     - +1.5 ps, ``u_bank0/fill_data_q[5]_reg`` to ``u_bank0/u_lookup.plru_q[307]_reg``, inside a bank
     - +19.0 ps, ``u_large.plru_q[162]_reg`` to ``u_large.plru_q[152]_reg`` (scan input)
   * - func FF
     - +227.3 ps, ``u_bank0/walk_vmid[10]_reg`` to ``scan_out[3]``
     - +2.6 ps, the same scan path
   * - shift SS
     - +523.8 ps, ``csr_addr[6]_reg`` to ``csr_rdata[1]_reg``
     - +19.0 ps, the same scan path
   * - shift FF
     - +810.3 ps, ``csr_addr[6]_reg`` to ``u_csr.counter[114]_reg``
     - +2.6 ps, the same scan path

The banks' flops now arrive at 448.0 to 499.9 ps at SS and the top's
registers at 428.3 to 498.9 ps (``runs/stlb_top_v4d.rst``); the latest pin
is still ``u_bank0/l4_page[47]_reg``, 1.0 ps after the top's latest register.
Setup inside the bank (+1.5 ps at SS) is the bank's own path of
``make_signoff_v4`` and did not change.

On ``make_signoff_v6`` the worst paths are ``u_bank0/fill_data_q[5]_reg`` to
``u_bank0/u_lookup.valid_q[218]_reg`` (+11.7 ps, func SS), and for hold
``u_large.valid_q[83]_reg`` to ``u_large.buffer_row_q[109]_reg`` at SS
(+18.2 ps) and ``u_walk.u_stage2.valid[131]_reg`` to
``u_walk.u_stage2.valid[146]_reg`` at FF (+4.3 ps), both scan paths. Its skew
misses at SS on one top register, ``slot_fill_data[0]_reg`` at 559.1 ps,
30.0 ps after the next (``runs/make_signoff_v6.rst``).

Layout of release 1.0 (make_signoff_v7b)
----------------------------------------

Run ``make_signoff_v7b`` ran ``make flat-timing`` within ``make signoff``
(top at commit f61d9e5 from its clock stage on, bank at 79e20e3), on the
netlists and SPEF of that run's sign-off of both levels.

::

   make_signoff_v7b (release 1.0)
   FLAT func SS setup 5.3 ps, hold 21.4 ps, core_clk insertion 509.6 ps, skew 60.7 ps (448.9 to 509.6 ps), derated skew 123.6 ps    PASS
   FLAT func FF setup 218.4 ps, hold 5.3 ps, core_clk insertion 324.2 ps, skew 57.9 ps (266.4 to 324.2 ps), derated skew 93.8 ps     PASS
   FLAT shift SS setup 530.0 ps, hold 21.4 ps, core_clk insertion 509.6 ps, skew 60.7 ps (448.9 to 509.6 ps), derated skew 123.6 ps   PASS
   FLAT shift FF setup 819.0 ps, hold 5.3 ps, core_clk insertion 324.2 ps, skew 57.9 ps (266.4 to 324.2 ps), derated skew 93.8 ps    PASS

.. list-table::
   :header-rows: 1

   * - view
     - worst setup
     - worst hold
   * - func SS
     - +5.3 ps, ``u_bank0/fill_data_q[7]_reg`` to ``u_bank0/u_lookup.plru_q[307]_reg``, inside a bank
     - +21.4 ps, ``u_bank3/u_waiters.entry_q[1]_reg`` to ``u_bank3/u_retry.g_entry[1].word_q[49]_reg``, inside a bank
   * - func FF
     - +218.4 ps, ``walk_fill_kind[1]`` to ``u_walk.u_fill_input.fill_ready_q_reg``
     - +5.3 ps, ``walk_req_vmid[7]_reg`` to ``u_slot.other_page_q[32]_reg`` (scan input)
   * - shift SS
     - +530.0 ps, ``csr_addr[6]_reg`` to ``csr_rdata[1]_reg``
     - +21.4 ps, the same path as in func
   * - shift FF
     - +819.0 ps, ``csr_addr[2]_reg`` to ``csr_rdata[1]_reg``
     - +5.3 ps, the same scan path

The earliest pin at SS is the top's ``walk_req_ptr[20]_reg`` and the latest
the top's ``u_response.g_buffer[3].place_q[1]_reg``; the four banks' flops lie
between (457.2 to 507.1 ps), after the ECO moved five spine buffers to SLVT.
At FF the latest pin is ``u_bank0/l4_page[47]_reg``.
