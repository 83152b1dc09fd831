{
  "top": "hae",
  "files": [
    "build/trial/src/rtl/hae_sync.sv",
    "build/trial/src/rtl/hae_reset_sync.sv",
    "build/trial/src/rtl/hae_clock_gate.sv",
    "build/trial/src/rtl/hae_sram_256x64.sv",
    "build/trial/src/rtl/hae_sram_256x32.sv",
    "build/trial/src/rtl/hae_capture.sv",
    "build/trial/src/rtl/hae_corr_lane.sv",
    "build/trial/src/rtl/hae_correlator.sv",
    "build/trial/src/rtl/hae_align.sv",
    "build/trial/src/rtl/hae_interp.sv",
    "build/trial/src/rtl/hae_derotate.sv",
    "build/trial/src/rtl/hae_accum.sv",
    "build/trial/src/rtl/hae_template.sv",
    "build/trial/src/rtl/hae_readout.sv",
    "build/trial/src/rtl/hae_control.sv",
    "build/trial/src/rtl/hae_regs.sv",
    "build/trial/src/rtl/hae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hae_tb",
    "files": [
      "build/trial/src/tb/hae_macro_check.sv",
      "build/trial/src/tb/fakeram_256x64.sv",
      "build/trial/src/tb/fakeram7_256x32.sv",
      "build/trial/src/tb/hae_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=fullscale",
      "+test=minrepeat",
      "+test=seed",
      "+test=freqoff",
      "+test=runend",
      "+test=gaps",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=resets",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hae_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
