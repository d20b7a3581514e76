{
  "top": "seq_plane",
  "files": [
    "rtl/seq_pkg.sv",
    "rtl/seq_rstsync.sv",
    "rtl/seq_clkgate.sv",
    "rtl/seq_sram_256x32.sv",
    "rtl/seq_sram_256x16.sv",
    "rtl/seq_plane_if.sv",
    "rtl/seq_engine.sv",
    "rtl/seq_fbc.sv",
    "rtl/seq_plane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "seq_top_tb",
    "files": [
      "rtl/seq_sync.sv",
      "rtl/seq_ckand2.sv",
      "rtl/seq_ckor2.sv",
      "rtl/seq_ckbuf.sv",
      "rtl/seq_ckmux2.sv",
      "rtl/seq_sram_256x48.sv",
      "rtl/seq_clkmux.sv",
      "rtl/seq_regport.sv",
      "rtl/seq_regfile.sv",
      "rtl/seq_opq.sv",
      "rtl/seq_dispatch.sv",
      "rtl/seq_pumparb.sv",
      "rtl/seq_buspipe.sv",
      "rtl/seq_top.sv",
      "tb/seq_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_plane0",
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
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/seq_plane/settings.tcl",
    "sdc": [
      "constraints/seq_plane_func_fast.sdc"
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
