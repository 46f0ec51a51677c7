{
  "top": "kranji_npd",
  "files": [
    "rtl/npd_clock_gate.sv",
    "rtl/npd_reset_sync.sv",
    "rtl/npd_sram_256x48.sv",
    "rtl/npd_sram_256x32.sv",
    "rtl/npd_lane_twiddle.sv",
    "rtl/npd_cos_rom.sv",
    "rtl/npd_sincos.sv",
    "rtl/npd_cordic.sv",
    "rtl/npd_dot_cs.sv",
    "rtl/npd_ingest.sv",
    "rtl/npd_lane.sv",
    "rtl/npd_tracker.sv",
    "rtl/npd_detector.sv",
    "rtl/npd_report.sv",
    "rtl/kranji_npd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2338,
      "target_ns": 7.2338
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kranji_npd_tb",
    "files": [
      "tb/kranji_npd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=format1",
      "+test=nodetect",
      "+test=fullscale",
      "+test=tones",
      "+test=config",
      "+test=finalgroup",
      "+test=backpressure",
      "+test=offsets",
      "+test=coherence",
      "+test=reset +mode=traffic +seed=3",
      "+test=reset +mode=transfer"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/npd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/kranji_npd.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
