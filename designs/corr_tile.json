{
  "top": "corr_tile",
  "files": [
    "rtl/common/corr_pkg.sv",
    "rtl/common/corr_clock_gate.sv",
    "rtl/common/corr_sram_256x64.sv",
    "rtl/common/corr_sram_256x128.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "corr_array_tb",
    "files": [
      "rtl/common/corr_sync.sv",
      "rtl/common/corr_reset_sync.sv",
      "rtl/array/*.sv",
      "model/corr_model_pkg.sv",
      "tb/corr_bench_pkg.sv",
      "tb/corr_ahb_master.sv",
      "tb/corr_lane_driver.sv",
      "tb/corr_readout_consumer.sv",
      "tb/corr_array_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "instance": "dut.u_tile0",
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
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/corr_tile/config.mk", "sdc": ["constraints/corr_tile.func.sdc"]},
  "goal": {"figure": "bench_max_pass_gap_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["ATNF Wideband Correlator description"]}
}
