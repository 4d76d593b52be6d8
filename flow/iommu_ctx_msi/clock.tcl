# iommu_ctx_msi clock-tree and repair settings

# Tree cells, in the flops' threshold
set clock_vt [vt_tag [lindex $vt_list 0]]
set clock_buffer BUFx12_ASAP7_75t_$clock_vt
set clock_root_buffer BUFx16f_ASAP7_75t_$clock_vt

# Sink clusters
set clock_cluster_size 20
set clock_cluster_diameter 40

# Repair margins (ps)
set setup_margin 5
set hold_margin 10

# The kit's delay cells are barred with the other sub-unit drives, but they are
# the cheapest way to pad the 50 ps hold of the SRAM inputs. They are let in for
# hold repair only.
set hold_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
