{
  "top": "corr_array",
  "files": [
    "rtl/common/corr_pkg.sv",
    "rtl/common/corr_clock_gate.sv",
    "rtl/common/corr_sram_256x64.sv",
    "rtl/common/corr_sram_256x128.sv",
    "rtl/common/corr_sync.sv",
    "rtl/common/corr_reset_sync.sv",
    "rtl/tile/*.sv",
    "rtl/array/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "corr_array_tb",
    "files": [
      "model/corr_model_pkg.sv",
      "tb/corr_bench_pkg.sv",
      "tb/corr_ahb_master.sv",
      "tb/corr_lane_driver.sv",
      "tb/corr_readout_consumer.sv",
      "tb/corr_array_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=readout",
      "+test=blanking",
      "+test=lane_fault",
      "+test=overrate",
      "+test=backpressure",
      "+test=settings",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=memory",
      "+test=rotator",
      "+test=empty_request"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/corr_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128", "corr_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/corr_array/config.mk", "sdc": ["constraints/corr_array.func.sdc"]},
  "goal": {"figure": "bench_max_readout_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["ATNF Wideband Correlator description"]}
}
