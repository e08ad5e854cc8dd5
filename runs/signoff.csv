name,figure,value
iommu_slice,bench_cycles,11401
iommu_slice,bench_hit_latency_cycles,10
iommu_slice,bench_ops_per_kcycle,1000
iommu_slice,bench_verdict_latency_cycles,6
iommu_slice,cell_area_um2,12115.3
iommu_slice,core_area_um2,45905.8
iommu_slice,die_area_um2,47343.2
iommu_slice,excepted_endpoints,3972
iommu_slice,exceptions,16
iommu_slice,hold_slack_ns,0.013737
iommu_slice,max_delays_ns,1.111
iommu_slice,period_ns,1.111
iommu_slice,power_mw,125.616
iommu_slice,setup_slack_ns,0.055742
iommu_slice,synth_cells,64108
iommu_slice,timed_endpoints,65726
iommu_slice,wire_length_um,939880
