{
  "top": "pennon_hdr",
  "files": [
    "rtl/hdr_clock_gate.sv",
    "rtl/hdr_reset_sync.sv",
    "rtl/hdr_sram_512x64.sv",
    "rtl/hdr_ingress.sv",
    "rtl/hdr_linebuf.sv",
    "rtl/hdr_filter_bank.sv",
    "rtl/hdr_alias.sv",
    "rtl/hdr_luma_blend.sv",
    "rtl/hdr_chroma.sv",
    "rtl/hdr_align.sv",
    "rtl/hdr_merge.sv",
    "rtl/hdr_egress.sv",
    "rtl/hdr_csr.sv",
    "rtl/pennon_hdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "cfg_clk",
      "period_ns": 17.39,
      "target_ns": 17.39
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pennon_hdr_tb",
    "files": [
      "tb/tb_stream_source.sv",
      "tb/tb_stream_sink.sv",
      "tb/tb_axil_master.sv",
      "tb/pennon_hdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random_a",
      "+test=random_b",
      "+test=errors",
      "+test=update",
      "+test=lock",
      "+test=refused",
      "+test=pix_reset",
      "+test=cfg_reset",
      "+test=reset_sweep",
      "+test=reset_start +pix_reset_edges=4 +verilator+rand+reset+2",
      "+test=blanking"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pennon_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pennon_hdr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
