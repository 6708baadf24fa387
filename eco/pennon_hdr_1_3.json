{
  "top": "pennon_hdr",
  "files": [
    "build/eco3/src/rtl/hdr_clock_gate.sv",
    "build/eco3/src/rtl/hdr_reset_sync.sv",
    "build/eco3/src/rtl/hdr_sram_512x64.sv",
    "build/eco3/src/rtl/hdr_ingress.sv",
    "build/eco3/src/rtl/hdr_linebuf.sv",
    "build/eco3/src/rtl/hdr_filter_bank.sv",
    "build/eco3/src/rtl/hdr_alias.sv",
    "build/eco3/src/rtl/hdr_luma_blend.sv",
    "build/eco3/src/rtl/hdr_chroma.sv",
    "build/eco3/src/rtl/hdr_align.sv",
    "build/eco3/src/rtl/hdr_merge.sv",
    "build/eco3/src/rtl/hdr_egress.sv",
    "build/eco3/src/rtl/hdr_csr.sv",
    "build/eco3/src/rtl/pennon_hdr.sv"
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
      "build/eco3/src/tb/tb_stream_source.sv",
      "build/eco3/src/tb/tb_stream_sink.sv",
      "build/eco3/src/tb/tb_axil_master.sv",
      "build/eco3/src/tb/pennon_hdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco3/src/tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco3/src/tests/cases",
      "+test=random_a +cases=build/eco3/src/tests/cases",
      "+test=random_b +cases=build/eco3/src/tests/cases",
      "+test=errors +cases=build/eco3/src/tests/cases",
      "+test=update +cases=build/eco3/src/tests/cases",
      "+test=lock +cases=build/eco3/src/tests/cases",
      "+test=refused +cases=build/eco3/src/tests/cases",
      "+test=pix_reset +cases=build/eco3/src/tests/cases",
      "+test=cfg_reset +cases=build/eco3/src/tests/cases",
      "+test=reset_sweep +cases=build/eco3/src/tests/cases",
      "+test=reset_start +pix_reset_edges=4 +verilator+rand+reset+2 +cases=build/eco3/src/tests/cases",
      "+test=blanking +cases=build/eco3/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/src/model/pennon_model.py",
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
