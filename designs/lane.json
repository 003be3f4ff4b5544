{
  "top": "timc_lane",
  "files": [
    "rtl/timc_pkg.sv",
    "rtl/common/timc_clock_gate.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dac",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_half",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_qtr",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_dac_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_qtr_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "timc_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/top/*.sv",
      "rtl/common/*.sv",
      "macros/fakeram_256x128.v",
      "macros/fakeregfile_128x64.v",
      "macros/fakeram_256x64.v",
      "tb/timc_tb_pkg.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mute",
      "+test=bursts",
      "+test=swap",
      "+test=resets",
      "+test=sweep",
      "+test=adapt",
      "+test=ring",
      "+test=saturate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/timc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": 10
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A review of time-interleaved converter mismatch calibration, sections 3.1 and 3.2"
    ]
  }
}
