name,figure,value
iommu_ctx_msi,bench_ctx_latency_cycles,6
iommu_ctx_msi,bench_ft_latency_cycles,3
iommu_ctx_msi,bench_hit_headers_per_cycle,1
iommu_ctx_msi,bench_mrif_cycles_per_update,20.84
iommu_ctx_msi,bench_mrif_tracker_entries,8
iommu_ctx_msi,bench_msi_latency_cycles,11
iommu_ctx_msi,bench_msi_writes_per_cycle,1
iommu_ctx_msi,cell_area_um2,19625.3
iommu_ctx_msi,core_area_um2,65868.3
iommu_ctx_msi,die_area_um2,68341.5
iommu_ctx_msi,excepted_endpoints,768
iommu_ctx_msi,exceptions,10
iommu_ctx_msi,hold_slack_ns,0.007397
iommu_ctx_msi,max_delays_ns,1
iommu_ctx_msi,mrif_entry_cycles_per_update,166.72
iommu_ctx_msi,period_ns,1
iommu_ctx_msi,power_mw,95.3317
iommu_ctx_msi,setup_slack_ns,0.005563
iommu_ctx_msi,synth_cells,104784
iommu_ctx_msi,timed_endpoints,111420
iommu_ctx_msi,wire_length_um,1.30505e+06
