{
  "top": "hae",
  "files": [
    "rtl/hae_sync.sv",
    "rtl/hae_reset_sync.sv",
    "rtl/hae_clock_gate.sv",
    "rtl/hae_sram_256x64.sv",
    "rtl/hae_sram_256x32.sv",
    "rtl/hae_capture.sv",
    "rtl/hae_corr_lane.sv",
    "rtl/hae_correlator.sv",
    "rtl/hae_align.sv",
    "rtl/hae_interp.sv",
    "rtl/hae_derotate.sv",
    "rtl/hae_accum.sv",
    "rtl/hae_template.sv",
    "rtl/hae_readout.sv",
    "rtl/hae_control.sv",
    "rtl/hae_regs.sv",
    "rtl/hae.sv"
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
      "tb/hae_macro_check.sv",
      "tb/fakeram_256x64.sv",
      "tb/fakeram7_256x32.sv",
      "tb/hae_tb.sv"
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