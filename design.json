{
  "top": "thc",
  "files": [
    "rtl/thc_sync.sv",
    "rtl/thc_reset_sync.sv",
    "rtl/thc_clock_gate.sv",
    "rtl/thc_sram_256x32.sv",
    "rtl/thc_sram_128x64.sv",
    "rtl/thc_nco_table.sv",
    "rtl/thc_multiplier.sv",
    "rtl/thc_complex_multiplier.sv",
    "rtl/thc_halfband_interp.sv",
    "rtl/thc_harmonic.sv",
    "rtl/thc_nco.sv",
    "rtl/thc_halfband_decim.sv",
    "rtl/thc_history.sv",
    "rtl/thc_branch.sv",
    "rtl/thc_datapath.sv",
    "rtl/thc_registers.sv",
    "rtl/thc_capture.sv",
    "rtl/thc_lane.sv",
    "rtl/thc_correlation.sv",
    "rtl/thc_solver.sv",
    "rtl/thc_steering.sv",
    "rtl/thc_adaptation.sv",
    "rtl/thc_ahb_slave.sv",
    "rtl/thc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "thc_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.v",
      "tb/models/AND2x2_ASAP7_75t_L.v",
      "tb/models/fakeram7_256x32.v",
      "tb/models/fakeram7_128x64.v",
      "tb/thc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order3",
      "+test=delay_steps",
      "+test=nco_steer",
      "+test=saturation",
      "+test=range",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=review",
      "+test=converge"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/thc_model.c",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
