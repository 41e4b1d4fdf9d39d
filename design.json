{
  "top": "wendover_ime",
  "files": [
    "rtl/ime_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/engine/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wendover_ime_tb",
    "files": [
      "tb/ime_stall_pattern.sv",
      "tb/ime_ctu_source.sv",
      "tb/ime_result_checker.sv",
      "tb/ime_ref_cache.sv",
      "tb/ime_request_checker.sv",
      "tb/ime_port_monitor.sv",
      "tb/wendover_ime_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 14,
    "plusargs": [
      "+test=workload",
      "+test=config,rows",
      "+test=stalls",
      "+test=stalls +seed=2",
      "+test=core_reset,blocks_reset",
      "+test=fabric_reset",
      "+test=latency,late_packet",
      "+test=idle_reset,scan_phase",
      "+test=reset_ports",
      "+test=row_wrap",
      "+test=clock_ratio +period_ns=2.74 +fabric_period_ns=1.25",
      "+test=clock_ratio +period_ns=0.943 +fabric_period_ns=4.3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ime_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "ime_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wendover_ime/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "the reference document on H.264/AVC inter-prediction VLSI, Section 2.2"
    ]
  }
}