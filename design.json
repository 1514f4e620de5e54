{
  "top": "orontes_seg",
  "files": [
    "rtl/seg_pkg.sv",
    "rtl/seg_sync.sv",
    "rtl/seg_clock_gate.sv",
    "rtl/seg_fifo.sv",
    "rtl/seg_sram_1p.sv",
    "rtl/seg_sram_2p.sv",
    "rtl/seg_pixel_in.sv",
    "rtl/seg_run_extract.sv",
    "rtl/seg_run_buffer.sv",
    "rtl/seg_labeler_scan.sv",
    "rtl/seg_labeler.sv",
    "rtl/seg_classifier.sv",
    "rtl/seg_merger.sv",
    "rtl/seg_out.sv",
    "rtl/seg_spi_regs.sv",
    "rtl/seg_tap.sv",
    "rtl/seg_boundary.sv",
    "rtl/seg_mbist.sv",
    "rtl/seg_clock_reset.sv",
    "rtl/seg_core.sv",
    "rtl/orontes_seg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pix_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "orontes_seg_tb",
    "files": [
      "tb/orontes_seg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 130,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_jtag",
      "+test=reset_min",
      "+test=spi",
      "+test=jtag",
      "+test=mbist",
      "+test=overrun",
      "+test=limits",
      "+test=page_sync",
      "+test=merge_search",
      "+test=labels"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/orontes_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/orontes_seg.sdc"
    ]
  },
  "goal": {
    "figure": "bench_merge_cycles_per_box",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IEEE 1149.1 boundary-scan tutorial, International Test Conference 1997"
    ]
  }
}