name,figure,value
belperite_tlb,bench_hit_latency_cycles,6
belperite_tlb,bench_lookups_per_cycle,2
belperite_tlb,bench_purge_release_cycles,696
belperite_tlb,cell_area_um2,12460.3
belperite_tlb,core_area_um2,55607
belperite_tlb,die_area_um2,56937.9
belperite_tlb,excepted_endpoints,8
belperite_tlb,exceptions,4
belperite_tlb,hold_slack_ns,0.00457
belperite_tlb,max_delays_ns,0.8695
belperite_tlb,period_ns,0.8695
belperite_tlb,power_mw,125.317
belperite_tlb,setup_slack_ns,0.040721
belperite_tlb,synth_cells,66043
belperite_tlb,timed_endpoints,83046
belperite_tlb,wire_length_um,1.09197e+06
belperite_tlb_1200,bench_hit_latency_cycles,6
belperite_tlb_1200,bench_lookups_per_cycle,2
belperite_tlb_1200,bench_purge_release_cycles,696
belperite_tlb_1200,cell_area_um2,12460.3
belperite_tlb_1200,core_area_um2,55607
belperite_tlb_1200,die_area_um2,56937.9
belperite_tlb_1200,eco_cells_changed,6
belperite_tlb_1200,excepted_endpoints,8
belperite_tlb_1200,exceptions,4
belperite_tlb_1200,hold_slack_ns,0.00457
belperite_tlb_1200,max_delays_ns,0.8333
belperite_tlb_1200,period_ns,0.8333
belperite_tlb_1200,power_mw,130.058
belperite_tlb_1200,setup_slack_ns,0.022121
belperite_tlb_1200,synth_cells,66043
belperite_tlb_1200,timed_endpoints,83046
belperite_tlb_1200,wire_length_um,1.09197e+06
