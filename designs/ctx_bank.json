{
  "top": "ctx_bank",
  "files": [
    "rtl/ctx_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/data_ram.sv",
    "rtl/tag_ram.sv",
    "rtl/bank_gated_register.sv",
    "rtl/bank_input_queue.sv",
    "rtl/bank_lock_table.sv",
    "rtl/bank_tags.sv",
    "rtl/bank_miss.sv",
    "rtl/bank_data.sv",
    "rtl/bank_response.sv",
    "rtl/ctx_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ctx_cache_tb",
    "files": [
      "rtl/synchronizer.sv",
      "rtl/reset_sync.sv",
      "rtl/ctx_port.sv",
      "rtl/ctx_column.sv",
      "rtl/ctx_rsp_merge.sv",
      "rtl/ctx_miss_queue.sv",
      "rtl/ctx_writeback.sv",
      "rtl/ctx_regs.sv",
      "rtl/ctx_ahb_slave.sv",
      "rtl/ctx_cache.sv",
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
    "instance": "dut.u_bank0",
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
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ctx_bank/config.mk",
    "sdc": [
      "constraints/ctx_bank_func.sdc"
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
