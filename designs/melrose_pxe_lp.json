{
  "top": "melrose_pxe",
  "files": [
    "build/melrose_pxe_lp/src/rtl/pxe_sync.sv",
    "build/melrose_pxe_lp/src/rtl/pxe_reset_sync.sv",
    "build/melrose_pxe_lp/src/rtl/pxe_clock_gate.sv",
    "build/melrose_pxe_lp/src/rtl/pxe_sram_256x64.sv",
    "build/melrose_pxe_lp/src/rtl/pxe_rf_128x64.sv",
    "build/melrose_pxe_lp/src/rtl/pxe_input.sv",
    "build/melrose_pxe_lp/src/rtl/pxe_membank.sv",
    "build/melrose_pxe_lp/src/rtl/pxe_sine_table.sv",
    "build/melrose_pxe_lp/src/rtl/pxe_product_sum.sv",
    "build/melrose_pxe_lp/src/rtl/pxe_lane.sv",
    "build/melrose_pxe_lp/src/rtl/pxe_peak.sv",
    "build/melrose_pxe_lp/src/rtl/pxe_pathfile.sv",
    "build/melrose_pxe_lp/src/rtl/pxe_solver.sv",
    "build/melrose_pxe_lp/src/rtl/pxe_seq.sv",
    "build/melrose_pxe_lp/src/rtl/pxe_engine.sv",
    "build/melrose_pxe_lp/src/rtl/pxe_report.sv",
    "build/melrose_pxe_lp/src/rtl/pxe_handshake_send.sv",
    "build/melrose_pxe_lp/src/rtl/pxe_handshake_receive.sv",
    "build/melrose_pxe_lp/src/rtl/pxe_apb.sv",
    "build/melrose_pxe_lp/src/rtl/melrose_pxe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "melrose_pxe_tb",
    "files": [
      "build/melrose_pxe_lp/src/rtl/sim/fakeram_256x64.sv",
      "build/melrose_pxe_lp/src/rtl/sim/fakeregfile_128x64.sv",
      "build/melrose_pxe_lp/src/tb/melrose_pxe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/melrose_pxe_lp/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/melrose_pxe_lp/src/tests/cases",
      "+test=basic +cases=build/melrose_pxe_lp/src/tests/cases",
      "+test=limits +cases=build/melrose_pxe_lp/src/tests/cases",
      "+test=empty +cases=build/melrose_pxe_lp/src/tests/cases",
      "+test=saturation +cases=build/melrose_pxe_lp/src/tests/cases",
      "+test=opposite +cases=build/melrose_pxe_lp/src/tests/cases",
      "+test=backpressure +seed=1 +cases=build/melrose_pxe_lp/src/tests/cases",
      "+test=rst_clk +cases=build/melrose_pxe_lp/src/tests/cases",
      "+test=rst_pclk +cases=build/melrose_pxe_lp/src/tests/cases",
      "+test=short_resets +seed=1 +cases=build/melrose_pxe_lp/src/tests/cases",
      "+test=framing +cases=build/melrose_pxe_lp/src/tests/cases",
      "+test=apb +cases=build/melrose_pxe_lp/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/melrose_pxe_lp/src/model/pxe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/power_lp.mk",
    "sdc": [
      "constraints/melrose_pxe.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_estimate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
