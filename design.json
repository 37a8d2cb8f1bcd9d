{
  "top": "belperite_tlb",
  "files": [
    "rtl/tlb_pkg.sv",
    "rtl/belperite_tlb.sv",
    "rtl/tlb_bank_arbiter.sv",
    "rtl/tlb_bubble_slot.sv",
    "rtl/tlb_clock_gate.sv",
    "rtl/tlb_credit.sv",
    "rtl/tlb_delay.sv",
    "rtl/tlb_error_counters.sv",
    "rtl/tlb_fabric_if.sv",
    "rtl/tlb_fill.sv",
    "rtl/tlb_mark_vector.sv",
    "rtl/tlb_miss_queue.sv",
    "rtl/tlb_origin_set.sv",
    "rtl/tlb_page_bank.sv",
    "rtl/tlb_page_block.sv",
    "rtl/tlb_page_probe.sv",
    "rtl/tlb_page_sweep.sv",
    "rtl/tlb_port.sv",
    "rtl/tlb_regfile_64x64.sv",
    "rtl/tlb_reset_sync.sv",
    "rtl/tlb_secded_check.sv",
    "rtl/tlb_skid.sv",
    "rtl/tlb_sram_256x128.sv",
    "rtl/tlb_sram_256x64.sv",
    "rtl/tlb_sweep.sv",
    "rtl/tlb_upper_compare.sv",
    "rtl/tlb_upper_copy.sv",
    "rtl/tlb_upper_lru.sv",
    "rtl/tlb_walk_if.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8695,
      "target_ns": 0.8695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb",
    "files": [
      "tb/tlb_ref_model.sv",
      "tb/tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=misses",
      "+test=broadcasts",
      "+test=origin",
      "+test=reset",
      "+test=errors",
      "+test=ways",
      "+test=lru",
      "+test=spaces",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tlb_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/belperite_tlb.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Cache Memory, Nagashima and Horikoshi, sections 3.1, 3.2 and 3.6"
    ]
  }
}
