{
  "top": "ime_engine",
  "files": [
    "rtl/ime_pkg.sv",
    "rtl/lib/ime_sram_*.sv",
    "rtl/lib/ime_regfile_*.sv",
    "rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wendover_ime_tb",
    "files": [
      "rtl/lib/ime_clock_gate.sv",
      "rtl/lib/ime_clock_mux.sv",
      "rtl/lib/ime_sync.sv",
      "rtl/lib/ime_reset_sync.sv",
      "rtl/top/*.sv",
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
      "+test=config",
      "+test=rows",
      "+test=stalls",
      "+test=stalls +seed=2",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=latency",
      "+test=late_packet",
      "+test=idle_reset",
      "+test=scan_phase",
      "+test=blocks_reset"
    ],
    "instance": "dut.u_engine0"
  },
  "spec": "doc/specification.rst",
  "model": "model/ime_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ime_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "the reference document on H.264/AVC inter-prediction VLSI, Section 2.2"
    ]
  }
}