name,figure,value
iommu_slice,bench_cycles,14085
iommu_slice,bench_hit_latency_cycles,10
iommu_slice,bench_ops_per_kcycle,1000
iommu_slice,bench_paired_rate_per_kcycle_check_first_by_0,1000
iommu_slice,bench_paired_rate_per_kcycle_check_first_by_1,1000
iommu_slice,bench_paired_rate_per_kcycle_check_first_by_2,1000
iommu_slice,bench_paired_rate_per_kcycle_check_first_by_3,1000
iommu_slice,bench_paired_rate_per_kcycle_check_first_by_4,1000
iommu_slice,bench_paired_rate_per_kcycle_check_first_by_5,1000
iommu_slice,bench_paired_rate_per_kcycle_lookup_first_by_1,1000
iommu_slice,bench_paired_rate_per_kcycle_lookup_first_by_2,1000
iommu_slice,bench_paired_rate_per_kcycle_lookup_first_by_3,1000
iommu_slice,bench_paired_rate_per_kcycle_lookup_first_by_4,1000
iommu_slice,bench_paired_rate_per_kcycle_lookup_first_by_5,1000
iommu_slice,bench_paired_rate_per_kcycle_lookup_first_by_6,1000
iommu_slice,bench_paired_rate_per_kcycle_min,1000
iommu_slice,bench_verdict_latency_cycles,6
iommu_slice,cell_area_um2,12448.7
iommu_slice,core_area_um2,45881.4
iommu_slice,die_area_um2,47319.6
iommu_slice,excepted_endpoints,3612
iommu_slice,exceptions,12
iommu_slice,hold_slack_ns,0.016724
iommu_slice,max_delays_ns,1.111
iommu_slice,period_ns,1.111
iommu_slice,power_mw,126.553
iommu_slice,setup_slack_ns,0.073897
iommu_slice,synth_cells,64262
iommu_slice,timed_endpoints,66934
iommu_slice,wire_length_um,935272
iommu_slice_1000,bench_cycles,14113
iommu_slice_1000,bench_hit_latency_cycles,10
iommu_slice_1000,bench_ops_per_kcycle,1000
iommu_slice_1000,bench_paired_rate_per_kcycle_check_first_by_0,1000
iommu_slice_1000,bench_paired_rate_per_kcycle_check_first_by_1,1000
iommu_slice_1000,bench_paired_rate_per_kcycle_check_first_by_2,1000
iommu_slice_1000,bench_paired_rate_per_kcycle_check_first_by_3,1000
iommu_slice_1000,bench_paired_rate_per_kcycle_check_first_by_4,1000
iommu_slice_1000,bench_paired_rate_per_kcycle_check_first_by_5,1000
iommu_slice_1000,bench_paired_rate_per_kcycle_lookup_first_by_1,1000
iommu_slice_1000,bench_paired_rate_per_kcycle_lookup_first_by_2,1000
iommu_slice_1000,bench_paired_rate_per_kcycle_lookup_first_by_3,1000
iommu_slice_1000,bench_paired_rate_per_kcycle_lookup_first_by_4,1000
iommu_slice_1000,bench_paired_rate_per_kcycle_lookup_first_by_5,1000
iommu_slice_1000,bench_paired_rate_per_kcycle_lookup_first_by_6,1000
iommu_slice_1000,bench_paired_rate_per_kcycle_min,1000
iommu_slice_1000,bench_verdict_latency_cycles,6
iommu_slice_1000,cell_area_um2,13458.9
iommu_slice_1000,core_area_um2,45881.4
iommu_slice_1000,die_area_um2,47319.6
iommu_slice_1000,excepted_endpoints,3612
iommu_slice_1000,exceptions,12
iommu_slice_1000,hold_slack_ns,0.013189
iommu_slice_1000,max_delays_ns,1
iommu_slice_1000,period_ns,1
iommu_slice_1000,power_mw,142.221
iommu_slice_1000,setup_slack_ns,0.08582
iommu_slice_1000,synth_cells,72791
iommu_slice_1000,timed_endpoints,67338
iommu_slice_1000,wire_length_um,978064
iommu_slice_1000_block,bench_cycles,14153
iommu_slice_1000_block,bench_hit_latency_cycles,10
iommu_slice_1000_block,bench_ops_per_kcycle,1000
iommu_slice_1000_block,bench_paired_rate_per_kcycle_check_first_by_0,1000
iommu_slice_1000_block,bench_paired_rate_per_kcycle_check_first_by_1,1000
iommu_slice_1000_block,bench_paired_rate_per_kcycle_check_first_by_2,1000
iommu_slice_1000_block,bench_paired_rate_per_kcycle_check_first_by_3,1000
iommu_slice_1000_block,bench_paired_rate_per_kcycle_check_first_by_4,1000
iommu_slice_1000_block,bench_paired_rate_per_kcycle_check_first_by_5,1000
iommu_slice_1000_block,bench_paired_rate_per_kcycle_lookup_first_by_1,1000
iommu_slice_1000_block,bench_paired_rate_per_kcycle_lookup_first_by_2,1000
iommu_slice_1000_block,bench_paired_rate_per_kcycle_lookup_first_by_3,1000
iommu_slice_1000_block,bench_paired_rate_per_kcycle_lookup_first_by_4,1000
iommu_slice_1000_block,bench_paired_rate_per_kcycle_lookup_first_by_5,1000
iommu_slice_1000_block,bench_paired_rate_per_kcycle_lookup_first_by_6,1000
iommu_slice_1000_block,bench_paired_rate_per_kcycle_min,1000
iommu_slice_1000_block,bench_verdict_latency_cycles,6
iommu_slice_1000_block,cell_area_um2,13556
iommu_slice_1000_block,core_area_um2,45881.4
iommu_slice_1000_block,die_area_um2,47319.6
iommu_slice_1000_block,excepted_endpoints,3676
iommu_slice_1000_block,exceptions,12
iommu_slice_1000_block,hold_slack_ns,0.015038
iommu_slice_1000_block,max_delays_ns,1
iommu_slice_1000_block,period_ns,1
iommu_slice_1000_block,power_mw,142.331
iommu_slice_1000_block,setup_slack_ns,0.070923
iommu_slice_1000_block,synth_cells,73322
iommu_slice_1000_block,timed_endpoints,67396
iommu_slice_1000_block,wire_length_um,966651
iommu_slice_1000_metal,bench_cycles,11463
iommu_slice_1000_metal,bench_hit_latency_cycles,10
iommu_slice_1000_metal,bench_ops_per_kcycle,1000
iommu_slice_1000_metal,bench_verdict_latency_cycles,6
iommu_slice_1000_metal,cell_area_um2,13604
iommu_slice_1000_metal,core_area_um2,45905.8
iommu_slice_1000_metal,die_area_um2,47343.2
iommu_slice_1000_metal,excepted_endpoints,3658
iommu_slice_1000_metal,exceptions,12
iommu_slice_1000_metal,hold_slack_ns,0.015863
iommu_slice_1000_metal,max_delays_ns,1
iommu_slice_1000_metal,period_ns,1
iommu_slice_1000_metal,power_mw,144.043
iommu_slice_1000_metal,setup_slack_ns,0.015202
iommu_slice_1000_metal,synth_cells,73704
iommu_slice_1000_metal,timed_endpoints,66164
iommu_slice_1000_metal,wire_length_um,968391
iommu_slice_eco,bench_cycles,14085
iommu_slice_eco,bench_hit_latency_cycles,10
iommu_slice_eco,bench_ops_per_kcycle,1000
iommu_slice_eco,bench_paired_rate_per_kcycle_check_first_by_0,1000
iommu_slice_eco,bench_paired_rate_per_kcycle_check_first_by_1,1000
iommu_slice_eco,bench_paired_rate_per_kcycle_check_first_by_2,1000
iommu_slice_eco,bench_paired_rate_per_kcycle_check_first_by_3,1000
iommu_slice_eco,bench_paired_rate_per_kcycle_check_first_by_4,1000
iommu_slice_eco,bench_paired_rate_per_kcycle_check_first_by_5,1000
iommu_slice_eco,bench_paired_rate_per_kcycle_lookup_first_by_1,1000
iommu_slice_eco,bench_paired_rate_per_kcycle_lookup_first_by_2,1000
iommu_slice_eco,bench_paired_rate_per_kcycle_lookup_first_by_3,1000
iommu_slice_eco,bench_paired_rate_per_kcycle_lookup_first_by_4,1000
iommu_slice_eco,bench_paired_rate_per_kcycle_lookup_first_by_5,1000
iommu_slice_eco,bench_paired_rate_per_kcycle_lookup_first_by_6,1000
iommu_slice_eco,bench_paired_rate_per_kcycle_min,1000
iommu_slice_eco,bench_verdict_latency_cycles,6
iommu_slice_eco,cell_area_um2,14703.8
iommu_slice_eco,core_area_um2,45881.4
iommu_slice_eco,die_area_um2,47319.6
iommu_slice_eco,excepted_endpoints,3612
iommu_slice_eco,exceptions,12
iommu_slice_eco,hold_slack_ns,0.014933
iommu_slice_eco,max_delays_ns,1.111
iommu_slice_eco,period_ns,1.111
iommu_slice_eco,power_mw,127.933
iommu_slice_eco,setup_slack_ns,0.010442
iommu_slice_eco,synth_cells,72700
iommu_slice_eco,timed_endpoints,66934
iommu_slice_eco,wire_length_um,1.00149e+06
