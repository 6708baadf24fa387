# ECO 3 connections on release 1.2's final netlist: instance, pin, net. A net that 1.2 lacks is
# created. Every other pin keeps its net, and no cell is added, removed, moved or resized.

# LOCK on a cfg_clk leaf, reset by the synchronized cfg_rst_n, and in scan chain 5 between
# aw_address_q[6] and aw_address_q[3]
spare_cfg5_sdfrbpq_0 CLK clknet_4_15__leaf_cfg_clk_regs
spare_cfg5_sdfrbpq_0 RESET_B net7674
spare_cfg5_sdfrbpq_0 D eco3_lock_next
spare_cfg5_sdfrbpq_0 SCD u_csr.aw_address_q[6]
spare_cfg5_sdfrbpq_0 SCE eco1_scan_enable_0_15_net
spare_cfg5_sdfrbpq_0 Q u_csr.lock_q
u_csr.aw_address_q[3]$_DFFE_PP_ SCD u_csr.lock_q

# set term: write_fire, CONTROL, strobe 0 and data bit 1 (net7243 is the inverted strobe 0,
# _27247_ the inverted data bit 1, and _27392_ and _27161_ are both low for word 0)
spare_cfg4_nor2_0 A net7243
spare_cfg4_nor2_0 B _27247_
spare_cfg4_nor2_0 Y eco3_lock_data
spare_cfg5_nor2_0 A _27392_
spare_cfg5_nor2_0 B _27161_
spare_cfg5_nor2_0 Y eco3_control_write
spare_cfg5_nand2_0 A eco3_lock_data
spare_cfg5_nand2_0 B eco3_control_write
spare_cfg5_nand2_0 Y eco3_lock_write_n
spare_cfg5_inv_1 A eco3_lock_write_n
spare_cfg5_inv_1 Y eco3_lock_write
spare_cfg5_a21oi_1 A1 net6740
spare_cfg5_a21oi_1 A2 eco3_lock_write
spare_cfg5_a21oi_1 B1 u_csr.lock_q
spare_cfg5_a21oi_1 Y eco3_lock_next_n
spare_cfg5_inv_0 A eco3_lock_next_n
spare_cfg5_inv_0 Y eco3_lock_next

# refusal of the release 1.0 words: _66739_ gives update_pending | ~B, and B now carries
# _27141_ & ~LOCK (_27142_ is ~_27141_)
spare_cfg5_nor2_1 A u_csr.lock_q
spare_cfg5_nor2_1 B _27142_
spare_cfg5_nor2_1 Y eco3_config_open
_66739_ B eco3_config_open

# refusal of the PHASE_LEVELS words: no gate enable while locked, and bresp takes the release
# 1.0 path, which refuses both words, through eco1_383's select term
spare_filter3_mux2_0 S u_csr.lock_q
spare_filter3_mux2_0 A0 eco1_n202
spare_filter3_mux2_0 X eco3_phase_write
eco1_393 A2 eco3_phase_write
eco1_394 A2 eco3_phase_write
spare_filter4_mux2_0 S u_csr.lock_q
spare_filter4_mux2_0 A0 eco1_n179
spare_filter4_mux2_0 X eco3_phase_select
eco1_383 A eco3_phase_select

# CONTROL bit 1 read: LOCK on a read of word 0 (_28703_), else release 1.0's next rdata_q[1]
spare_cfg5_mux2_0 S net6856
spare_cfg5_mux2_0 A0 _00597_
spare_cfg5_mux2_0 A1 u_csr.lock_q
spare_cfg5_mux2_0 X eco3_read_lock
spare_cfg5_mux2_1 S _28703_
spare_cfg5_mux2_1 A0 _00597_
spare_cfg5_mux2_1 A1 eco3_read_lock
spare_cfg5_mux2_1 X eco3_rdata1_next
wire11061 A eco3_rdata1_next

# INFO.REVISION 2: the INFO read term leaves bit 8 (nor3 with B and C on one net) for bit 9
eco1_330 C eco1_n82
spare_cfg5_o21ai_0 A1 _00589_
spare_cfg5_o21ai_0 A2 eco1_n100
spare_cfg5_o21ai_0 B1 spare_cfg5_tiehi_0_net
spare_cfg5_o21ai_0 Y eco3_rdata9_next_n
spare_cfg5_nand2_1 A eco3_rdata9_next_n
spare_cfg5_nand2_1 B eco3_rdata9_next_n
spare_cfg5_nand2_1 Y eco3_rdata9_next
wire11049 A eco3_rdata9_next
