# iommu_ctx_msi global-route repair settings

# Margins against the routed loss (ps, %)
# Run 18's routed data paths were 9 to 61 ps slower than at global route (mean
# 29 ps), so a second setup pass works down to 30 ps by threshold and size
# alone. Run 19's ECO found 104 slew and capacitance misses on extracted wires
# after a 10% margin, on nets that carry 10.7% more capacitance routed than
# estimated. Hold stays at the clock tree's margin: at 15 ps the two hold
# passes added 2,758 HB2xp67 (201 um2) in run 20 and took utilization to
# 47.2%, over the bar of 47%.
set route_size_margin 30
set route_electrical_margin 20
set route_hold_margin 10

# Setup kept by hold repair (ps)
# With a margin of 5 ps the hold passes of run 27's first global route put an
# HB2xp67 (130 ps at SS) on a path from the MSI PTE cache into the miss
# buffer and took setup from -30.1 to -81.5 ps. The first pass times on
# placement estimates, and routed paths lose up to 61 ps against global route,
# so a hold cell must leave the size margin on every setup path through it.
set route_hold_setup_margin $route_size_margin

# Delay cells on hold paths from input ports (ps)
# Hold repair pads the endpoint, which on u_msi_check's request registers also
# slows their setup paths from the other north inputs, and it left
# xlt_gst_req_data[63] (from xlt_gst_req_ready, capture clock late) at -0.9 ps
# in the release check of 1.2. A port path short of this margin gets up to
# three delay cells on its load pins instead. One HB1xp67 adds 11 to 17 ps of
# hold at FF and 30 to 40 ps of delay at SS.
set port_hold_margin 20
set port_hold_cell HB1xp67_ASAP7_75t_R
set port_hold_cells_max 3
