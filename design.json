{
  "top": "iommu_slice",
  "files": [
    "rtl/iommu_pkg.sv",
    "rtl/iommu_tracker_pkg.sv",
    "rtl/iommu_sync.sv",
    "rtl/iommu_reset_sync.sv",
    "rtl/iommu_clock_gate.sv",
    "rtl/iommu_sram_256x128.sv",
    "rtl/iommu_regfile_128x64.sv",
    "rtl/iommu_regfile_64x64.sv",
    "rtl/iommu_frontend_skid.sv",
    "rtl/iommu_frontend_outq.sv",
    "rtl/iommu_frontend.sv",
    "rtl/iommu_hash.sv",
    "rtl/iommu_tlb_compare.sv",
    "rtl/iommu_tlb_writeq.sv",
    "rtl/iommu_tlb_sweep.sv",
    "rtl/iommu_tlb.sv",
    "rtl/iommu_tracker_compare.sv",
    "rtl/iommu_tracker_victim.sv",
    "rtl/iommu_tracker_rank.sv",
    "rtl/iommu_tracker_queue.sv",
    "rtl/iommu_tracker_write_queue.sv",
    "rtl/iommu_tracker_sweep.sv",
    "rtl/iommu_tracker_decide.sv",
    "rtl/iommu_tracker.sv",
    "rtl/iommu_walker_cache.sv",
    "rtl/iommu_walker_slots.sv",
    "rtl/iommu_walker_walk.sv",
    "rtl/iommu_walker.sv",
    "rtl/iommu_inval_queue.sv",
    "rtl/iommu_inval.sv",
    "rtl/iommu_regs_counter.sv",
    "rtl/iommu_regs.sv",
    "rtl/iommu_ring_node.sv",
    "rtl/iommu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iommu_slice_tb",
    "files": [
      "tb/iommu_tb_pkg.sv",
      "tb/iommu_tables_pkg.sv",
      "tb/iommu_model_pkg.sv",
      "tb/iommu_scoreboard.sv",
      "tb/iommu_engine_agent.sv",
      "tb/iommu_axi_slave.sv",
      "tb/iommu_ring_master.sv",
      "tb/iommu_hinv_driver.sv",
      "tb/iommu_tests.sv",
      "tb/iommu_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency,check_behind_lookups",
      "+test=misses,walker_order",
      "+test=evict",
      "+test=refuse",
      "+test=alias,flush_after_timeout",
      "+test=hostinv",
      "+test=rekey",
      "+test=ring,check_paired_rate",
      "+test=reset,read_across_reset",
      "+test=queue",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/iommu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/iommu_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ShareMMU: Supporting Secure Address Translation Sharing among Untrusted Accelerators",
      "Address Translation Service for Confidential Computing"
    ]
  }
}
