{
  "top": "orford",
  "files": [
    "rtl/orford_pkg.sv",
    "rtl/orford.sv",
    "rtl/orford_async_fifo.sv",
    "rtl/orford_axi_master.sv",
    "rtl/orford_clock_gate.sv",
    "rtl/orford_col_loader.sv",
    "rtl/orford_col_reciprocal.sv",
    "rtl/orford_col_window.sv",
    "rtl/orford_context.sv",
    "rtl/orford_ctx_config.sv",
    "rtl/orford_final_motion.sv",
    "rtl/orford_intake.sv",
    "rtl/orford_keep_gate.sv",
    "rtl/orford_line_buffer.sv",
    "rtl/orford_motion_out.sv",
    "rtl/orford_motion_store.sv",
    "rtl/orford_neighbor_fetch.sv",
    "rtl/orford_reset_sync.sv",
    "rtl/orford_sram_256x128.sv",
    "rtl/orford_sram_lb_bank.sv",
    "rtl/orford_sync.sv",
    "rtl/orford_temporal_scale.sv",
    "rtl/orford_tmv_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.847,
      "target_ns": 0.847
    },
    {
      "port": "axi_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "orford_tb",
    "files": [
      "tb/orford_tb_axi_memory.sv",
      "tb/orford_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=directed",
      "+test=backpressure",
      "+test=backpressure +case=directed +seed=2",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=scaling",
      "+test=stalls"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/orford_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cu_per_kcycle_per_context",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
