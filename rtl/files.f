rtl/hdr_clock_gate.sv
rtl/hdr_reset_sync.sv
rtl/hdr_sram_512x64.sv
rtl/hdr_ingress.sv
rtl/hdr_linebuf.sv
rtl/hdr_filter_bank.sv
rtl/hdr_alias.sv
rtl/hdr_luma_blend.sv
rtl/hdr_chroma.sv
rtl/hdr_align.sv
rtl/hdr_merge.sv
rtl/hdr_egress.sv
rtl/hdr_csr.sv
rtl/pennon_hdr.sv
