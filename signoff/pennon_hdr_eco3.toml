include = "signoff/pennon_hdr.limits.toml"
name = "pennon_hdr_eco3"
design = "eco/pennon_hdr_1_3.json"

# cfg_clk is pix_clk divided by two in the clock generator, so their edges keep a fixed phase
related_clocks = [["pix_clk", "cfg_clk"]]

[files]
synth = "build/flow/results/ihp-sg13g2/pennon_hdr/eco3/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/pennon_hdr/eco3/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/pennon_hdr/eco3/6_final.gds"

# ECO 3 is made on release 1.2's final database, which make rebuilds bit for bit. It changes
# metal and via layers up to Metal4 and Via3 (runs/15_eco3.rst gives why Metal4 is needed).
[frozen]
start = "build/flow/results/ihp-sg13g2/pennon_hdr/eco2/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: spares of 1.2 take the lock's logic by new connections, so every cell, filler and pin stays, and the change is routed on Metal1 to Metal4"

# the ECO's own targets, from its plan in runs/15_eco3.rst
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The plan's 42 touched nets, and 14 held nets that gave way beside them: 3 that block spare pins
# (eco/eco3_release.txt, after run Q3) and 11 that the router's checker found in its rounds (run Q6)
[[goal]]
figure = "nets_rerouted"
max = 56

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pennon_hdr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pennon_hdr_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chains stitched after placement; functional mode holds scan_en and test_mode low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the pix_clk and cfg_clk trees"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]"]
reason = "address bits 1:0 of the word-wide registers and the four bits above the 12-bit sample are ignored, as the interface states"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized on both edges by hdr_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["pix_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in scan mode test_mode routes the raw resets past their synchronizers so that the tester controls reset directly"

# Ports that the specification's budgets leave out in a mode. The sensor,
# pixel and configuration ports keep their functional budgets in shift mode,
# and the scan ports get the pixel budget in functional mode, where scan_en
# holds them off the flops.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_2"
load_ff = 40

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]
driver = "sg13g2_buf_2"
load_ff = 40

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_2"
load_ff = 20

# clocks, resets and test controls come from the SoC through ordinary buffers
[[timing.port]]
name = "*_clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "*_rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"

[[coverage.exclude]]
module = "hdr_luma_blend"
text = ["luma_q <= |weighted_q[20:18] ? 12'hfff"]
reason = "the blend weights are never negative and sum to 64, so rnd(sum of w_k Y_k, 6) is at most 4095 and the 12-bit saturation never acts"

[[coverage.exclude]]
module = "hdr_merge"
text = ["luma_result = luma_rounded[20] ? 20'hfffff"]
reason = "the merged luma is at most rnd(64 * 4095 * 2047, 9) = 1,047,808, below 2^20 - 1, so the 20-bit saturation never acts"
