{
  "top": "cab_part",
  "files": [
    "rtl/cab_pkg.sv",
    "rtl/wrappers/cab_clock_gate.sv",
    "rtl/wrappers/cab_sram_256x128.sv",
    "rtl/wrappers/cab_sram_64x256.sv",
    "rtl/part/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "cab_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/wrappers/cab_clock_mux.sv",
      "rtl/wrappers/cab_sram_2048x39.sv",
      "rtl/wrappers/cab_sram_32x46.sv",
      "rtl/wrappers/cab_sync2.sv",
      "rtl/top/*.sv",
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
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cab_part/setup.tcl",
    "sdc": [
      "constraints/cab_part.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
