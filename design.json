{
  "top": "ddm",
  "files": [
    "rtl/ddm_sram_512x64.sv",
    "rtl/ddm_sram_256x48.sv",
    "rtl/ddm_clock_gate.sv",
    "rtl/ddm_sync.sv",
    "rtl/ddm_reset_sync.sv",
    "rtl/ddm_spectra_buffer.sv",
    "rtl/ddm_detection_list.sv",
    "rtl/ddm_input.sv",
    "rtl/ddm_magnitude.sv",
    "rtl/ddm_gate_info.sv",
    "rtl/ddm_spectrum_array.sv",
    "rtl/ddm_matcher.sv",
    "rtl/ddm_peak.sv",
    "rtl/ddm_resolver_select.sv",
    "rtl/ddm_resolver.sv",
    "rtl/ddm_extract.sv",
    "rtl/ddm_apb.sv",
    "rtl/ddm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "ddm_tb",
    "files": [
      "tb/ddm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=frames",
      "+test=resolver",
      "+test=commit",
      "+test=host",
      "+test=stall",
      "+test=random",
      "+test=snapshot",
      "+test=list_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ddm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ddm_func.sdc"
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
