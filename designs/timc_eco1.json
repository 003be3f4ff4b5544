{
  "top": "timc",
  "files": [
    "build/eco/src/rtl/timc_pkg.sv",
    "build/eco/src/rtl/common/*.sv",
    "build/eco/src/rtl/lane/*.sv",
    "build/eco/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dac",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_obs",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dac_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_obs_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "timc_tb",
    "files": [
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
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "timc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/timc/config.mk",
    "sdc": [
      "constraints/timc_func.sdc"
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
