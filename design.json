{
  "top": "cab_top",
  "files": [
    "rtl/cab_pkg.sv",
    "rtl/wrappers/cab_clock_gate.sv",
    "rtl/wrappers/cab_clock_mux.sv",
    "rtl/wrappers/cab_sram_2048x39.sv",
    "rtl/wrappers/cab_sram_256x128.sv",
    "rtl/wrappers/cab_sram_32x46.sv",
    "rtl/wrappers/cab_sram_64x256.sv",
    "rtl/wrappers/cab_sync2.sv",
    "rtl/part/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "rclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cab_tb",
    "files": [
      "model/cab_ref_model.sv",
      "tb/cab_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=latency",
      "+test=hazards",
      "+test=collar",
      "+test=rejects",
      "+test=regs",
      "+test=backpressure",
      "+test=resets",
      "+test=sweep",
      "+test=random +seed=1",
      "+test=random +seed=2 +mode=capture"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cab_ref_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_32x46",
    "fakeram7_64x256",
    "fakeram_256x128",
    "cab_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cab_top/setup.tcl",
    "sdc": [
      "constraints/cab_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spread_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
