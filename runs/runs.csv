run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
stlb_bank_scan,48590ac,stlb_bank,scan,,,,,,,"earlier netlist (3906 flops): 4 chains of 976-977, 3910 tie cells removed; shift check 4 passed 0 failed, with one chain cut 3 passed 1 failed"
stlb_bank_cts,48590ac,stlb_bank,cts,0.6,0.0,8.5,,,3640.9,"earlier netlist: BUFx12 tree with SRAM clock buffers, SS latency 194.5-266.4 ps, skew 71.9 ps SS and 50.7 ps FF, 1761 hold buffers"
stlb_bank_cts_final,48590ac,stlb_bank,cts,4.3,0.0,10.0,,,3603.6,"3837 flops in 4 chains of 959-960; SS latency 205.4-324.3 ps, skew 118.9 ps SS and 86.4 ps FF; u_way2 and u_way3 clocks 60 ps after the flops' median"
stlb_place_first,6d0f747,stlb,place,-316.2,-357281.2,-16.2,,,4777.1,"first top placement: scan_en timed in func with a 500 ps budget (3894 failing SE pins), reset synchronizer at the south channel; no repair_timing"
stlb_place_reset_repair_a,3ab0956,stlb,place,,,,,,,"stopped by check_constrained: core_rst_n and apb_rst_n had no input delay, u_apb.u_core_reset_sync first stage and 16 undriven bank scan outputs unconstrained"
stlb_place_reset_repair_b,3ab0956,stlb,place,,,,,,,"global placement crashed (segmentation fault) in its second timing-driven pass with the reset synchronizer in a placement region; cells fixed instead"
stlb_place_reset_repair,3ab0956,stlb,place,18.9,0.0,-3.5,,,4814.6,"scan_en held at 0 in func, reset synchronizer fixed at the north-west corner, north pins over the strip, 2 MB row select registered and fill parity in L2, repair_timing margin 30 ps (-57.5 before it, 52 VT swaps); scan_en left unbuffered"
stlb_place_bank_orientation,3ab0956,stlb,place,26.9,0.0,-2.5,,,4846.7,"all banks R0 (bank 3 walk request 18.9 -> 104.6 ps), reset-gated pins in groups of their own, scan_en released for repair_design (4817 loads -> 1); -99.2 ps before repair_timing, 93 VT swaps; top-check fails scan-enable (854 flops 20-24 buffers deep)"
stlb_bank_place_ci,18a63a9,stlb_bank,place,27.2,0.0,-7.0,,,3619.4,"clean clone, .ci/run with CI=true and an empty HOME: make ci passed in 19 minutes; placement with setup repair at a 30 ps margin, 27277 cells, 55.1% utilization"
stlb_bank_route_fill_first,48590ac,stlb_bank,route,-18.8,,9.3,0,1175,,"decaps and filler placed before detailed routing; slack at global route; router stopped in its fourth pass with 1175 markers, about 60 of them M1 spacing between cells"
stlb_walk_ready_register,4f599b8,stlb,bench,,,,,,,"walk_req_ready registered at its pin, walk_req_valid masked for the cycle after a transfer: bench 15 of 15 (0.9234 lookups a cycle, hit latency 5, VMID flush 266), mutants 26 of 30 and 18 of 20, walk unit bench 463 passed"
stlb_place_scan_enable_tree,4f599b8,stlb,place,4.2,0.0,-1.5,,,4867.1,"scan_en tree built after global placement (272 buffers, groups of at most 24), scan flops 3 to 8 buffers deep, top-check passes; -80.4 ps before repair_timing, 97 resizes (91 VT); worst path fill queue to partial-walk write data"
stlb_bank_route_fill_after,4f599b8,stlb_bank,route,1.8,0.0,8.0,0,0,3608.0,"filler after detailed routing; passes 8490, 1411, 1033, 23, 2, 0 markers; route stage 4249 s at 6 threads; skew 118.4 ps SS; estimated parasitics"
stlb_bank_final,4f599b8,stlb_bank,final,-30.6,-863.5,5.1,0,0,3608.0,"6_final with extracted parasitics (one ASAP7 rule set for both corners); setup misses by 30.6 ps at SS where estimates gave +1.8; skew 110.2 ps SS, 78.8 ps FF; GDS streamed in 8 s"
stlb_bank_scan_shift_final,4f599b8,stlb_bank,final,,,,,,,"scripts/scan_shift_check.sh on the final netlist: 4 passed 0 failed; chains of 959, 959, 959 (inverted) and 960"
stlb_bank_signoff_partial,4f599b8,stlb_bank,signoff,-30.6,-863.5,5.1,0,0,3608.0,"signoff run --only timing,layout,structure: placement, macros, grid, routing, antenna, power (31.5 mW), corners, parasitics, clocks, sdc, constrained, exceptions pass; slack -30.6 ps func SS; 6 slew pins over 0.32 ns; IR 1.04% VDD against 0.5%; structure lists two reasons since"
stlb_cts_attempt,4f599b8,stlb,cts,,,,,,,"top scan stitched: 3 core_clk chains of 1574 flops and the apb_clk chain of 59 (inverted); first tree run stopped in its setup repair after 56 minutes with 4380 failing endpoints, no tree database written"
stlb_bank_signoff_rest,3df6bc1,stlb_bank,signoff,,,,,0,,"signoff --only drc,lvs,gatesim,equiv,rtl,crossings on the 4f599b8 database: all six pass (DRC 0 judged violations on 38 of 187 windows, 13149 stock markers not judged); each failed only on its now stale pending row"
stlb_place_final_views,3df6bc1,stlb,place,20.7,0.0,-1.2,,,4885.4,"top from floorplan on the routed bank's views (6_final, one session a corner): die 241.11 x 482.22 um, 71.3% with banks and SRAMs as macros, 36777 cells with 4524 buffers; scan 3 x 1574 + 59"
stlb_bank_cts_taps,3df6bc1,stlb_bank,cts,15.0,0.0,10.0,,,3603.2,"second bank run (M5 straps every 2.7 um): SRAM clock pins on tap buffers beside the pin, tried on up to ten tree nets each: 255.2, 256.0, 267.1, 267.9 ps against registers at 233.8-285.2; SS latency 212.0-294.6 ps, skew 82.6 ps SS and 59.4 ps FF by estimate"
stlb_cts_macro_tree,3df6bc1,stlb,cts,,,,,,,"banks left on the tree builder's macro tree with their views' insertion: bank pins at 400-410 ps and the registers delayed to 655-734 ps, past the 600 ps budget; stopped (cts.tcl before 3df6bc1)"
stlb_cts_spines_first,3df6bc1,stlb,cts,,,,,,,"bank spines from the core_clk pin, BUFx12 every 50 um: banks 1 and 2 at 160-164 ps, banks 0 and 3 at 266-267 ps, registers 337-443 ps before two root delay buffers; spread between banks 107 ps, so nearer spines are now lengthened; stopped"
stlb_cts_reset_bound,46dd80a,stlb,cts,-345.5,-1605.6,9.9,,,4811.1,"spines lengthened (8 buffers) and 4 root delay buffers: bank pins 255-268 ps, registers 451-559 ps; six ready outputs missed by up to 345 ps on the reset-to-output bound, because the reset's input delay took the tree's mean arrival (490 ps) at the launch only (46dd80a's flow with the constraints of 3df6bc1); SDC changed, stage rerun"
stlb_cts,46dd80a,stlb,cts,14.5,0.0,9.9,,,4809.0,"reset inputs delayed from the clock edge at the pin; bank spines 255.2-267.6 ps, registers 451.4-558.5 ps, SRAM taps 498.2-516.0 ps; 35364 cells; estimates at SS"
stlb_bank_eco_trial,e7ce161,stlb_bank,eco,2.1,0.0,5.1,,,,"flow/eco.tcl on the first bank's routed database (-30.6 ps): an ECO with cell insertion and incremental routing crashed twice in the router's connectivity check after about 30 minutes; threshold-voltage swaps only (88 cells, same outline and pins, no routing change) reached +2.1 ps at SS; 9 slew pins stay"
stlb_bank_route_v2,46dd80a,stlb_bank,route,24.6,0.0,8.7,0,0,3607.6,"second bank run: M5 straps every 2.7 um, clock taps, 30 ps setup and 20% slew margins at global route; 0 router markers, route stage 5133 s at 6 threads; skew 83.4 ps SS, 60.9 ps FF by estimate"
stlb_bank_final_v2_first_eco,e7ce161,stlb_bank,final,10.8,0.0,5.6,0,0,3607.6,"second bank run to GDS with repair_timing's threshold-voltage move in the ECO: one swap, +10.8 ps at SS, but the swapped cell's three nets lost their detailed wires (signoff lvs: 3 nets open, 2 wires missing from the GDS); superseded"
stlb_bank_final_v2,513267f,stlb_bank,final,4.6,0.0,5.6,0,0,3607.6,"second bank run to GDS: ECO by swapMaster found +4.6 ps setup, +5.6 ps hold at FF and no slew pin, and had no cell to swap; latency 189.6-262.6 ps SS, skew 73.0 ps SS and 48.2 ps FF; views one session a corner"
stlb_bank_eco_swapmaster,513267f,stlb_bank,eco,0.7,0.0,5.1,,,,"flow/eco.tcl by swapMaster on the first bank's routed database: -30.6 to +0.7 ps at SS with 214 swaps in one round, every net's wires kept; 9 slew pins stay"
stlb_bank_signoff,68df516,stlb_bank,signoff,4.6,0.0,5.6,0,0,3607.6,"signoff run, whole, -j 4 --record: SIGNOFF PASS, 27 checks pass; IR 0.245% VDD and 0.19% VSS, power 31.49 mW, skew 40.9 ps (signoff's), DRC 0, coverage 100%, mutants 86.7% and 85.0% control; 47 minutes"
stlb_route,46dd80a,stlb,route,5.8,0.0,4.1,0,1,4837.0,"top route on the second bank's views, 8 threads: first attempt killed by the kernel for memory at 21 GB beside other runs; rerun alone 6604 s; global route repair to +5.8 ps; detailed route passes 8953, 1083, 583, 7, then 1 marker on M4 in every pass to the end; skew 180 ps SS by estimate"
stlb_final,14eef84,stlb,final,3.8,0.0,-9.2,0,1,4837.0,"ECO on the extraction: -23.6 ps at SS and 5 slew pins before, 9 threshold-voltage swaps to +3.8 ps; hold -9.2 ps at FF stays (the ECO makes no hold repair); latency 371.5-499.6 ps SS, skew 128.0 ps SS and 151.8 ps FF over the top's own sinks; 12 clock nets renamed in the routed databases (cell and net of one name), final stage and stream run again"
flat_timing,29caedc,stlb,flat,-1.0,,-11.3,,,,"scripts/flat_timing.tcl on both levels' signoff netlists and SPEF, four runs: func SS setup -1.0 ps and skew 133.6 ps, func FF hold -11.3 ps and skew 92.1 ps, shift SS skew 130.9 ps, shift FF hold -12.8 ps; insertion 371.5-505.1 ps SS and 232.4-324.5 ps FF, within 600"
scan_shift_top,29caedc,stlb,final,,,,,,,"scripts/scan_shift_check.sh on the top's final netlist with the bank's: 20 passed, 0 failed (16 bank chains of 959-960 through the four banks, 3 of 1574, the apb_clk chain of 59); bad input: chain 0's length given as 958"
stlb_signoff,29caedc,stlb,signoff,,,-9.2,,1,4837.0,"first whole signoff run of the top, -j 10 --record: lock, size, design, bench, coverage, mutants (26/30, 18/20), gatesim, equiv, placement, grid, power, parasitics, corners, constrained, sdc, lvs pass, setup met; fail slack (hold -9.2 ps FF, -4.2 ps TT), electrical (5 pins), clocks (5 clock-slew pins), ir 2.71%, macros (bank abstract), routing (1 marker), rtl (322 victim registers differ from the RTL), structure, crossings, exceptions (configuration, mended); drc not ended at landing"
stlb_signoff_fix,d53bbe8,stlb,signoff,,,,,,,"signoff --only structure,crossings,exceptions after listing walk_fill_data[127:110], naming the CSR registers as the final netlist has them and removing the shift mode's unmatched reset bound: structure, crossings and exceptions pass"
stlb_rtl_victim_names,676d508,stlb,rtl,,,,,,,"the first whole run's rtl check found all 320 victim bits of the stage-two TLB and partial-walk cache and both fill_way flops different: synthesis (read_slang --no-implicit-memories) flattened the unpacked victim arrays high index first, so the netlist's victim[k] held entry 255-k (63-k); a 20,000-cycle random simulation of the RTL against Yosys's memory model agreed; victim arrays made packed vectors"
stlb_cts_v2,0db6806,stlb,cts,15.3,0.0,9.9,,,4708.4,"second top run from synthesis (new RTL, 2 MB ways two halos apart, M8/M9 every 12.5 um): 5 tree nets split for slew, 7 late leaves moved, 82 pad buffers; registers 348.3-432.6 ps before, 351.7-395.8 ps after by estimate, then 464.2-508.3 ps behind 4 root delay buffers; bank spines 253.1-265.8 ps; 34,082 cells"
stlb_route_v2,0db6806,stlb,route,-14.1,-21.9,3.2,0,0,5103.9,"global route -82.1 ps, repaired to +30.1 ps; hold repair at 25 ps of margin on global-route parasitics inserted 5014 buffers and took about an hour (each buffer reroutes incrementally), and left -14.1 ps of setup after the second global route; detailed route passes 8952, 1025, 633, 28, 0; route stage 8205 s at 8 threads"
stlb_final_v2,0db6806,stlb,final,8.4,0.0,7.8,0,0,5103.9,"ECO on the extraction: -72.5 ps at SS and 3 slew pins before, 244 threshold-voltage swaps to +8.4 ps; hold +15.7 ps SS, +7.8 ps FF; 39,278 cells, utilization 71.5%"
stlb_signoff_v2,ae9b798,stlb,signoff,8.4,0.0,1.2,0,0,5103.9,"second whole signoff run of the top (layout of 0db6806), -j 10 --record, 73 min: slack, macros, ir (0.897% VDD), routing, rtl, drc (0 judged on 245 windows) met and failed only on their stale pending rows; open: electrical (3 scan-enable pins 336.1 ps at SS), clocks (1 clock pin 109.3 ps at TT), levels (the bank GDS was written again after the bank's run); SIGNOFF FAIL"
stlb_function_v2,eb9136d,stlb,signoff,,,,,,,"signoff --only bench,coverage,mutants,gatesim after the bench changed during stlb_signoff_v2: bench 16 of 16, coverage 98.9% lines and 98.4% branches, gatesim 24 of 24, mutants 30 of 30 and 20 of 20"
flat_timing_v2,ae9b798,stlb,flat,-22.2,,-0.9,,,,"make flat-timing on stlb_signoff_v2 and stlb_bank_signoff: func SS setup -22.2 ps (scan_in[3] into a bank-0 chain), func FF hold -0.9 ps (scan_in[12] into a bank-3 chain), shift FF passes; skew 125.4 ps SS and 90.9 ps FF with derates, 71.2 and 58.6 ps by late arrivals"
stlb_bank_signoff_v3,eb9136d,stlb_bank,signoff,4.6,0.0,5.6,0,0,3607.6,"whole bank run repeated, -j 12 --record, 21 min, on the bank GDS that make wrote again from the same database: SIGNOFF PASS, 27 checks; mutants 28 of 30 and 18 of 20 with the stronger bench (survivors 3, 6, 99, 100, reasoned unobservable)"
stlb_levels_v2,b1f212e,stlb,signoff,,,,,,,"signoff --only levels on the top after stlb_bank_signoff_v3: levels passes; its only failing item was the stale pending row"
stlb_gr_correlation,0db6806,stlb,analysis,,,,,,,"global route against extraction on the second top layout: setup gap in one coupled cone (u_bank3/walk_valid into u_walk, up to 87.6 ps on the same wires), no per-layer RC fit within a few ps; extracted hold at FF 7.3 ps worse than global route on average over the worst 200 endpoints (5th percentile 15.2, worst 21.9); route hold margin set to 15 ps"
stlb_cell_census,0db6806,both,analysis,,,,,,,"make cell-census on every stage database of the second top layout and the bank (68df516): top 13,466 inserted cells, 7,735 of them hold buffers (2,719 clock stage, 5,014 route), 5,295 feeding only scan inputs; bank 1,524 hold buffers, 905 scan-only"
flat_timing_v3,dbb5a13,stlb,flat,-31.5,,4.8,,,,"flat timing on stlb_signoff_v2 with the reference read after the SPEF, gated flops timed in shift and skew by late arrivals: func SS -31.5 ps (scan_in[3]), func FF +4.8 ps, shift SS and FF pass; skew 71.2 ps SS, 58.6 ps FF (derated 125.4 / 90.9 for information); view against flat by bank port group in runs/flat_timing.rst"
stlb_bank_views_v3,92d5bee,stlb_bank,views,,,,,,,"bank views with inputs limited to 320 ps and timed at it, late clock at 60 ps and the derates added to setup and hold checks: 800 checks derated, 229 inputs limited; on the second top layout they give func SS -57.3 ps at u_bank0/scan_in[3] and 261 bank inputs over 320 ps (up to 832 ps)"
stlb_bank_mutants_v4,03c796e,stlb_bank,signoff,,,,,,,"signoff --only bench,coverage,mutants with the bank's own bench (extra_bench stlb_bank_tb: sweep_fields, retry_limit): bench 14 of 14, coverage 408/408 lines 117/117 branches, mutants 28 of 30, control 19 of 20; mutant 99 caught, 3, 6 and 100 survive (reasoned in doc/verification.rst)"
stlb_ir_banks,a40e93f,stlb,signoff,,,,,,,"signoff --only power,ir on the second top layout after stlb_bank_signoff_v3, so that the banks count at their own run's 31.49 mW each: 164.97 mW for the block, static drop 2.02% VDD (14.2 mV) and 1.89% VSS against the top's 2.5%; stlb_signoff_v2 had counted the banks at 0 W"
stlb_synth_units,a40e93f,stlb,synth,,,,,,,"flow/synth.tcl with the hierarchy kept, for the size breakdown by unit only: 30,714 cells, 4,851 flops (about 9% over the flat netlist); 2 MB array about 9,250 cells, stage-two TLB about 6,800"
ci_dry_v4,d03c16c,both,ci,,,,,,,".ci/run on a clean clone with CI=true and an empty HOME: exit 0 after 667 s"
stlb_bank_release_v1,6ad78dd,stlb_bank,signoff,4.6,0.0,5.6,0,0,3607.6,"signoff run --release on the bank's final database (layout of 68df516), -j 4, 34 min: SIGNOFF PASS, 29 passed; DRC on 38 of 187 windows, mutants 93.3% and control 90.0% by the design's own bench alone"
stlb_cts_v3_aborted,dad019c,stlb,cts,-25.8,-25.8,9.4,,,4669.4,"first clock stage of the third run, stopped before routing: a split copy of the root beside it on the port's net kept its registers early (411 to 646 ps by estimate), then the root delay was sized on spine arrivals read before the root left the port's net (banks' flops about 55 ps before the registers); both mended"
stlb_place_v3,92d5bee,stlb,place,26.9,0.0,-2.0,,,4784.4,"placement on the bank's v3 views with scan-enable leaves cut to 45 um of span: 274 leaves (256 before), 35,518 cells, 4,784 buffers, utilization 71.2%"
stlb_cts_v3,6ad78dd,stlb,cts,-2.2,-2.2,9.4,,,4665.2,"27 driver copies for slew and spread, no late leaf moved, 127 pad buffers, 3 root delay buffers; registers 477.5 to 539.5 ps by estimate, banks' pins 273.4 to 284.7 ps; chains stitched by leaf (leaf changes 951/1024/1095/19 to 129/136/199/7); 1,588 hold buffers; clock slew worst 56.3 ps at SS"
stlb_route_v3,6ad78dd,stlb,route,0.3,0.0,3.5,0,0,4754.4,"global route -45.1 / -4.6 ps before repair; repair_design 228 buffers (162 slew pins, mostly bank inputs), setup 354 resized, hold to 15 ps with 604 buffers; detailed route 9005, 1090, 637, 6, 1, 0 markers; 4,855 s at 8 threads (8,205 s before)"
stlb_eco_v3_crash,6ad78dd,stlb,eco,,,,,,,"ECO stage's first hold phase stopped with a segmentation fault in PathExpanded (setup slack asked while hold path ends were read); pins now collected first"
stlb_final_v3,75007b5,stlb,final,1.5,0.0,-7.4,0,0,4754.4,"ECO on its extraction: -14.5 / -7.7 SS / -10.1 FF, 12 slew pins before; 52 setup, 3 slew and 3 hold swaps; after +1.5 / +6.5 / -7.4 ps, 0 slew pins, clock slew worst 51.9 ps at SS; two hold paths (scan_in[13], scan_in[12] into u_bank3) have only an RVT port buffer; 33,985 cells, utilization 71.4%, SLVT 4.3%"
stlb_handoff_v1,75007b5,both,handoff,,,,,,,"scripts/handoff.sh on the third top layout and the bank of 68df516: 15 files and manifest.tsv, tree clean, 0 sources differ, 0 stale"
stlb_signoff_v3,d8b4395,stlb,signoff,1.5,0.0,3.7,0,0,4754.4,"whole signoff run of the top's third layout (75007b5), -j 12 --record, 57 min: SIGNOFF PASS, 29 checks; hold +3.7 ps at FF on scan_in[13] into u_bank3, setup +1.5 ps at SS on u_bank3/walk_valid into u_walk; IR 2.02% VDD and 1.89% VSS with the banks at their own run's power; clock skew 56.9 ps, port skew 31.9 ps, clock slew 26.7 ps at TT; DRC 0 judged on 245 of 1,225 windows; coverage 98.9/98.4%, mutants 30/30 and 20/20; power 165.3 mW"
flat_timing_v4,d8b4395,stlb,flat,4.3,,4.9,,,,"make flat-timing on stlb_signoff_v3 and stlb_bank_signoff_v3: all four views pass; func SS setup +4.3 ps, func FF hold +4.9 ps; insertion 520.0 ps SS and 329.7 ps FF; skew 73.8 ps SS and 66.4 ps FF by late arrivals (134.7 / 101.2 derated, for information)"
stlb_own_checks_v3,d8b4395,both,checks,,,,,,,"on the third top layout: scan shift 20 of 20 chains, reset four-state 8 passed 0 failed, SLVT share bank 3.0% top 4.3%, floorplan and scan rules pass at both levels (top utilization 71.4%), make cell-census pass"
ci_dry_v5,ab3472d,both,ci,,,,,,,".ci/run on a clean clone with CI=true and an empty HOME: exit 0 after 790 s"
budget_flat_v4,efaf8e4,stlb,analysis,4.3,,,,,,"per bank port group on flat_timing_v4's inputs (func SS): top side and bank side of each group, worst over the four banks, against the 600 / 476 ps budget set; worst group the walk request outputs at +4.3 ps (top side 890 ps)"
stlb_release_v1,d8b4395,stlb,signoff,1.5,0.0,3.7,0,0,4754.4,"signoff run --release on the top's third layout (75007b5), -j 12, 51 min: SIGNOFF PASS, 30 checks (record compared)"
ci_dry_v6,c3e4457,both,ci,,,,,,,".ci/run on a clean clone with CI=true and an empty HOME: exit 0 after 549 s"
ci_dry_v7,405fe09,both,ci,,,,,,,".ci/run on a clean clone with CI=true and an empty HOME: exit 0 after 481 s"
make_signoff_v1,84e4c9d,stlb_bank,signoff,8.7,0.0,5.7,0,0,3607.6,"make signoff from an empty build/, NUM_THREADS=8: bank rebuilt (route 2098 s, figures as stlb_bank_route_v2), signoff run SIGNOFF PASS, 29 checks, 19 min at 5 jobs"
make_signoff_v1,84e4c9d,stlb,signoff,-9.9,-9.9,-3.2,0,0,4735.3,"same run: top rebuilt (route 2300 s, 33,773 cells), signoff run SIGNOFF FAIL on slack alone: output setup -9.9 ps func SS u_bank0/scan_out[3] to scan_out[3], hold -3.2 ps FF walk_fill_id[1] into the fill input; the flow read -1.0 / +1.1 ps because it chose the SDC's reference register before parasitics; clock slew 59.998 ps at TT; own checks all pass (flat +8.7 / +5.3 ps, skew 97.0 ps SS); wall 9631 s, the last hour shared with make_signoff_v2; record runs/make_signoff_v1.rst"
stlb_bank_release_v2,84e4c9d,stlb_bank,signoff,8.7,0.0,5.7,0,0,3607.6,"signoff run --release on the bank of make_signoff_v1, -j 4, 22 min: SIGNOFF PASS, 29 checks; mutants 93.3% and control 90.0% by the design's own bench alone; DRC on 38 of 187 windows"
stlb_eco_reference,a0afc71,stlb,eco,-9.4,,-3.0,,,,"flow/eco.tcl with the SDC read again after extraction, on make_signoff_v1's routed top in a scratch folder: before -44.9 ps SS, hold -3.0 ps FF; after 4 setup, 1 slew and 1 hold swaps -9.4 ps (sign-off -9.9) and +0.3 ps; the same path as sign-off's"
budget_v1,84e4c9d,stlb,analysis,10.3,,12.6,,,,"make port-budget (scripts/port_budget.tcl) on make_signoff_v1's sign-off outputs: every group reported in func and shift at SS and FF; worst func setup lookup result +10.3 ps (u_bank3/lres_valid), worst hold +12.6 ps (scan_in at FF); 76 pins without timing named (req_fill_data[127:110], walk_entry[3]); with a missing input it prints FAIL and exits 1"
make_signoff_v2,421e815,stlb_bank,signoff,7.5,0.0,6.1,0,0,3607.9,"make signoff from an empty build/ (started at a0afc71, moved to 421e815 before the top's floorplan): bank routed with the SDC read again at global route (+16.6 ps after repair), ECO -9.7 to +7.5 ps with 17 swaps; signoff run SIGNOFF PASS, 29 checks; IR 0.246%, 31.49 mW, clock slew 21.0 ps TT"
stlb_bank_release_v3,421e815,stlb_bank,signoff,7.5,0.0,6.1,0,0,3607.9,"signoff run --release on make_signoff_v2's bank, -j 4, 1254 s: SIGNOFF PASS, 29 checks"
make_signoff_v2,421e815,stlb,signoff,19.8,0.0,-0.9,0,0,4746.6,"same run: top route +18.5 / +9.6 ps at global route after repair (1,300 setup endpoints, 384 hold buffers), 0 markers; ECO -16.5 ps, -4.2 ps FF, 17 slew pins before, +19.8 ps, -0.9 ps, 6 slew pins after 56 swaps; signoff stopped after slack (hold -0.9 ps FF, 3 flop-inverter-SRAM paths) and electrical (6 slew pins: u_bank3/req_fill_data[50] 338.5 ps, scan-enable trunk 326-329 ps) failed; setup passes; record runs/make_signoff_v2.rst"
ci_dry_v8,bb56010,both,ci,,,,,,,".ci/run on a clean clone with CI=true and an empty HOME: exit 0 after 530 s"
make_signoff_v3,41e7b86,stlb,eco,26.3,0.0,2.9,0,0,5025.7,"make signoff on make_signoff_v2's build, top from its route stage: hold repair at 22 ps inserted 4,187 hold buffers (384 at 15 ps), route stage about 80 min; detailed route 0 markers; ECO before -32.3 ps, -0.3 ps FF, 2 slew pins, after +26.3 ps, +2.9 ps FF, 2 slew pins (u_bank3/req_fill_data[50] 353.7 ps, _37207_/A1 352.0 ps); 37,578 cells; stopped before sign-off; record runs/make_signoff_v3.rst"
stlb_drc_seed2,84e4c9d,stlb,signoff,,,,,0,,"signoff run --only drc --seed 2 on make_signoff_v1's top GDS, -j 12, 2358 s: drc PASS, 0 judged markers on 245 of 1225 windows (144,036 stock markers in 20 rules not judged); with the default draw 339 distinct windows, 151 in both (windows told apart by their clips' contents)"
ci_dry_v9,69bf447,both,ci,,,,,,,".ci/run on a clean clone with CI=true and an empty HOME: exit 0 after 498 s"
stlb_top_route_v4a,5cce49a,stlb,route,-81.3,,13.0,,,,"top alone from its route stage on make_signoff_v2's build: wires over 100 um buffered in both slew repairs (1,393 then 93 buffers), hold to 15 ps with 15 ps more at the SRAMs' inputs (342 hold buffers); global route after repair -81.3 / +13.0 ps, stopped there; record runs/stlb_top_route_v4.rst"
stlb_top_route_v4b,4222856,stlb,signoff,2.0,,-0.6,0,,5024.3,"top alone from its route stage on make_signoff_v2's build: long wires buffered in the first slew repair only (1,393 buffers), setup repair to +31.3 ps, 878 hold buffers, global route after repair -19.8 / +12.3 ps, 0 markers, route stage 3,753 s; ECO +2.0 ps, hold FF +0.3 ps, 0 slew pins, no swap; signoff run --only slack,electrical: setup +1.985 ps, hold -0.61 ps FF at inv_vmid[9] to poison_vmid[9]_reg/D, no slew pin over; the ECO at ce9722a on the same routed database: one swap, hold FF +2.9 ps; record runs/stlb_top_route_v4.rst"
make_signoff_v4,ce9722a,stlb_bank,signoff,1.5,0.0,6.1,0,0,3607.9,"make signoff from an empty build/ (started at 4222856, top's ECO and sign-off at ce9722a/4e179c1), NUM_THREADS=8 SIGNOFF_JOBS=12 BANK_SIGNOFF_JOBS=5, 8,869 s: bank SIGNOFF PASS, 29 checks; detailed route differs from make_signoff_v2's bank (ECO before +1.5 ps against -9.7 ps); record runs/make_signoff_v4.rst"
stlb_bank_release_v4,ce9722a,stlb_bank,signoff,1.5,0.0,6.1,0,0,3607.9,"signoff run --release on make_signoff_v4's bank, -j 5, 1,334 s: SIGNOFF PASS, 29 checks"
make_signoff_v4,ce9722a,stlb,signoff,-2.3,-2.3,1.3,0,0,5041.9,"same run: route stage 1,403 long-wire buffers (100 um), setup repair +50.1 ps, 820 hold buffers, global route after repair -13.4 / +9.3 ps, 0 markers; ECO -17.2 to -2.2 ps (2 swaps), hold FF +1.3 ps, 0 slew pins; SIGNOFF FAIL on slack (output_setup func SS -2.251 ps, u_bank0/scan_out[3] to scan_out[3], every cell SLVT) and record (cell area 5,041.9 against 4,754.4); 28 checks pass; own checks all pass: flat func SS +1.5 ps, FF hold +1.3 ps, skew 91.2 / 76.0 ps, SLVT 4.5%; record runs/make_signoff_v4.rst"
stlb_top_v4c,ab52451,stlb,signoff,2.1,,-1.0,0,,4948.5,"top from its route stage on make_signoff_v4's build: outputs repaired with 40 ps more setup, wires buffered at 120 um (668 long wires, 829 buffers), setup repair +50.0 ps, 818 hold buffers, global route after repair -1.9 / +10.9 ps, 0 markers, route stage 2,040 s; ECO +2.5 ps, hold FF -1.0 ps, 2 scan paths without a cell to swap; signoff run --only slack,electrical: setup +2.147 ps, hold -0.996 ps FF (walk_req_pcid[2]_reg to u_walk.u_issue.ready_q_reg/SI), no slew pin over; record runs/stlb_top_v4c.rst"
stlb_release_v4c,afeba92,stlb,signoff,2.1,0.0,2.6,0,0,4948.5,"the same route stage, ECO again at afeba92 (3 swaps: two flops and one input buffer LVT to RVT), finish and views; runs/signoff.csv renewed first by --only placement --record (cell area); signoff run --release -j 12, 2,042 s: SIGNOFF PASS, 30 checks; setup +2.147 ps func SS (u_bank0/scan_out[3] to scan_out[3]), hold +2.589 ps func FF, IR 2.02%, 165.7 mW, clock slew 28.6 ps TT, skew 70.0 ps, DRC 0 on 245 of 1225 windows; record runs/stlb_top_v4c.rst"
own_checks_v4c,afeba92,both,own checks,1.5,,2.6,,,,"make own-checks on the release's layout (sign-off netlists and SPEF of stlb_release_v4c and make_signoff_v4's bank): scan shift 4 of 4 and 20 of 20; reset 8 passed 0 failed; flat func SS setup +1.5 ps, FF hold +2.6 ps, shift SS +523.8 ps, FF hold +2.6 ps, insertion 428.3 to 529.7 ps at SS and 252.9 to 337.0 ps at FF; skew 101.5 ps at SS FAIL (both modes; u_bank0's spine 14.2 ps later than on make_signoff_v4), 84.1 ps at FF PASS; SLVT 3.0% and 4.4%; floorplan and scan rules PASS at both levels"
budget_v2,afeba92,stlb,budget,22.1,,11.7,,,,"make port-budget on the release's layout: worst functional setup at a bank pin +22.1 ps (lookup result, u_bank0/lres_valid), walk request +24.4 ps, worst hold +11.7 ps at FF (request); table in the specification's partition budgets"
stlb_drc_seed2_v4c,afeba92,stlb,signoff,,,,,0,,"signoff run --only drc --seed 2 -j 4 on the release's top GDS, 2,349 s: drc PASS, 0 judged markers on 245 of 1225 windows"
stlb_drc_seed3_v4c,afeba92,stlb,signoff,,,,,0,,"signoff run --only drc --seed 3 -j 8 on the release's top GDS, 1,600 s: drc PASS, 0 judged markers on 245 of 1225 windows; with the default draw and seed 2, 417 distinct windows (147 to 154 shared between any two)"
ci_dry_v10,0624969,both,ci,,,,,,,".ci/run on a clean clone with CI=true and an empty HOME: exit 0 after 505 s"
make_signoff_v5,afeba92,stlb_bank,signoff,0.4,0.0,6.0,0,0,3607.9,"make signoff from an empty build/ under nice, started at ab52451 and at afeba92 from the bank's route on; bank SIGNOFF PASS, 29 checks; record runs/make_signoff_v5.rst"
make_signoff_v5,afeba92,stlb,signoff,1.4,0.0,4.2,0,,4942.6,"same run: clock stage moved 3 gated leaves onto the ungated tree; route 671 long wires, 828 buffers, setup repair +35.3 ps, 850 hold buffers, global route -13.7 / +12.9 ps; ECO +1.4 ps, hold FF +4.2 ps, 35 slew pins on one 97-pin net (up to 3.2 ps over); SIGNOFF FAIL, 23 passed: equiv and rtl FAIL (4 registers of u_walk.u_fill_input past their clock gate), gatesim FAIL on every test, power, ir and record FAIL as the workload fails on the final netlist, electrical FAIL (slew), slack and drc PASS; own checks not recorded; record runs/make_signoff_v5.rst"
cts_gated_leaves,b167a00,stlb,cts,,,,,,,"flow/cts.tcl with gated leaves left in place, on make_signoff_v5's 3_scan.odb in a scratch folder, stopped after the leaf balance: 0 leaves moved (was 3), registers 395.9 to 453.1 ps (was 395.3 to 453.1 ps)"
ci_dry_v11,2ad370b,both,ci,,,,,,,".ci/run on a clean clone with CI=true and an empty HOME: exit 0 after 503 s"
flat_arrivals_v4c,afeba92,both,analysis,,,,,,,"OpenSTA session of our own on stlb_release_v4c's netlists and SPEF with make_signoff_v4's bank, late arrivals at SS grouped by level and bank: top registers 428.3 to 498.9 ps, u_bank0 486.0 to 529.7 ps, the other banks 448.0 to 503.4 ps; u_bank0's spine stages 3 to 5 ps slower than u_bank3's of the same length; record runs/stlb_top_v4d.rst"
stlb_top_v4d,a690a20,stlb,eco,19.1,,2.6,,,4948.5,"top ECO, finish and views at a690a20 on a copy of stlb_top_v4c's build (route of stlb_top_v4c): 6 spine buffers to SLVT (u_bank0 core_clk 303.2 to 273.2 ps at SS, all four pins 264.6 to 273.2 ps), 3 hold swaps; ECO setup +2.5 to +19.1 ps, hold FF -1.0 to +2.6 ps, 0 slew pins; record runs/stlb_top_v4d.rst"
own_checks_v4d,a690a20,both,own checks,1.5,,2.6,,,,"make -k own-checks on stlb_release_v4d's netlists and SPEF and make_signoff_v4's bank: every check passes; flat skew 71.7 ps at SS (428.3 to 499.9 ps) and 73.8 ps at FF, flat func setup +1.5 ps SS, hold +2.6 ps FF, shift +523.8 / +2.6 ps; scan shift 4 of 4 and 20 of 20; reset 8 passed; SLVT 3.0% and 4.5%; floorplan and scan rules pass"
stlb_release_v4d,a690a20,stlb,signoff,19.5,0.0,2.6,0,0,4948.5,"signoff run --release -j 4 on stlb_top_v4d, 3,552 s: SIGNOFF PASS, 30 checks; setup +19.5 ps func SS (scan_in[0] to u_bank0/scan_in[0]), output setup +32.1 ps (u_bank0/scan_out[3]), hold +2.589 ps func FF (u_large.plru_q[162]_reg to plru_q[152]_reg/SI), IR 2.02%, 165.7 mW, clock slew 28.6 ps TT, port skew 31.4 ps, DRC 0 judged on 245 of 1225 windows; record runs/stlb_top_v4d.rst"
make_signoff_v6,a690a20,stlb_bank,signoff,11.7,0.0,6.2,0,0,3607.9,"make signoff from an empty build/ at a690a20, 8,385 s: bank route 1,708 s, ECO -4.7 to +11.7 ps (17 swaps), hold FF +6.2 ps; SIGNOFF PASS, 29 checks; record runs/make_signoff_v6.rst"
make_signoff_v6,a690a20,stlb,signoff,15.9,0.0,4.3,0,,5000.3,"same run: clock stage 34 copies, 5 leaves moved; route 2,278 s, 685 long wires, 965 hold buffers, global route after repair +4.1 / +11.0 ps, 0 markers; ECO 4 spine swaps, setup +15.9 ps, hold FF +4.3 ps, 0 slew pins; SIGNOFF FAIL on lvs and drc, one item each (3 nm of M2 missing from the GDS, the stream's stub handling); 28 checks pass; own checks: flat skew 110.3 ps at SS FAIL (slot_fill_data[0]_reg at 559.1 ps behind 145 um of unbuffered clock wire), 83.9 ps at FF, flat setup +11.7 ps, hold +4.3 ps, scan shift, reset, SLVT 5.1%, floorplan pass; record runs/make_signoff_v6.rst"
stream_v6,79e20e3,stlb,signoff,,,,,,,"make top-final at 79e20e3 on make_signoff_v6's build (stream with stubs dropped only after another point; the bank's final stage ran again with the same views), then signoff run --only lvs,drc -j 6: lvs PASS, 7 of 7 items; drc PASS, 3 of 3 items, 0 judged markers on 245 of 1225 windows, 2,038 s"
cts_split_feed,a690a20,stlb,cts,,,,,,,"flow/cts.tcl with span-cut copies more than 50 um from their input net's driver fed from the best tap point, on make_signoff_v6's 3_scan.odb in a scratch folder: 8 copies moved, registers 386.1 to 482.0 ps by estimate against 404.3 to 452.6 ps without; not adopted; record runs/make_signoff_v6.rst"
budget_v3,a690a20,stlb,budget,29.5,,22.0,,,,"make port-budget on the layout of release 1.0 (stlb_release_v4d's netlists and SPEF, make_signoff_v4's bank): worst functional setup at a bank pin +29.5 ps (walk request, u_bank3/walk_valid), lookup result +51.9 ps, worst hold +22.0 ps at FF (request); u_bank0's reference 451.9 ps at SS against 480.2 ps in budget_v2; table in the specification's partition budgets"
make_signoff_v7,79e20e3,stlb_bank,signoff,5.3,0.0,6.0,0,0,3607.9,"make signoff from an empty build/ at 79e20e3: bank route 1,719 s, 0 markers, ECO no swap (setup +5.3 ps, hold FF +6.0 ps); SIGNOFF PASS, 29 checks; its release run stlb_bank_release_v7 (-j 4): SIGNOFF PASS, 29 checks; the top's clock stage stopped on a Tcl domain error (a one-sink clock net over the slew limit halved into an empty group), so the top was not built"
cts_split_v7,f61d9e5,stlb,cts,,,,,,,"flow/cts.tcl of f61d9e5 (nets judged before any is cut, one-sink nets not cut, drivers and copies midway to their input's driver beyond 60 um) at the clock stage alone in scratch folders, 4 threads: on make_signoff_v7's scanned top 31 copies, 21 midway, registers 397.4 to 435.6 ps after the leaf balance, 148 padding buffers, stage complete; on make_signoff_v6's 33 copies, 18 midway, 396.6 to 444.1 ps, 158 padding buffers (404.3 to 452.6 ps and 267 before); the bank's 4_cts.odb at 8 threads byte-identical to make_signoff_v7's; the same one-sink crash reproduced with 79e20e3's cts.tcl on make_signoff_v7's scanned top"
ci_dry_v12,ee84630,both,ci,,,,,,,".ci/run on a clean clone with CI=true and an empty HOME: exit 0 after 452 s"
budget_v4,f61d9e5,stlb,budget,15.8,,19.9,,,,"make port-budget on the layout of make_signoff_v7b: worst functional setup at a bank pin +15.8 ps (walk request, u_bank3/walk_valid), lookup result +75.3 ps, worst hold +19.9 ps at FF (answer); table in the specification's partition budgets"
make_signoff_v7b,f61d9e5,stlb_bank,signoff,5.3,0.0,6.0,0,0,3607.9,"make signoff resumed at f61d9e5 in make_signoff_v7's checkout and build/: the bank's clock stage ran again with a byte-identical output, so the bank's layout is make_signoff_v7's; bank SIGNOFF PASS, 29 checks"
make_signoff_v7b,f61d9e5,stlb,signoff,12.9,0.0,5.3,0,0,4950.8,"same run, 6,021 s: the top from its clock stage on (31 copies, 21 midway; 148 padding buffers), route 2,230 s (699 long wires, 932 hold buffers, global route after repair -19.5 / +12.3 ps, 0 markers), ECO 5 spine swaps and 19 setup swaps (-16.8 to +12.9 ps), hold FF +5.3 ps; SIGNOFF PASS, 30 checks: setup +12.9 ps, hold +5.3 ps, IR 2.02%, 165.5 mW, clock slew 38.0 ps, skew 60.2 ps, DRC 0; own checks all pass: flat skew 60.7 ps SS / 57.9 ps FF, flat setup +5.3 ps, hold +5.3 ps, scan 4 of 4 and 20 of 20, reset 8 passed, SLVT 3.0% and 4.8%, floorplan and scan rules; record runs/make_signoff_v7.rst"
stlb_release_v7,f61d9e5,stlb,signoff,12.9,0.0,5.3,0,0,4950.8,"signoff run --release -j 5 on make_signoff_v7b's top, 2,959 s beside make's own sign-off and checks: SIGNOFF PASS, 30 checks, nothing pending; setup +12.889 ps (u_bank3/walk_valid to u_walk.probe_gva[32]_reg/D), hold +5.329 ps FF (walk_req_vmid[7]_reg to u_slot.other_page_q[32]_reg/SI), 165.5 mW, DRC 0 judged on 245 of 1225 windows"
stlb_bank_release_v7,79e20e3,stlb_bank,signoff,5.3,0.0,6.0,0,0,3607.9,"signoff run --release -j 4 on make_signoff_v7's bank: SIGNOFF PASS, 29 checks; setup +5.3 ps, hold +6.0 ps FF, IR 0.245%, 31.49 mW, clock slew 21.0 ps, mutants 93.3% / 90.0%"
stlb_drc_seeds_v7,f61d9e5,stlb,signoff,,,,,,,"signoff run --only drc --seed 2 and --seed 3, -j 4 each, on make_signoff_v7b's top GDS: stopped after 20 min with 68 and 67 of 245 windows done each, to land; no verdict"
stlb_drc_seed2_v7b,f61d9e5,stlb,signoff,,,,,0,,"signoff run --only drc --seed 2 -j 3 on make_signoff_v7b's top GDS, 3,431 s: drc PASS, 0 judged markers on 245 of 1225 windows (143,192 stock markers in 20 rules not judged)"
stlb_drc_seed3_v7b,f61d9e5,stlb,signoff,,,,,0,,"signoff run --only drc --seed 3 -j 3 on make_signoff_v7b's top GDS, 3,506 s: drc PASS, 0 judged markers on 245 of 1225 windows (145,342 stock markers not judged); with the default draw (make_signoff_v7b, stlb_release_v7: the same 245 windows) 423 distinct windows, 143 to 150 shared between any two draws (windows told apart by their clips' contents)"
make_signoff_v8,4013d5a,stlb_bank,signoff,8.4,0.0,6.3,0,0,3607.9,"make signoff NUM_THREADS=8 SIGNOFF_JOBS=12 BANK_SIGNOFF_JOBS=5 from an empty build/ at 4013d5a (flow as f61d9e5): bank SIGNOFF PASS, 29 checks, setup +8.4 ps SS, hold +6.3 ps FF; its release run stlb_bank_release_v8 (-j 3, 1,271 s): SIGNOFF PASS, 29 checks, IR 0.245%, 31.49 mW, clock slew 21.1 ps, skew 40.6 ps, 25,454 placed, mutants 93.3% / 90.0%"
make_signoff_v8,4013d5a,stlb,signoff,7.9,0.0,5.2,0,0,4946.4,"same run: route 2,274 s, 900 hold buffers, 0 markers, no congestion; ECO 6 spine swaps (u_bank0 276.1 to 252.3 ps, u_bank3 263.1 to 252.5 ps), no setup, slew or hold swap, setup +6.8 ps, hold FF +4.8 ps by the ECO's extraction; SIGNOFF PASS, 30 checks: setup +7.9 ps func SS, hold +5.2 ps FF, IR 2.02%, 165.2 mW, clock slew 29.2 ps, skew 43.2 ps, 35,116 placed; the machine was shut down while the own checks ran (bank scan shift 4 of 4 passed, the rest unfinished) and with the release run stlb_release_v8, so the run has no verdict of its own and its build/ is lost"
make_signoff_v9,744c0ff,stlb_bank,signoff,15.1,0.0,6.1,0,0,3607.9,"make signoff NUM_THREADS=8 SIGNOFF_JOBS=12 BANK_SIGNOFF_JOBS=5 from an empty build/ at 744c0ff (flow of f61d9e5) without a stop, exit 0: bank route 1,438 s, 0 markers, ECO 22 setup swaps (+1.5 to +15.1 ps), hold FF +6.1 ps; SIGNOFF PASS, 28 checks (lock N/A: the checkout's folder had no ../shared); record runs/make_signoff_v9.rst"
make_signoff_v9,744c0ff,stlb,signoff,5.4,0.0,4.1,0,0,4968.0,"same run, 7,318 s in all: top route 2,045 s, 0 markers; ECO 5 spine swaps, 1 setup and 4 hold swaps, setup +5.4 ps, hold FF -3.7 to +4.1 ps; SIGNOFF PASS, 29 checks (lock N/A as above): IR 2.02%, 165.7 mW, clock slew 47.3 ps, skew 76.0 ps, DRC 0 on 245 of 1225 windows, 35,146 placed; own checks all pass: scan 4 of 4 and 20 of 20, reset 8 passed, flat func setup +5.4 ps SS, hold +4.1 ps FF, skew 77.3 ps SS / 66.1 ps FF, insertion up to 519.4 ps, SLVT 3.0% and 5.3%, floorplan and scan rules; record runs/make_signoff_v9.rst"
stlb_bank_release_v9,744c0ff,stlb_bank,signoff,15.1,0.0,6.1,0,0,3607.9,"signoff run --release -j 3 on make_signoff_v9's bank, lock found: SIGNOFF PASS, 29 checks; setup +15.1 ps, hold +6.1 ps FF, mutants 93.3% / 90.0%"
stlb_release_v9,744c0ff,stlb,signoff,5.4,0.0,4.1,0,0,4968.0,"signoff run --release -j 11 on make_signoff_v9's top, lock found: SIGNOFF PASS, 30 checks, nothing pending; setup +5.4 ps, hold +4.1 ps FF, 165.7 mW, DRC 0 judged on the default 245 of 1225 windows"
bench_apb_core_reset,630ef50,stlb,bench,,,,,,,"+test=apb_core_reset on the RTL from before the mend of the APB slave and register block: BENCH FAIL, 64 errors (49 of 108 writes met by a core reset completed with pslverr yet CTRL read 1; 15 of 15 writes set up at the first apb_clk edge after a 4 to 8 cycle reset completed without pslverr); unit bench apb_csr_tb 1 failed (holding register reloaded 33 ps before a capture)"
bench_apb_core_reset,f4a209b,stlb,bench,,,,,,,"after the mend: BENCH PASS, 178 transfers met a core reset, 125 completed with pslverr, each without effect; apb_csr_tb 1309 passed 0 failed; reset-check 8 passed"
bench_stale_beats,87e4681,stlb,bench,,,,,,,"+test=stale_beats on the walk unit from before the mend: BENCH FAIL (a lookup answered with frame c000002345 of a stale final beat; stale stage-two and partial-walk beats written, DROPPED 0 against 1); failures at the loading edge with the queue empty and up to 4 edges before the offer behind three final beats"
bench_stale_beats,e70caff,stlb,bench,,,,,,,"after the mend: BENCH PASS, 27 stale beats placed and dropped; walk unit bench 615 passed 0 failed (607 passed 8 failed before); mutants 30 of 30 and 20 of 20"
so_merge,86997ac,stlb,bench,,,,,,,"signoff run --only design,bench -j 4 on both mends merged: design 14 of 14, bench 16 of 16 (12 runs), lookups 0.9234 and 0.9226 a cycle, hit latency 5, VMID flush 266 cycles"
bank_place_budget,155554b,stlb_bank,place,27.7,0.0,-6.1,,,3617.8,"bank placement with the port budgets by group (request in 750 ps, lookup result out 750, walk request out 910, status out 800): setup +27.7 ps at SS by the stage's estimate before the clock tree, against +27.2 ps with 600 ps everywhere on the same RTL (make signoff from 625e077, stopped at the top's clock stage to free the cores)"
ci_dry_v13,31301e9,both,ci,,,,,,,".ci/run on a clean clone with CI=true and an empty HOME: exit 0 after 749 s (12 min 29 s), with the two unit benches (APB 1309-1311 passed at three phases, walk unit 615 passed); top mutants 29 of 30 (survivor 11, csr_req toggled while waiting, caught since by the write raised during a 40-cycle core reset in apb_core_reset) and 20 of 20 control; bank 100% coverage"
make_signoff_v10,1be5473,stlb_bank,signoff,10.4,0.0,6.3,0,0,3606.8,"make bank-final bank-views NUM_THREADS=8 in a clean checkout of 155554b, then make signoff NUM_THREADS=12 SIGNOFF_JOBS=12 BANK_SIGNOFF_JOBS=3 in it at 1be5473 (bank synthesis and floorplan ran again with identical outputs): route 4,241 s, 0 markers; ECO setup +16.0 ps; SIGNOFF PASS, 29 checks, against the new port budgets: IR 0.291%, 31.49 mW, clock slew 21.4 ps, skew 27.3 ps, mutants 93.3% / 95.0%, 25,427 placed; record runs/make_signoff_v10.rst"
make_signoff_v10,1be5473,stlb,signoff,-31.6,-99.5,3.4,0,0,5128.3,"same run: an earlier start at b62e2b1 stopped in the top's floorplan on a net that synthesis had merged (fixed in 1be5473); clock stage setup -53.3 ps, skew 161.2 ps by estimate; route 4,013 s, 0 markers, setup -56.3 ps; ECO 4 spine, 164 setup, 1 hold swaps, setup -35.7 ps; sign-off fails slack (setup -31.6 ps func SS, 4 of 11,416 endpoints, walk_fill_kind[0] to the four clock gate enables of u_walk.u_fill_input) and exceptions (two shift-mode bounds from the resets matched no path); and record (cell area 5,128.3 against 4,948.5 um2, synthesized cells, wire length, excepted endpoints and setup moved from runs/signoff.csv); hold +3.4 ps; 27 checks passed, DRC 0 judged markers on the default draw, IR 2.02%, 165.5 mW, clock slew 50.1 ps, skew 67.3 ps, coverage 99.1% / 98.4%, mutants 100% / 100%; the own checks had not finished at the stop; 37,109 placed"
so_exc_v10,9fac363,stlb,signoff,,,,,,,"signoff run --only exceptions,sdc,constrained -j 4 on make_signoff_v10's top with the shift constraints of 9fac363: PASS, exceptions 3 of 3, constrained 19 of 19, sdc 21 of 21"
ci_top_early_v10,9635eab,stlb,ci,,,,,,,"make ci-top-early on the top's synthesized netlist with the shift constraints of 9fac363: lock, exceptions 3 of 3, constrained 19 of 19, sdc 21 of 21 passed"
budget_v10,1be5473,both,analysis,,,,,,,"make port-budget on make_signoff_v10 (func SS): top side request 762.9 ps (budget 750), lookup result 734.3 (750), walk request 860.9 (910), walk_take 268.5, answer 645.6 (600), answer credit 185.9, control 502.8, status 778.9 (800); bank side up to 319.5 (request), 302.2 (lookup result), 189.7 (walk request, inside 166), 234.4 (status); worst setup slack 40.9 ps (u_bank3/lres_hit)"
bank_budget_v10,cfdcece,stlb_bank,signoff,10.4,,,,,,"signoff run --only slack,sdc,exceptions,constrained -j 4 on make_signoff_v10's bank with the per-port budgets of cfdcece (set from budget_v10's port lines): slack 36 of 36, sdc 20 of 20, constrained 19 of 19 passed; setup +10.374 ps, hold +6.318 ps, the same as with the group budgets it was laid out against"
cts_gates_v10,fc3937f,stlb,cts,-36.6,-52.6,10.0,,,4823.0,"flow/cts.tcl of fc3937f on make_signoff_v10's scanned top and bank: 33 clock gates to SLVT, 4 gates (u_walk.u_fill_input's, enables at -155 to -89 ps right after the tree) moved below their first buffer; their clocks 338-406 ps, enables -4.3 to +13.2 ps by estimate at the stage's end (-53.3 ps in make_signoff_v10); worst path u_bank0/scan_in[2] (-36.6 ps, unbuffered wire by the placement estimate); the stage-two SRAMs now tapped at 455 ps against registers at 494-532 ps"
bank_signoff_v10b,fc3937f,stlb_bank,signoff,10.4,0.0,6.3,0,0,3606.8,"signoff run -j 2 on make_signoff_v10's bank (laid out against the group budgets) with the per-port budgets of cfdcece: SIGNOFF PASS, 29 checks; IR 0.291%, skew 27.3 ps; kept as the bank of a fallback top layout"
route_gates_v10,fc3937f,stlb,route,6.3,,,,,,"route stage of fc3937f, by hand at 6 threads, on cts_gates_v10's database with make_signoff_v10's bank: repair after global routing ended at +6.3 ps (u_walk.u_fill_input.g_place[0]'s gate enable; -42.5 ps in make_signoff_v10); stopped in detailed routing's fourth iteration (667 violations left after the third, 21.8 GB) because its memory and make_signoff_v11's top routing together left under 5 GB of 47; no later stage ran"
ci_dry_v14,e046c36,both,ci,,,,,,,".ci/run on a clean clone with CI=true and an empty HOME, beside make_signoff_v11's top routing at 8 threads: exit 0 after 749 s; the bank's early sign-off with the per-port budgets passed"
own_checks_v11,fc3937f,both,own-checks,9.7,,7.8,,,,"make -k -j3 own-checks from a second checkout of fc3937f on make_signoff_v11's build/ while the top's sign-off ran: flat timing PASS in both modes at SS and FF (func setup +9.7 ps SS, +210.6 ps FF; hold +21.8 ps SS, +7.8 ps FF; shift setup +200.1 / +638.5 ps; insertion 459.2-538.5 ps SS, 276.5-330.1 ps FF; skew 79.3 / 53.6 ps); port-budget check FAIL on lres_hit (771.7 ps against 750) and lres_valid (772.8 against 770), least bank-port setup slack 34.6 ps; SLVT 2.9% bank, 6.4% top; floorplan rules PASS on both; reset 8 passed 0 failed; APB bench 1309-1311 passed at three phases; walk unit bench 615 passed; scan shift bank 4 of 4 chains, top 20 of 20 with the banks'"
make_signoff_v11,fc3937f,stlb_bank,signoff,19.5,0.0,7.8,0,0,3611.0,"make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 BANK_SIGNOFF_JOBS=4 from an empty build/ in a clean checkout of fc3937f: bank route 3,963 s, 0 markers; ECO 53 swaps, setup -7.5 to +19.5 ps; SIGNOFF PASS, 29 checks, against the per-port budgets: IR 0.271%, 31.50 mW, clock slew 20.9 ps, skew 31.1 ps, coverage 100% / 100%, mutants 93.3% / 95.0%, 25,484 placed; record runs/make_signoff_v11.rst"
make_signoff_v11,fc3937f,stlb,signoff,6.2,0.0,7.9,0,0,5096.2,"same run: clock stage 33 gates to SLVT, the fill input's 4 gates below their first buffer, setup -35.7 ps by estimate (u_bank0/scan_in[2]); route 5,385 s, 0 markers, repair at global route to +29.0 ps, last estimate -133.0 ps; ECO 2 spine and 128 setup swaps, setup +6.1 ps, 65 slew pins left; sign-off 4,242 s at -j 8: SIGNOFF FAIL on electrical (net19004 behind fanout19005, a BUFx2 SLVT on 64 loads: 65 pins over 320 ps at SS, 420.5 ps at worst; 28 at TT) and slack (only make_signoff_v10's pending setup row, under which nothing failed); record open (cell area, synthesized cells, exceptions, excepted endpoints); 27 checks passed: setup +6.2 ps func SS (scan_in[6] to u_bank1), hold +7.9 ps func FF, DRC 0 judged markers on the default draw, IR 2.02%, 165.7 mW, clock slew 49.3 ps, skew 41.3 ps, port skew 22.3 ps, coverage 99.1% / 98.4%, mutants 100% / 100%; 36,850 placed"
so_slack_v11,0b35dbf,stlb,signoff,6.2,,7.9,,,,"signoff run --only slack -j 4 on make_signoff_v11's top with the pending rows of 0b35dbf (make_signoff_v10's setup row removed): PASS, 39 of 39 items, setup +6.243 ps, hold +7.919 ps"
