Global route against extraction at the top
==========================================

The top's route stage repairs setup, slew and hold on parasitics estimated from
the global route, with the kit's layer and via values (``setRC.tcl``), and then
routes in detail. On the top's second run (layout commit 0db6806) that estimate
read -14.1 ps of setup at SS after repair, while the ECO stage's extraction of
the same routed database read -72.5 ps. Hold at SS also read better on the
estimate (25.2 ps against 15.7 ps extracted), while at FF the extraction read
better (7.8 ps against 3.2 ps). We timed that routed database again in
OpenROAD runs of our own, with the route stage's libraries, constraints,
``setRC.tcl`` and routing layers, to find where the estimate is short and what
hold margin the repair needs. Nothing was written back to the database.

Three sets of parasitics were compared on the same netlist:

* Global route. ``global_route`` skips nets that already carry detailed wires,
  so we dropped the wires in memory and routed again with the stage's layer
  adjustments, then ran ``estimate_parasitics -global_routing``.
  ``read_guides`` on the stage's own guide file gives no parasitics
  (GRT-0008), so the stage's own estimate can't be rebuilt this way.
* Routed wires at the kit's values. Our new global route is not the stage's
  (353,741 vias against 340,968, and 31% of the nets over 50 um have a
  different main layer than the detailed route). The stage's guides have
  the detailed route's main layer on 98% of those nets and its length
  within 0.2% (median), so we also built the estimate on the detailed wires
  themselves: each segment gets the kit's R and C per um of its layer, each cut
  the kit's via R, with no coupling. This stands for the stage's estimate on
  the final layer assignment. Its hold figures (26.6 ps at SS, 2.8 ps at FF)
  are within 1.4 ps of the stage's, but its setup is 23 ps better, because it
  leaves out the C that the estimator adds at pins and gcell ends.
* Extraction, the ECO stage's SPEF read at both corners. It reproduces the ECO
  stage's -72.5 ps, 15.7 ps and 7.8 ps exactly.

====================================  ===========  ===========  ===========
parasitics                            setup, SS    hold, SS     hold, FF
====================================  ===========  ===========  ===========
route stage's estimate (its log)      -14.1 ps     25.2 ps      3.2 ps
new global route, kit values          -18.2 ps     17.1 ps      5.2 ps
routed wires, kit values              +8.7 ps      26.6 ps      2.8 ps
routed wires, fitted values           +6.0 ps      26.2 ps      2.6 ps
extraction                            -72.5 ps     15.7 ps      7.8 ps
====================================  ===========  ===========  ===========

Layer RC, vias and detours
--------------------------

We fitted the extraction of every signal net against its length per layer in
the stage's guides (least squares over 40,631 nets, vias counted in the
detailed route). The kit's values are off by 25% to 60% on some layers (M2
resistance, M6 and M7 capacitance), in both directions, so they partly cancel
over a typical net.

=====  ==============  ==============  ==============  ==============
layer  kit R, ohm/um   fitted R        kit C, fF/um    fitted C
=====  ==============  ==============  ==============  ==============
M2     46.2            28.9            0.185           0.165
M3     36.3            31.3            0.154           0.168
M4     20.3            18.3            0.189           0.176
M5     19.3            18.9            0.172           0.190
M6     11.9            11.8            0.176           0.133
M7     12.5            12.5            0.147           0.197
=====  ==============  ==============  ==============  ==============

The fitted via resistances are 18.7, 18.4 and 17.7 ohm for V1 to V3 (kit
17.2), 13.5 and 12.4 ohm for V4 and V5 (kit 11.8) and 10.2 ohm for V6 (kit
8.2). Vias are therefore not where the estimate is short, although they carry
much of the resistance on short, many-pin nets (on ``net18332``, 221 vias are
3.9 of its 7.1 kohm). Detours are not either. The detailed route of a net over
50 um is 0.2% longer than its guides at the median and 12% at the 99th
percentile.

On the routed wires, the fitted values bring the total C of signal nets to
0.998 of the extraction and the total R to 1.014 (kit values 0.956 and
1.102). Per net the spread stays. On nets over 50 um, the extracted C against
the fitted estimate runs from about 0.8 at the 10th percentile to 1.15 to 1.34
at the 90th, by layer. On M3, M5 and M7, 60% to 75% of the extracted C is
coupling to neighbours, and the neighbours vary from net to net.

Clock nets come out 28% higher in C and 26% higher in R on the new global
route than extracted (12% and 9% on the routed wires), so the estimated clock
arrives 16 to 27 ps later at the top's register leaves at SS. Between two top
registers this cancels to within 5 ps. It does not cancel where the launch is
a bank partition, whose clock pin hangs off a shallow branch.

Setup
-----

The estimate's worst 20 setup paths at SS, timed on the same start, end and
pins:

=====================================================  ==========  ==========  ==========
endpoint                                               global      extracted   difference
                                                       route
=====================================================  ==========  ==========  ==========
``rsp_frame[19]_reg/D``                                -18.2       -23.3       -5.1
``rsp_frame[4]_reg/D``                                 -10.1       -7.9        +2.1
``rsp_frame[16]_reg/D``                                +1.3        -2.5        -3.8
``u_walk.u_fill_input.count[2]_reg/D``                 +4.7        +17.9       +13.2
``u_walk.u_fill_input.g_place[2].u_gate.u_icg/ENA``    +5.3        +24.4       +19.1
``u_walk.u_stage2.u_stage2_ram1.u_ram/addr_in[7]``     +5.4        +36.3       +30.9
``rsp_frame[18]_reg/D``                                +6.3        -0.1        -6.4
``rsp_frame[36]_reg/D``                                +6.5        +8.1        +1.7
``rsp_frame[3]_reg/D``                                 +6.9        -3.9        -10.7
``rsp_frame[12]_reg/D``                                +7.8        -3.2        -11.0
``u_walk.u_fill_input.g_place[0].u_gate.u_icg/ENA``    +8.2        +27.9       +19.7
``u_walk.u_partial_walk.victim[32]_reg/D``             +9.0        +32.6       +23.6
``u_walk.probe_gva[38]_reg/D``                         +9.4        -72.5       -81.9
``rsp_frame[35]_reg/D``                                +9.8        +16.5       +6.7
``u_walk.u_partial_walk.u_walk_ram.u_ram/wd_in[191]``  +13.4       +22.1       +8.7
``rsp_frame[7]_reg/D``                                 +13.5       +10.4       -3.1
``rsp_frame[26]_reg/D``                                +13.7       +19.1       +5.4
``rsp_frame[33]_reg/D``                                +14.2       +14.8       +0.7
``u_walk.u_partial_walk.u_walk_ram.u_ram/wd_in[63]``   +16.1       +24.0       +7.9
``u_walk.u_partial_walk.victim[48]_reg/D``             +17.5       +42.8       +25.3
=====================================================  ==========  ==========  ==========

Slack in ps. Apart from one path the difference runs from -11.0 to +30.9 ps,
+6.6 ps on average. The response paths (``rsp_frame``) lose up to 16 ps of
wire delay, 4 to 10 ps of it on ``net18332``, a 50-pin net that the detailed
route keeps on M2 and M3 with 221 vias, while their launch and capture clocks
move within 5 ps of each other. The paths that gain 13 to 31 ps either start
at a port or end at an SRAM, where the extracted clock is faster at the launch
than at the capture, or gain on cells whose short nets carry less C than
estimated (the ``victim`` registers).

The exception, ``probe_gva[38]``, is the extraction's worst path. All 20 of
the extraction's worst endpoints are in one cone, from ``u_bank3/walk_valid``
through two buffered wires of about 100 um into ``u_walk.probe_gva``,
``issue_vmid``, ``issue_id`` and ``probe_pcid``:

=====================================  ==========  ============  ==========
endpoint                               extracted   routed wires  global
                                                   (kit values)  route
=====================================  ==========  ============  ==========
``u_walk.probe_gva[38]_reg/D``         -72.5       +15.1         +9.4
``u_walk.probe_gva[34]_reg/D``         -62.3       +26.8         +37.7
``u_walk.probe_gva[35]_reg/D``         -60.7       +25.5         +44.6
``u_walk.probe_gva[37]_reg/D``         -49.5       +25.3         +35.5
``u_walk.issue_vmid[8]_reg/D``         -46.4       +35.6         +25.3
``u_walk.issue_vmid[5]_reg/D``         -46.3       +31.4         +63.2
``u_walk.issue_vmid[9]_reg/D``         -45.7       +30.8         +40.4
``u_walk.probe_gva[41]_reg/D``         -42.6       +64.2         +62.0
=====================================  ==========  ============  ==========

The next twelve, down to -26.8 ps extracted, look the same. On the same
detailed wires, the worst one is 87.6 ps better on the kit's values than
extracted, so the error is not in the layer assignment or the lengths:

==========================================  ==========  ==========  ==========
part of ``probe_gva[38]`` path              kit values  extracted   slack lost
==========================================  ==========  ==========  ==========
capture clock                               418.8       406.3       12.6
launch clock, top to ``u_bank3``            264.6       268.0       3.3
wire to ``place14978/A`` (``net14978``)     29.0        48.1        19.2
wire to ``_38652_/C`` (``net12517``)        18.1        37.9        19.8
other wires                                                         11.5
cells, from the slower slews                                        21.1
slack                                       +15.1       -72.5       87.6
==========================================  ==========  ==========  ==========

Arrival and delay in ps at SS. ``net14978`` runs 88 um on M3 and ``net12517``
92 um on M5. Their extracted C is 20.8 and 24.3 fF against 16.3 and 17.8 fF
estimated, and 16.3 and 19.6 fF of it is coupling. These two wires sit in the
dense vertical channels between the banks and ``u_walk``, at the top of the
coupling spread above.

Correction
----------

We timed both sets of 20 paths on five sets of parasitics:

========================================  ==============  ==============  ==============
values                                    estimate's      extraction's    hold, SS and
                                          worst 20        worst 20        FF (ps)
========================================  ==============  ==============  ==============
kit, new global route                     +2.1 (-81.9)    -84.1 (-109.5)  17.1 and 5.2
fitted, new global route                  -14.1 (-88.2)   -86.6 (-106.8)  16.7 and 4.2
long vertical wires, new global route     +40.6 (-20.9)   -21.0 (-42.7)   26.1 and 2.3
kit, routed wires                         -23.2 (-87.6)   -79.8 (-106.8)  26.6 and 2.8
fitted, routed wires                      -26.7 (-92.5)   -84.0 (-109.7)  26.2 and 2.6
========================================  ==============  ==============  ==============

Extracted minus estimated slack in ps, mean and, in parentheses, worst. The
fitted values on the new global route were fitted against its own lengths
(0.150 to 0.192 fF/um), close to the table above. The long-wire set raises C
on M3, M5 and M7 to 0.186, 0.220 and 0.222 fF/um, the 75th percentile of
long single-layer nets, and R on M5 and M7 to 20.7 and 14.5 ohm/um.

None of them brings both sets within a few ps of extraction. The kit's values
are close on the estimate's own worst paths only because two errors cancel.
The estimate puts more C on short nets and clock nets than extraction finds
(33% more on nets under 10 um, 28% more on clock nets), and too little on long
nets, where coupling dominates. With the fitted values, or on the routed
wires, the first error goes and the estimate becomes 14 to 27 ps optimistic on
those paths. The long-wire values cover
most of the extraction's worst cone but make the other critical paths 40 ps
pessimistic, which repair would then chase. A value per layer follows the
average net, and the setup failure is two wires with about 30% more C than
their layer's average.

We therefore leave the kit's values in the route stage. The fitted values
should not go in on their own, since they hide 14 ps more of the setup
shortfall. The ECO stage's repair on extraction stays the step that closes
setup, as it did on this run (-72.5 to +8.4 ps with 244 threshold-voltage
swaps). The cone from the banks' walk outputs is better handled in the
layout, by wider spacing on its long buffered wires or by shorter hops between
its buffers. We have not tried either.

Hold
----

For the extraction's worst 200 hold endpoints at FF we compared each
endpoint's extracted slack with its estimated slack:

==========================  ==================  ==================  ==================
extracted minus estimated   new global route,   routed wires,       routed wires,
slack at FF                 kit values          kit values          fitted values
==========================  ==================  ==================  ==================
mean, all 200               -7.3                -4.1                -4.1
mean, 67 scan inputs        -6.5                -2.9                -3.0
worst                       -21.9               -16.3               -16.7
5th percentile              -15.2               -11.8               -11.4
share below zero            96%                 88%                 83%
==========================  ==================  ==================  ==================

Slack in ps. At these endpoints the estimate is optimistic, and the fitted
values change that by less than 1 ps. On the new global route the launch clock
gains 18.0 ps on extraction and the capture clock 13.8 ps, so 4.2 ps of the
loss comes from the clock and the rest from the data paths. The largest losses,
17 to 22 ps, are at the inputs of one SRAM (``u_walk.u_stage2.u_stage2_ram1``),
and on the routed wires at ``poison_vmid[13]_reg/D`` and the same SRAM. The
estimate's own worst endpoint at FF reads 5.2 ps (2.8 ps on the routed wires)
and the extraction's 7.8 ps only because the two worst lists hold different
endpoints. At SS, on the routed wires, the extraction's worst 200 lost 2.0 ps
on average and at most 25.7 ps. SS hold is not the limit here, since it stays
at 15.7 ps extracted.

Of the extraction's worst 200 hold endpoints at FF, 67 (34%) are scan inputs
(SI), and at SS 171 of 200 are. Every one of the 67 at FF runs between two
registers on different clock leaf nets, for example
``u_response.g_buffer[2].place_q[2]_reg`` on ``clknet_leaf_247_core_clk_regs``
to ``place_q[80]_reg`` on ``clknet_leaf_246_core_clk_regs``. The capture clock
arrives 20.7 ps after the launch clock on average (median 21.6 ps, at most
50.7 ps), after reconvergence pessimism is taken off and with the 5% derates.
At SS, the 46 scan paths within one leaf have no skew and the 125 across leaves
have 12.8 ps on average.

We recommend keeping the hold margin at 25 ps for repair on the global route.
Extracted hold at FF fell up to 16.3 ps below the estimate on the final layer
assignment and up to 21.9 ps below it on a new global route, and the flow's
next global route will differ from this one as ours did. A margin under about
22 ps can therefore leave extracted violations, and 25 ps keeps 3 ps in hand.
The 5,014 hold buffers of this run sit mostly on scan paths, and every scan
path among the worst 200 at FF crosses leaves, so ordering each scan chain
within its clock leaf should save more of them than a smaller margin would.

Not checked
-----------

The stage's own global route could not be estimated again, so every estimate
here is either a new global route or the routed wires, and the routed wires
leave out the estimate's extra length. Hold at SS on the new global route was
not compared, because that run was stopped before it finished. In the
fitted-values column, one endpoint (``u_bank3/scan_in[0]``) was left out of the
worst and the percentiles, because a run that had first made the setup queries
timed it 14.5 ps better than a fresh run did on the same parasitics. We did not
run a route stage with any of the changed values, so their effect on repair is
not measured, and neither the spacing nor the scan ordering proposed above was
tried.
