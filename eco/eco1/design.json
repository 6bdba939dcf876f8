{
  "top": "cpmd",
  "files": [
    "build/eco1/rtl/cpmd_tables_pkg.sv",
    "build/eco1/rtl/cpmd_pkg.sv",
    "build/eco1/rtl/cpmd_clock_gate.sv",
    "build/eco1/rtl/cpmd_sync.sv",
    "build/eco1/rtl/cpmd_reset_sync.sv",
    "build/eco1/rtl/cpmd_sram.sv",
    "build/eco1/rtl/cpmd_sample_input.sv",
    "build/eco1/rtl/cpmd_correlator.sv",
    "build/eco1/rtl/cpmd_bm_lane.sv",
    "build/eco1/rtl/cpmd_acs_state.sv",
    "build/eco1/rtl/cpmd_acs.sv",
    "build/eco1/rtl/cpmd_trellis.sv",
    "build/eco1/rtl/cpmd_survivor.sv",
    "build/eco1/rtl/cpmd_history.sv",
    "build/eco1/rtl/cpmd_output.sv",
    "build/eco1/rtl/cpmd_apb_slave.sv",
    "build/eco1/rtl/cpmd_registers.sv",
    "build/eco1/rtl/cpmd.sv"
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
      "build/eco1/tb/cpmd_tb.sv"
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
      "+test=slow_gap",
      "+test=sink16",
      "+test=ringfull",
      "+test=align",
      "+test=core_reset +seed=2",
      "+test=apb_reset +seed=3",
      "+test=resets_min +seed=4",
      "+test=registers",
      "+test=noise",
      "+test=reset_crossings +seed=5"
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
      "build/eco1/constraints/cpmd_func.sdc"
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
