include = "signoff/pennon_hdr.limits.toml"
design = "design.json"

# cfg_clk is pix_clk divided by two in the clock generator, so their edges keep a fixed phase
related_clocks = [["pix_clk", "cfg_clk"]]

[files]
synth = "build/flow/results/ihp-sg13g2/pennon_hdr/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/pennon_hdr/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/pennon_hdr/base/6_final.gds"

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

# Faults of release 1.3, each planted again in a copy: the bench or our own crossing check must
# catch it.
[[fault]]
patch = "tests/faults/abandon_load.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/faults/truncated_weights.patch"
fails = "bench:run/test=random_b"

[[fault]]
patch = "tests/faults/async_status.patch"
command = "make reset-crossings"
says = "VIOLATION u_ingress.frame_state_q"
