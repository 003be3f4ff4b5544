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
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_half",
      "period_ns": 1.776,
      "target_ns": 1.776
    },
    {
      "port": "clk_qtr",
      "period_ns": 3.552,
      "target_ns": 3.552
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
      "build/eco/src/rtl/top/*.sv",
      "build/eco/src/rtl/common/*.sv",
      "build/eco/src/macros/fakeram_256x128.v",
      "build/eco/src/macros/fakeregfile_128x64.v",
      "build/eco/src/macros/fakeram_256x64.v",
      "build/bench/src/tb/timc_tb_pkg.sv",
      "build/bench/src/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "build/bench/src/tests/cases"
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
      "+test=saturate",
      "+test=held_swap",
      "+test=held_order",
      "+test=held_adapt"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/timc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane_9gs/config.mk",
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
