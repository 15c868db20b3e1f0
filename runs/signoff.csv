name,figure,value
stlb,bench_hit_latency_cycles,5
stlb,bench_lookups_per_cycle,0.9234
stlb,bench_lookups_per_cycle_2m,0.9226
stlb,bench_stride_lookups_per_cycle,0.1672
stlb,bench_vmid_flush_cycles,266
stlb,cell_area_um2,5141.51
stlb,core_area_um2,114710
stlb,die_area_um2,116268
stlb,excepted_endpoints,1486
stlb,exceptions,15
stlb,hold_slack_ns,0.008669
stlb,max_delays_ns,11.111
stlb,period_ns,1.111
stlb,power_mw,166.442
stlb,setup_slack_ns,0.027347
stlb,synth_cells,30089
stlb,timed_endpoints,23533
stlb,wire_length_um,492018
stlb_bank,bench_hit_latency_cycles,5
stlb_bank,bench_lookups_per_cycle,0.9234
stlb_bank,bench_lookups_per_cycle_2m,0.9226
stlb_bank,bench_stride_lookups_per_cycle,0.1672
stlb_bank,bench_vmid_flush_cycles,266
stlb_bank,cell_area_um2,3607.56
stlb_bank,core_area_um2,16774.3
stlb_bank,die_area_um2,17350.5
stlb_bank,excepted_endpoints,0
stlb_bank,exceptions,1
stlb_bank,hold_slack_ns,0.005617
stlb_bank,period_ns,1.111
stlb_bank,power_mw,31.4895
stlb_bank,setup_slack_ns,0.0046
stlb_bank,synth_cells,22604
stlb_bank,timed_endpoints,20500
stlb_bank,wire_length_um,235224
