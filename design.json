{
  "top": "iommu_ctx_msi",
  "files": [
    "rtl/iommu_ctx_msi_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/context_store.sv",
    "rtl/dc_cache.sv",
    "rtl/fabric_port.sv",
    "rtl/feedthrough.sv",
    "rtl/ingress.sv",
    "rtl/interrupt_file_number.sv",
    "rtl/iommu_ctx_msi.sv",
    "rtl/lookup.sv",
    "rtl/miss_buffer.sv",
    "rtl/mrif_queue.sv",
    "rtl/mrif_tracker.sv",
    "rtl/msi_check.sv",
    "rtl/msi_pte_cache.sv",
    "rtl/pc_cache.sv",
    "rtl/reg_port.sv",
    "rtl/reg_port_core.sv",
    "rtl/reg_port_mgmt.sv",
    "rtl/reset_stage.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/sram_sp_128x64.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_sp_64x21.sv",
    "rtl/sram_sp_64x256.sv",
    "rtl/sync_2ff.sv",
    "rtl/walk_queue.sv",
    "rtl/walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mgmt_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iommu_ctx_msi_tb",
    "files": [
      "tb/ref_model.sv",
      "tb/iommu_ctx_msi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=walks",
      "+test=mrif",
      "+test=inval",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=backpressure",
      "+test=fsr",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=caches",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x21",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/iommu_ctx_msi/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_headers_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
