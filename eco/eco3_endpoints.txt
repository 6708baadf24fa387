# Endpoints of the paths that ECO 3 changes, for scripts/changed_paths.tcl

# LOCK: set term, reset and scan hop in
spare_cfg5_sdfrbpq_0/D
spare_cfg5_sdfrbpq_0/RESET_B
spare_cfg5_sdfrbpq_0/SCD

# scan hop out of LOCK
u_csr.aw_address_q\[3\]$_DFFE_PP_/SCD

# write refusal: register group enables and the write response
u_csr.g_filter*.u_gate.u_cell/GATE
u_csr.u_frame_size_gate.u_cell/GATE
u_csr.u_levels_gate.u_cell/GATE
u_csr.u_ratio_gate.u_cell/GATE
u_csr.u_alias_gate.u_cell/GATE
u_csr.u_alias_threshold_gate.u_cell/GATE
u_csr.u_knee_gate.u_cell/GATE
u_csr.u_motion_gate.u_cell/GATE
u_csr.u_phase_levels0_gate.u_cell/GATE
u_csr.u_phase_levels1_gate.u_cell/GATE
u_csr.bresp_q\[1\]$_SDFFE_PN0P_/D

# CONTROL.LOCK and INFO.REVISION reads
u_csr.rdata_q\[1\]$_SDFFE_PN0P_/D
u_csr.rdata_q\[8\]$_SDFFE_PN0P_/D
u_csr.rdata_q\[9\]$_SDFFE_PN0P_/D
