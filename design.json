{
  "top": "ctx_cache",
  "files": [
    "rtl/ctx_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/data_ram.sv",
    "rtl/tag_ram.sv",
    "rtl/bank_gated_register.sv",
    "rtl/bank_input_queue.sv",
    "rtl/bank_lock_table.sv",
    "rtl/bank_tags.sv",
    "rtl/bank_miss.sv",
    "rtl/bank_data.sv",
    "rtl/bank_response.sv",
    "rtl/ctx_bank.sv",
    "rtl/ctx_port.sv",
    "rtl/ctx_column.sv",
    "rtl/ctx_rsp_merge.sv",
    "rtl/ctx_miss_queue.sv",
    "rtl/ctx_writeback.sv",
    "rtl/ctx_regs.sv",
    "rtl/ctx_ahb_slave.sv",
    "rtl/ctx_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctx_cache_tb",
    "files": [
      "tb/ctx_bench_pkg.sv",
      "tb/ctx_ref_model.sv",
      "tb/ctx_stage_driver.sv",
      "tb/ctx_axi_memory.sv",
      "tb/ctx_ahb_master.sv",
      "tb/ctx_cache_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=contention",
      "+test=refusals",
      "+test=misses",
      "+test=axi_errors",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ctx_ref_model.sv",
  "macros": [
    "ctx_bank",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ctx_cache/config.mk",
    "sdc": [
      "constraints/ctx_cache_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_contexts_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
