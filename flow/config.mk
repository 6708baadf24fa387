# ORFS design configuration for pennon_hdr on IHP SG13G2

export DESIGN_NAME = pennon_hdr
export DESIGN_NICKNAME = pennon_hdr
export PLATFORM = ihp-sg13g2

SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# synthesis
# FILTERS comes from the top's default parameter (2, set at the first synthesis)
export SYNTH_HDL_FRONTEND = slang
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = constraints/pennon_hdr_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8695
export ABC_AREA ?= 1
export REMOVE_ABC_BUFFERS = 1

# libraries: the SRAM in every corner, synthesis against the slow one
FLOW_STEM = $(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)
SRAM_LIB_DIR = $(or $(WORK_HOME),.)/objects/$(FLOW_STEM)/lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast
# Run A missed hold by up to 0.2 ns at sign-off after a flow margin of 0.03 ns, mostly on
# port paths whose registers the routed tree clocked later than estimated.
export HOLD_SLACK_MARGIN = 0.1
# After run A's repair at global route, extraction still found 77 pins over their
# capacitance limit, by up to 43%, and 40 over the slew limit.
export CAP_MARGIN = 25
export SLEW_MARGIN = 25

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 under a pF unit, which reads as zero
# and stops repair_design (RSZ-0169). The flow reads run-time copies that hold the macro pins
# below their limits: A_DOUT at 45 fF for the 64 fF meant, and the inputs at 0.45 ns for
# 0.5952 ns. In run E two A_DOUT nets reached 76.67 fF and two A_DIN pins 0.65 ns after
# routing, though the flow had repaired them with a 25% margin on the true limits.
$(SRAM_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed -e 's/max_capacitance *: *"6.4e-14"/max_capacitance  : "0.045"/' \
	    -e 's/max_transition *: *"0.5952" *;/max_transition : "0.45" ;/' $< > $@

# floorplan
# The outline was fixed at RTL freeze (a 3:2 die from 52% starting utilization). flow/floorplan.py
# writes it with the core inside the margins and reports the utilization of each synthesis.
export DIE_WIDTH_UM = 2048.67
export DIE_HEIGHT_UM = 1365.78
OUTLINE_MK = $(or $(WORK_HOME),.)/objects/$(FLOW_STEM)/outline.mk
-include $(OUTLINE_MK)
export MAKE_TRACKS = flow/make_tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export POST_FLOORPLAN_TCL = flow/floorplan_post.tcl

# Ties are shared by the flow's own scripts, the SRAM pins after macro placement and the
# cells after global placement, instead of one tie per pin.
export SKIP_REPAIR_TIE_FANOUT = 1
export TIE_SHARE_MAX = 8

# macros, channels and the recursion region
export SRAM_HALO_UM = 10
export MACRO_PLACE_HALO = $(SRAM_HALO_UM) $(SRAM_HALO_UM)
export ROW_CHANNEL_UM = 80
export ALIGN_CHANNEL_UM = 100
export CHANNEL_DENSITY = 50
export RECURSION_DENSITY = 0.5
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export RTLMP_ARGS = -halo_width $(SRAM_HALO_UM) -halo_height $(SRAM_HALO_UM) -target_util 0.6
export POST_MACRO_PLACE_TCL = flow/macro_place_post.tcl

# power grid
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_post.tcl

# placement
export PLACE_DENSITY ?= 0.60
# The detailed placement optimizer moves cells across the recursion fence, so it stays off.
export ENABLE_DPO = 0
export PRE_IO_PLACEMENT_TCL = flow/io_placement_pre.tcl
# Registers within this many cells of an s_axis, m_axis or s_axil pin are placed at it.
export PORT_REGISTER_DEPTH = 1
export PORT_REGISTER_REACH_UM = 150
export PRE_GLOBAL_PLACE_TCL = flow/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = flow/global_place_post.tcl
export SCAN_CHAINS = 8

# clock tree
# CTS_ARGS replaces the stage's own flags, so the cluster size and buffer distance are repeated
# there. The library's fan-out limit of 8 holds on clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 150
export CTS_BUF_DISTANCE = 250
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -macro_clustering_size 8 -macro_clustering_max_diameter 400
export SRAM_CLOCK_LEAD = 0.4
# Sign-off allows 0.6 ns of skew. Run E's tree was trimmed to 0.5 ns on placement estimates and
# reached 0.647 ns on extracted parasitics, so the estimate is trimmed to 0.35 ns.
export CLOCK_SKEW_TARGET = 0.35
export CLOCK_LEAF_REACH_UM = 200
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC = constraints/pennon_hdr_flow.sdc constraints/pennon_hdr_flow_tree.sdc
export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = flow/global_route_pre.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
# The stage's own antenna repair has no ratio margin, so the hook repairs instead.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = flow/global_route_post.tcl

# repair on the routed database (flow/eco.tcl), on parasitics extracted as sign-off extracts
# them. Run E's round repaired hold to 0.05 ns, reached only -0.011 ns and left sign-off +0.001 ns,
# so it now asks for the flow's own hold margin.
export ECO_SLEW_MARGIN = 15
export ECO_CAP_MARGIN = 15
# Setup is repaired to 0.4 ns in the rounds' own view. Run F's second round saw +0.287 ns and
# sign-off read -0.129 ns on the same path, through a fan-out buffer that the round had added.
export ECO_SETUP_MARGIN = 0.4
export ECO_HOLD_MARGIN = 0.1
export ECO_ANTENNA_MARGIN = 10
export ECO_SKEW_TARGET = 0.45
export ECO_SKEW_SETUP_RESERVE = 0.3

# Decap cells next to routed Metal1 break M1.b, so the rows get plain fill only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Each stage's metrics report costs minutes here, and the project's own reports cover it.
export SKIP_REPORT_METRICS = 1

# inputs that ORFS does not list as prerequisites
STAGE_RESULTS = $(or $(WORK_HOME),.)/results/$(FLOW_STEM)
$(STAGE_RESULTS)/1_synth.odb: $(ADDITIONAL_SLOW_LIBS) $(ADDITIONAL_FAST_LIBS) $(ADDITIONAL_TYP_LIBS)
$(STAGE_RESULTS)/2_1_floorplan.odb: $(OUTLINE_MK) $(POST_FLOORPLAN_TCL) $(MAKE_TRACKS) $(FASTROUTE_TCL)
$(STAGE_RESULTS)/2_2_floorplan_macro.odb: $(POST_MACRO_PLACE_TCL) flow/tie_share.tcl
$(STAGE_RESULTS)/2_3_floorplan_tapcell.odb: $(TAPCELL_TCL)
$(STAGE_RESULTS)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL)
$(STAGE_RESULTS)/3_2_place_iop.odb: $(PRE_IO_PLACEMENT_TCL)
$(STAGE_RESULTS)/3_3_place_gp.odb: $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) flow/tie_share.tcl
$(STAGE_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) constraints/pennon_hdr_flow_tree.sdc
$(STAGE_RESULTS)/5_1_grt.odb: $(POST_GLOBAL_ROUTE_TCL)
