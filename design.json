{
  "top": "cpmd",
  "files": [
    "rtl/cpmd_tables_pkg.sv",
    "rtl/cpmd_pkg.sv",
    "rtl/cpmd_clock_gate.sv",
    "rtl/cpmd_sync.sv",
    "rtl/cpmd_reset_sync.sv",
    "rtl/cpmd_sram.sv",
    "rtl/cpmd_sample_input.sv",
    "rtl/cpmd_correlator.sv",
    "rtl/cpmd_bm_lane.sv",
    "rtl/cpmd_acs_state.sv",
    "rtl/cpmd_acs.sv",
    "rtl/cpmd_trellis.sv",
    "rtl/cpmd_survivor.sv",
    "rtl/cpmd_history.sv",
    "rtl/cpmd_output.sv",
    "rtl/cpmd_apb_slave.sv",
    "rtl/cpmd_registers.sv",
    "rtl/cpmd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "cpmd_tb",
    "files": [
      "tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/cpmd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=slow",
      "+test=gap",
      "+test=sink16",
      "+test=ringfull",
      "+test=align",
      "+test=core_reset +seed=2",
      "+test=apb_reset +seed=3",
      "+test=resets_min +seed=4",
      "+test=registers",
      "+test=noise"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cpmd_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cpmd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Modeling and Verification of DSP Designs in HOL"
    ]
  }
}
