# iommu_ctx_msi: the specification's limits (targets at SS, 0.63 V, 100 C)
kind = "block"
kit = "asap7"

# Planned at about 50,000 instances, with a ceiling of twice that. Synthesis
# gives about 105,000 with the MRIF tracker at its smallest size, within the
# size check's 1.5 times this setting.
cells = 100000

[timing]
# Register-port handshake and reset synchronizers: one core period
max_delay_ns = 1.0

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "mgmt_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# West edge: root-port aggregator
[[timing.port]]
name = "agg_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# North edge: translation block, feedthrough input included
[[timing.port]]
name = "xlt_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# East edge: coherent fabric stop, feedthrough output included
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# South edge: register port on the management clock
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Every other port in functional mode: scan ports and resets
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Every port in scan shift: 40% of the shift period for the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# Read power per macro, added to each instance
[power.macro_mw]
fakeram7_64x256 = 2.0
fakeram_256x128 = 2.0
fakeram7_128x64 = 1.0
fakeram7_64x21 = 0.5
fakeregfile_64x64 = 0.5

# Latency bounds, from the sustained workload
[[goal]]
figure = "bench_ctx_latency_cycles"
max = 7

[[goal]]
figure = "bench_msi_latency_cycles"
max = 12

[[goal]]
figure = "bench_ft_latency_cycles"
min = 3
max = 3

# Throughput, from the sustained workload
[[goal]]
figure = "bench_hit_headers_per_cycle"
min = 0.99

[[goal]]
figure = "bench_msi_writes_per_cycle"
min = 0.99

# MRIF updates: the tracker's entries against the 150-cycle atomic round trip,
# with at most 20 cycles of the unit's own per entry (one per 10.6 cycles at 16 entries)
[[goal]]
figure = "mrif_entry_cycles_per_update"
value = "bench_mrif_cycles_per_update * bench_mrif_tracker_entries"
max = 170

[[goal]]
figure = "bench_mrif_cycles_per_update"

# Outline at RTL freeze: 46% utilization of the routed cell and macro area,
# core 405.918 x 162.270 um (2.50:1) inside a die of 410.238 x 166.590 um
[[goal]]
figure = "die_area_um2"
max = 68342
