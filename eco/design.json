{
  "top": "mugwort_gl",
  "files": [
    "build/eco/src/rtl/mg_pkg.sv",
    "build/eco/src/rtl/mg_clock_gate.sv",
    "build/eco/src/rtl/mg_sync.sv",
    "build/eco/src/rtl/mg_reset_sync.sv",
    "build/eco/src/rtl/mg_flow.sv",
    "build/eco/src/rtl/mg_sram.sv",
    "build/eco/src/rtl/mg_line_store.sv",
    "build/eco/src/rtl/mg_vinterp.sv",
    "build/eco/src/rtl/mg_procamp.sv",
    "build/eco/src/rtl/mg_hinterp.sv",
    "build/eco/src/rtl/mg_ycc_to_rgb.sv",
    "build/eco/src/rtl/mg_reciprocal.sv",
    "build/eco/src/rtl/mg_knee.sv",
    "build/eco/src/rtl/mg_rgb_to_ycc.sv",
    "build/eco/src/rtl/mg_decimate.sv",
    "build/eco/src/rtl/mg_recheck.sv",
    "build/eco/src/rtl/mg_output.sv",
    "build/eco/src/rtl/mg_regs.sv",
    "build/eco/src/rtl/mugwort_gl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 6.734,
      "target_ns": 6.734
    },
    {
      "port": "clk_fab",
      "period_ns": 16.667,
      "target_ns": 16.667
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mugwort_gl_tb",
    "files": [
      "build/eco/src/model/mg_model_pkg.sv",
      "build/eco/src/tb/mg_tb_pkg.sv",
      "build/eco/src/tb/mugwort_gl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=formats",
      "+test=gamut",
      "+test=gaps",
      "+test=chroma_timing",
      "+test=commit",
      "+test=reset_pix",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=bist,legalize",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/mg_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mugwort_gl_func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
