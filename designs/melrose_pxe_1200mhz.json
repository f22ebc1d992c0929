{
  "top": "melrose_pxe",
  "files": [
    "rtl/pxe_sync.sv",
    "rtl/pxe_reset_sync.sv",
    "rtl/pxe_clock_gate.sv",
    "rtl/pxe_sram_256x64.sv",
    "rtl/pxe_rf_128x64.sv",
    "rtl/pxe_input.sv",
    "rtl/pxe_membank.sv",
    "rtl/pxe_sine_table.sv",
    "rtl/pxe_product_sum.sv",
    "rtl/pxe_lane.sv",
    "rtl/pxe_peak.sv",
    "rtl/pxe_pathfile.sv",
    "rtl/pxe_solver.sv",
    "rtl/pxe_seq.sv",
    "rtl/pxe_engine.sv",
    "rtl/pxe_report.sv",
    "rtl/pxe_handshake_send.sv",
    "rtl/pxe_handshake_receive.sv",
    "rtl/pxe_apb.sv",
    "rtl/melrose_pxe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "rtl/sim/fakeram_256x64.sv",
      "rtl/sim/fakeregfile_128x64.sv",
      "tb/melrose_pxe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=limits",
      "+test=empty",
      "+test=saturation",
      "+test=opposite",
      "+test=backpressure +seed=1",
      "+test=rst_clk",
      "+test=rst_pclk",
      "+test=short_resets +seed=1",
      "+test=framing",
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pxe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grade_1200mhz.mk",
    "sdc": [
      "constraints/melrose_pxe_1200mhz.func.sdc"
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
