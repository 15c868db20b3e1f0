{
  "top": "stlb",
  "files": [
    "rtl/stlb_pkg.sv",
    "rtl/stlb.sv",
    "rtl/stlb_apb_slave.sv",
    "rtl/stlb_bank.sv",
    "rtl/stlb_bank_lookup.sv",
    "rtl/stlb_bank_miss_queue.sv",
    "rtl/stlb_bank_retry.sv",
    "rtl/stlb_bank_sweep.sv",
    "rtl/stlb_bank_waiters.sv",
    "rtl/stlb_clock_gate.sv",
    "rtl/stlb_csr.sv",
    "rtl/stlb_fill_input.sv",
    "rtl/stlb_inv_unit.sv",
    "rtl/stlb_large_array.sv",
    "rtl/stlb_partial_walk_cache.sv",
    "rtl/stlb_reset_sync.sv",
    "rtl/stlb_response.sv",
    "rtl/stlb_slot_arbiter.sv",
    "rtl/stlb_sram_256x128.sv",
    "rtl/stlb_sram_64x256.sv",
    "rtl/stlb_stage2_tlb.sv",
    "rtl/stlb_sync.sv",
    "rtl/stlb_walk_issue.sv",
    "rtl/stlb_walk_table.sv",
    "rtl/stlb_walk_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stlb_tb",
    "files": [
      "tb/stlb_tb_pkg.sv",
      "tb/stlb_ref_model.sv",
      "tb/stlb_walker_model.sv",
      "tb/stlb_lookup_driver.sv",
      "tb/stlb_inv_driver.sv",
      "tb/stlb_apb_master.sv",
      "tb/stlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=workload_2m",
      "+test=stride",
      "+test=invalidate",
      "+test=inv_walks",
      "+test=core_reset,apb_core_reset",
      "+test=apb_reset",
      "+test=back_to_back",
      "+test=ordering",
      "+test=faults,stale_beats,late_beats",
      "+test=walk_replacement",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/stlb_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "stlb_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/stlb.func.sdc",
      "constraints/stlb.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
