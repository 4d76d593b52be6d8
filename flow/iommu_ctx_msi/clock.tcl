# iommu_ctx_msi clock-tree and repair settings

# Tree cells, in the flops' threshold
# The tree builder also puts the root buffer at the last level of each H-tree
# of a gated clock with fewer than 200 registers, where a BUFx12 drives its
# ten or so registers as well. A BUFx12 root saved 144 um2 in a trial on run
# 25's placement, and setup after the tree's repair read +4.7 against -4.0 ps.
set clock_vt [vt_tag [lindex $vt_list 0]]
set clock_buffer BUFx12_ASAP7_75t_$clock_vt
set clock_root_buffer BUFx12_ASAP7_75t_$clock_vt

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
# Merged leaves spread the arrivals more: the first tree of run 27 still had
# 79 early leaves after five rounds, falling by 30 to 50 a round, and its
# port paths into early registers missed setup by up to 29 ps.
set clock_balance_rounds 10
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
set route_setup_margin 10
set hold_margin 10

# Global-route wire capacitance
# The platform's layer capacitance reads low against the extraction rules.
# In run 14 every routed and extracted net had more capacitance than at global
# route, long nets 27 to 31% more (13.8 to 17.5 fF, 15.3 to 20.1 fF), and the
# worst setup path lost 42 ps between the two. Repair at global route therefore
# sees M2 to M7 with this much more capacitance per um. At 1.30 (run 16) the
# global route overstated the extracted capacitance by 18% and the worst slack
# by 54 ps, while the platform's own figures came within 6% and 7 ps; run 14's
# loss was in weak drivers, which the repair's 10% slew and capacitance margin
# now catches. At 1.10 the repair buffered 371 nets with 677 buffers in the
# run 18 trial, against 688 nets and 1,323 buffers at 1.30.
set route_capacitance_scale 1.10

# SRAM input hold at global route (ps)
# The MRIF store's write data met hold by 1 ps at global route and missed it by
# 12.3 ps at FF once routed (run 14). Global-route repair pads the SRAM inputs
# by this much more hold than the other endpoints.
set macro_route_hold_extra 15

# The kit's delay cells are barred with the other sub-unit drives, but they are
# the cheapest way to pad the 50 ps hold of the SRAM inputs. They are let in for
# hold repair only. HB3xp67 and HB4xp67 stay out: in the first clock-tree pass
# of run 7 one HB4xp67 took 180 ps at the slow corner on an input that needed
# about 20 ps at the fast one, and broke its setup.
set hold_cells {HB1xp67 HB2xp67}
