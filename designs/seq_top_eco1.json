{
  "top": "seq_top",
  "files": [
    "build/eco/seq_top_eco1/src/rtl/seq_pkg.sv",
    "build/eco/seq_top_eco1/src/rtl/seq_sync.sv",
    "build/eco/seq_top_eco1/src/rtl/seq_rstsync.sv",
    "build/eco/seq_top_eco1/src/rtl/seq_clkgate.sv",
    "build/eco/seq_top_eco1/src/rtl/seq_ckand2.sv",
    "build/eco/seq_top_eco1/src/rtl/seq_ckor2.sv",
    "build/eco/seq_top_eco1/src/rtl/seq_ckbuf.sv",
    "build/eco/seq_top_eco1/src/rtl/seq_ckmux2.sv",
    "build/eco/seq_top_eco1/src/rtl/seq_sram_256x32.sv",
    "build/eco/seq_top_eco1/src/rtl/seq_sram_256x16.sv",
    "build/eco/seq_top_eco1/src/rtl/seq_sram_256x48.sv",
    "build/eco/seq_top_eco1/src/rtl/seq_plane_if.sv",
    "build/eco/seq_top_eco1/src/rtl/seq_engine.sv",
    "build/eco/seq_top_eco1/src/rtl/seq_fbc.sv",
    "build/eco/seq_top_eco1/src/rtl/seq_plane.sv",
    "build/eco/seq_top_eco1/src/rtl/seq_clkmux.sv",
    "build/eco/seq_top_eco1/src/rtl/seq_regport.sv",
    "build/eco/seq_top_eco1/src/rtl/seq_regfile.sv",
    "build/eco/seq_top_eco1/src/rtl/seq_opq.sv",
    "build/eco/seq_top_eco1/src/rtl/seq_dispatch.sv",
    "build/eco/seq_top_eco1/src/rtl/seq_pumparb.sv",
    "build/eco/seq_top_eco1/src/rtl/seq_buspipe.sv",
    "build/eco/seq_top_eco1/src/rtl/seq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "osc_fast",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "osc_lp",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "dclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "seq_top_tb",
    "files": [
      "build/eco/seq_top_eco1/src/tb/seq_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=reset_lp",
      "+test=dclk_reset",
      "+test=arbiter",
      "+test=rings",
      "+test=readout",
      "+test=spacing",
      "+test=profile",
      "+test=switch",
      "+test=testmode",
      "+test=fixed_level"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/seq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "seq_plane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/seq_top/settings.tcl",
    "sdc": [
      "constraints/seq_top_func_fast.sdc"
    ]
  },
  "goal": {
    "figure": "bench_page_verify_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
