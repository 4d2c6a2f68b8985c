{
  "top": "sra",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_pipe.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/key_compare.sv",
    "rtl/compare_swap.sv",
    "rtl/sort_rank.sv",
    "rtl/bitonic_sorter.sv",
    "rtl/segment_reducer.sv",
    "rtl/rec_ingress.sv",
    "rtl/desc_ingress.sv",
    "rtl/vertex_table.sv",
    "rtl/chunk_builder.sv",
    "rtl/spill_manager.sv",
    "rtl/candidate_queue.sv",
    "rtl/gain_lane.sv",
    "rtl/vertex_best.sv",
    "rtl/result_packer.sv",
    "rtl/csr_regs.sv",
    "rtl/csr_counters.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/sra.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sra_tb",
    "files": [
      "tb/sra_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=spill_few",
      "+test=spill_capacity",
      "+test=parity_stay",
      "+test=spill_distinct",
      "+test=drain_stop",
      "+test=reset_core",
      "+test=reset_csr",
      "+test=csr_bist",
      "+test=random",
      "+test=peak"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sra_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sra_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
