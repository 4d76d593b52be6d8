# iommu_ctx_msi clock-tree and repair settings

# Tree cells, in the flops' threshold
set clock_vt [vt_tag [lindex $vt_list 0]]
set clock_buffer BUFx12_ASAP7_75t_$clock_vt
set clock_root_buffer BUFx16f_ASAP7_75t_$clock_vt

# Sink clusters
set clock_cluster_size 20
set clock_cluster_diameter 40

# Leaf buffers farther than this from their registers' centroid (um) are moved onto it
set clock_leaf_reach 15.0

# Port registers
# Registers farther than this from their port buffer are moved to it. Clocks,
# resets and the scan enable fan out and stay where the placer put them.
set port_register_reach 10.0
set port_register_skip {clk mgmt_clk rst_n mgmt_rst_n scan_en}

# Leaf balance (ps)
# A BUFx4 ahead of a leaf's driver adds about 25 ps at the slow corner. Five
# rounds brought the early registers from 5,573 to 108 in the run 8 trial.
set clock_balance_window 20.0
set clock_balance_rounds 5
set clock_balance_buffer BUFx4_ASAP7_75t_$clock_vt

# SRAM clock useful skew (ps)
# The SRAMs need 50 ps of hold and 50 ps of setup on every input, which come
# from registers, while their 218 ps read feeds logic. Each SRAM is clocked
# from the deepest tree net that puts it about this far (slow corner) ahead of
# the nearest flop leaf, which is about 35 ps at the fast corner. The buffer
# delay is that of its own BUFx12 and wire at the slow corner (run 7).
set macro_clock_lead 60.0
set macro_clock_buffer_delay 45.0

# Repair margins (ps)
set setup_margin 5
# The walker's key fanout to the miss buffer's clock-gate enables read 46 ps
# slower on extracted wires than on global-route wires (run 11: +9.7 ps at
# global route, -34.8 ps after the ECO), so repair at global route aims higher.
set route_setup_margin 30
set hold_margin 10

# The kit's delay cells are barred with the other sub-unit drives, but they are
# the cheapest way to pad the 50 ps hold of the SRAM inputs. They are let in for
# hold repair only. HB3xp67 and HB4xp67 stay out: in the first clock-tree pass
# of run 7 one HB4xp67 took 180 ps at the slow corner on an input that needed
# about 20 ps at the fast one, and broke its setup.
set hold_cells {HB1xp67 HB2xp67}
