{
  "top": "pri",
  "files": [
    "rtl/pri_pkg.sv",
    "rtl/pri_sync.sv",
    "rtl/pri_reset_sync.sv",
    "rtl/pri_clock_gate.sv",
    "rtl/pri_sram_256x128.sv",
    "rtl/pri_sram_256x64.sv",
    "rtl/pri_csr.sv",
    "rtl/pri_intake.sv",
    "rtl/pri_stream_table.sv",
    "rtl/pri_replay_queue.sv",
    "rtl/pri_sequencer.sv",
    "rtl/pri_coalesce.sv",
    "rtl/pri_group.sv",
    "rtl/pri_request.sv",
    "rtl/pri_tracker.sv",
    "rtl/pri.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1428,
      "target_ns": 1.1428
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pri_tb",
    "files": [
      "tb/pri_model.sv",
      "tb/pri_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=coalesce",
      "+test=runs",
      "+test=responses",
      "+test=limits",
      "+test=slots",
      "+test=clk_reset",
      "+test=hclk_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/pri_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pri_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_replay_mdesc_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
