# Sign-off configuration of iommu_ctx_msi (flat block, the only level)
include = ["signoff/iommu_ctx_msi.limits.toml", "signoff/iommu_ctx_msi.sources.toml"]
design = "design.json"

# At about 120,000 instances the layout and netlist tools run several times
# longer than the command's defaults allow.
patience = 4

[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/iommu_ctx_msi/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/iommu_ctx_msi/shift.sdc"]

# Macros: the kit's LEF and Liberty where they lie, our own behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["sram/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sram/fakeregfile_64x64.sv"]

# Asynchronous inputs and crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and enter through their domain's reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; scan_out is tied low in the RTL"
