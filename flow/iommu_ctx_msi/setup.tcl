# iommu_ctx_msi block settings, read by the Yosys and OpenROAD stages

set design iommu_ctx_msi

# Libraries
set vt_list {LVT RVT SLVT}
set slvt_max_pct 32
# The three largest buffers are left out of repair, which chose BUFx16f for
# long wires where a BUFx12 meets the slew limit too (run 25's final database
# held 1,820 of them from repair, 584 um2). In a trial on run 25's RTL the
# placed block lost 158 um2 without them, and its slack got no worse.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* BUFx16f_* BUFx24_* BUFx12f_*}
set macro_masters {fakeram7_64x21 fakeram7_64x256 fakeram7_128x64 fakeram_256x128 fakeregfile_64x64}
set clock_period_ps 1000

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M5

# Core size
set macro_area 10999.0
set routed_cell_area 19300.0
set target_utilization 0.46
set aspect_ratio 2.5
set row_height 0.270
set site_width 0.054

set core_area [expr {($macro_area + $routed_cell_area) / $target_utilization}]
set core_rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_height [expr {$core_rows * $row_height}]
set core_sites [expr {round($core_area / $core_height / $site_width)}]
set core_width [expr {$core_sites * $site_width}]

# Utilization band at placement
set cell_growth_max 1.24
set utilization_tolerance 0.01
set placed_utilization_min [expr {($macro_area + $routed_cell_area / $cell_growth_max) / $core_area - $utilization_tolerance}]
set placed_utilization_max [expr {$target_utilization + $utilization_tolerance}]

# Margins
set core_margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set west_gap 40.0
set pin_channel 8.0
set macro_halo 2.0
# Space between macros stacked in a column. Stacked flush, run 9's router left
# M4 spacing markers at the read-data pins next to the macro below (pins on
# the west edge, rdata[0] lowest); two rows give those pins room, and lie
# within the halo, so no row is left between the macros.
set stack_gap [expr {2 * $row_height}]
set place_density 0.56

# Scan
set scan_chains 12
set scan_core_chains 11
set lockup_cell DLLx1_ASAP7_75t_R
set sync_first_stage_pattern {\.stage1_reg$}
