# Physical flow targets, run from the repository root

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_WORK ?= build/flow
FLOW_CONFIG = flow/config.mk
DIE_WIDTH_UM = $(shell sed -n 's/^export DIE_WIDTH_UM *= *//p' $(FLOW_CONFIG))
DIE_HEIGHT_UM = $(shell sed -n 's/^export DIE_HEIGHT_UM *= *//p' $(FLOW_CONFIG))
FLOW_STEM = ihp-sg13g2/pennon_hdr/base
FLOW_RESULTS = $(FLOW_WORK)/results/$(FLOW_STEM)
FLOW_REPORTS = $(FLOW_WORK)/reports/$(FLOW_STEM)
FLOW_LOGS = $(FLOW_WORK)/logs/$(FLOW_STEM)
FLOW_OBJECTS = $(FLOW_WORK)/objects/$(FLOW_STEM)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
       WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME)
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: synth floorplan place cts route eco spare-plan spares spare-check finish flow-checks timing-report placement-figure clock-tree-report \
        routed-timing-report layout-figure signoff

synth:
	$(ORFS) synth

floorplan: synth
	python3 flow/floorplan.py --stat $(FLOW_REPORTS)/synth_stat.txt --die $(DIE_WIDTH_UM) $(DIE_HEIGHT_UM) \
	    --out $(FLOW_OBJECTS)/outline.mk
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory -f flow/flow.mk flow-checks

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route
	$(MAKE) --no-print-directory -f flow/flow.mk eco

# Repair with extracted parasitics on the routed database, whose result stands in for the
# router's own. Each database is extracted first, which also finds any loaded net that is open.
# The repair's detailed routing once left two trunk nets open without a marker, so such nets
# are routed again from scratch, and make stops if the result is still open. The first round
# also trims skew. A second round repairs what the first round's new nets show once they are
# routed and extracted (in run F, 0.32 ns of setup on a new fan-out buffer). The third round
# only resizes for setup, so that every net it times carries extracted parasitics.
eco: $(FLOW_OBJECTS)/eco.done

extract_odb = EXTRACT_ODB=$(1).odb $(ORFS) run RUN_SCRIPT=flow/extract.tcl RUN_LOG_NAME_STEM=$(1)_extract > /dev/null

# Sets stem to the checked database: the one given, or its reroute.
define checked
	stem=$(1); \
	if ! $(call extract_odb,$${stem}); then \
	    tail -n 2 $(FLOW_LOGS)/$${stem}_extract.log; \
	    test -s $(FLOW_OBJECTS)/$${stem}_opens.txt || exit 1; \
	    REROUTE_INPUT=$$stem REROUTE_OUTPUT=$${stem}_reroute $(ORFS) run RUN_SCRIPT=flow/reroute.tcl \
	        RUN_LOG_NAME_STEM=$${stem}_reroute > /dev/null || { grep "ERROR" $(FLOW_LOGS)/$${stem}_reroute.log; exit 1; }; \
	    stem=$${stem}_reroute; \
	    $(call extract_odb,$${stem}) || { tail -n 2 $(FLOW_LOGS)/$${stem}_extract.log; exit 1; }; \
	fi; \
	echo "checked $$stem"
endef

define eco_round
	ECO_INPUT=$$stem ECO_OUTPUT=$(1) ECO_SKEW=$(2) ECO_SIZE_ONLY=$(3) $(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=$(1) > /dev/null \
	    || { grep "ERROR\|FLW-095" $(FLOW_LOGS)/$(1).log; exit 1; }; \
	grep "FLW-095" $(FLOW_LOGS)/$(1).log
endef

$(FLOW_OBJECTS)/eco.done: $(FLOW_RESULTS)/5_3_fillcell.odb flow/eco.tcl flow/extract.tcl flow/reroute.tcl
	rm -f $(FLOW_RESULTS)/5_4_eco*.odb $(FLOW_RESULTS)/5_5_eco*.odb $(FLOW_RESULTS)/5_6_eco*.odb \
	    $(FLOW_RESULTS)/5_3_fillcell_reroute.odb
	$(call checked,5_3_fillcell); \
	$(call eco_round,5_4_eco,1,0); \
	$(call checked,5_4_eco); \
	$(call eco_round,5_5_eco,0,0); \
	$(call checked,5_5_eco); \
	$(call eco_round,5_6_eco,0,1); \
	$(call checked,5_6_eco); \
	cp $(FLOW_RESULTS)/$$stem.odb $(FLOW_RESULTS)/5_6_repaired.odb && \
	cp $(FLOW_RESULTS)/$$stem.sdc $(FLOW_RESULTS)/5_6_repaired.sdc && \
	cp $(FLOW_RESULTS)/$$stem.odb $(FLOW_RESULTS)/5_route.odb && \
	cp $(FLOW_RESULTS)/$$stem.sdc $(FLOW_RESULTS)/5_route.sdc && \
	touch $@

# Spare cells for later metal-only fixes, on the repaired routed database, by the plan that a
# query of that database gives. flow/spare_plan.json is the release's copy of the plan, which
# make spare-plan renews; the stage says when the database gives another. No placed cell moves
# and only the tie nets are routed, and extraction then stops make on an open net.
SPARE_PLAN := $(FLOW_OBJECTS)/spare_plan.json

$(SPARE_PLAN): $(FLOW_OBJECTS)/eco.done flow/spare_plan.py scripts/spare_query.tcl
	ODB=$(FLOW_RESULTS)/5_6_repaired.odb OUT=$(FLOW_OBJECTS)/spare_query.txt \
	    openroad -exit -no_init -threads 1 scripts/spare_query.tcl > $(FLOW_LOGS)/spare_query.log 2>&1
	python3 flow/spare_plan.py --query $(FLOW_OBJECTS)/spare_query.txt --out $@.tmp
	mv $@.tmp $@

spare-plan: $(SPARE_PLAN)
	cp $< flow/spare_plan.json

spares: $(FLOW_OBJECTS)/spares.done

$(FLOW_OBJECTS)/spares.done: $(SPARE_PLAN) flow/spares.tcl flow/extract.tcl
	cmp -s $(SPARE_PLAN) flow/spare_plan.json \
	    || echo "spares: this database gives another plan than flow/spare_plan.json (make spare-plan renews it)"
	rm -f $(FLOW_RESULTS)/5_7_spares*
	SPARES_INPUT=5_6_repaired SPARES_OUTPUT=5_7_spares SPARE_PLAN=$(SPARE_PLAN) \
	    $(ORFS) run RUN_SCRIPT=flow/spares.tcl RUN_LOG_NAME_STEM=5_7_spares > /dev/null \
	    || { grep "ERROR" $(FLOW_LOGS)/5_7_spares.log; exit 1; }
	grep "FLW-1203" $(FLOW_LOGS)/5_7_spares.log
	$(call extract_odb,5_7_spares) || { tail -n 2 $(FLOW_LOGS)/5_7_spares_extract.log; exit 1; }
	cp $(FLOW_RESULTS)/5_7_spares.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_7_spares.sdc $(FLOW_RESULTS)/5_route.sdc
	touch $@

# The spare check on the final database. SPARE_DOC=doc/integration.rst RUN=X rewrites the spare
# tables there.
SPARE_OUT ?= build/spares

spare-check:
	mkdir -p $(SPARE_OUT)
	ODB=$(FLOW_RESULTS)/6_final.odb OUT=$(SPARE_OUT)/query.txt openroad -exit -no_init -threads 1 scripts/spare_query.tcl \
	    > $(SPARE_OUT)/query.log 2>&1 || { tail -n 5 $(SPARE_OUT)/query.log; exit 1; }
	python3 scripts/check_spares.py --plan $(SPARE_PLAN) --query $(SPARE_OUT)/query.txt \
	    $(SPARE_ARGS) $(if $(SPARE_DOC),--doc $(SPARE_DOC) --run $(RUN))

finish: route spares
	$(ORFS) finish

# constraints read cleanly and constrain every endpoint, and the layout keeps to the plan
flow-checks: $(FLOW_REPORTS)/flow_checks.log

$(FLOW_REPORTS)/flow_checks.log: $(FLOW_RESULTS)/3_place.odb $(wildcard constraints/*.sdc) \
                                 flow/check_constraints.tcl scripts/check_floorplan.py $(FLOW_CONFIG)
	for sdc in constraints/pennon_hdr_flow.sdc constraints/pennon_hdr_func.sdc constraints/pennon_hdr_shift.sdc; do \
	    SDC=$$sdc ODB=$(FLOW_RESULTS)/3_place.odb LIB_DIR=$(FLOW_OBJECTS)/lib ASYNC_PORTS="pix_rst_n cfg_rst_n" \
	        $(OPENROAD) flow/check_constraints.tcl || exit 1; \
	done > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	python3 scripts/check_floorplan.py --floorplan $(FLOW_RESULTS)/2_floorplan.odb \
	    --placed $(FLOW_RESULTS)/3_place.odb --config $(FLOW_CONFIG) >> $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	grep -h "^FAIL\|^ok\|check_" $@.tmp
	mv $@.tmp $@

timing-report: $(FLOW_REPORTS)/3_place_timing.rpt

$(FLOW_REPORTS)/3_place_timing.rpt: $(FLOW_RESULTS)/3_place.odb constraints/pennon_hdr_func.sdc scripts/report_timing.tcl
	for corner in slow fast; do \
	    CORNER=$$corner ODB=$(FLOW_RESULTS)/3_place.odb LIB_DIR=$(FLOW_OBJECTS)/lib \
	        $(OPENROAD) scripts/report_timing.tcl || exit 1; \
	done > $@.tmp
	mv $@.tmp $@

placement-figure: doc/figures/placement.png

doc/figures/placement.png: $(FLOW_RESULTS)/3_place.odb flow/placement_figure.tcl
	mkdir -p $(@D)
	ODB=$(FLOW_RESULTS)/3_place.odb IMAGE=$(FLOW_OBJECTS)/placement_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui flow/placement_figure.tcl
	convert $(FLOW_OBJECTS)/placement_full.png -colors 64 -strip $@

# clock insertion and skew at both corners, on the tree as built or on the final layout
CLOCK_TREE_STAGE ?= 4_cts
clock-tree-report: $(FLOW_REPORTS)/clock_tree_$(CLOCK_TREE_STAGE).rpt

$(FLOW_REPORTS)/clock_tree_%.rpt: $(FLOW_RESULTS)/%.odb scripts/clock_tree_report.tcl constraints/pennon_hdr_func.sdc
	status=0; for corner in slow fast; do \
	    CORNER=$$corner ODB=$< LIB_DIR=$(FLOW_OBJECTS)/lib $(if $(SPEF_DIR),SPEF_DIR=$(SPEF_DIR)) \
	        $(OPENROAD) scripts/clock_tree_report.tcl || status=1; \
	done > $@.tmp 2>&1; grep -v "^OpenROAD\|^Features\|^This program\|^Components" $@.tmp; \
	[ $$status -eq 0 ] && mv $@.tmp $@

routed-timing-report: $(FLOW_REPORTS)/6_final_timing.rpt

$(FLOW_REPORTS)/6_final_timing.rpt: $(FLOW_RESULTS)/6_final.odb constraints/pennon_hdr_func.sdc scripts/report_timing.tcl
	for corner in slow fast; do \
	    CORNER=$$corner ODB=$< LIB_DIR=$(FLOW_OBJECTS)/lib CHECK_RECURSION=1 $(if $(SPEF_DIR),SPEF_DIR=$(SPEF_DIR)) \
	        $(OPENROAD) scripts/report_timing.tcl || exit 1; \
	done > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	grep "^wns\|^tns\|^worst\|alias_recursion slack" $@.tmp
	mv $@.tmp $@

layout-figure: doc/figures/layout.png

doc/figures/layout.png: $(FLOW_RESULTS)/6_final.odb flow/layout_figure.tcl
	mkdir -p $(@D)
	ODB=$< IMAGE=$(FLOW_OBJECTS)/layout_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui flow/layout_figure.tcl
	convert $(FLOW_OBJECTS)/layout_full.png -resize 1400x -colors 64 -strip $@

# The whole sign-off and the project's own checks on the final layout. Every step runs, and the
# target fails if any of them does. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_LOGS = $(FLOW_REPORTS)/signoff
signoff: finish
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	signoff run signoff/pennon_hdr.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff > $(SIGNOFF_LOGS)/signoff.log 2>&1 || status=1; \
	tail -n 30 $(SIGNOFF_LOGS)/signoff.log; \
	$(MAKE) --no-print-directory -f flow/flow.mk spare-check > $(SIGNOFF_LOGS)/spares.log 2>&1 || status=1; \
	grep "^FAIL\|^ok\|^spare" $(SIGNOFF_LOGS)/spares.log; \
	$(MAKE) --no-print-directory -f flow/flow.mk clock-tree-report CLOCK_TREE_STAGE=6_final \
	    SPEF_DIR=build/signoff/parasitics || status=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk routed-timing-report SPEF_DIR=build/signoff/parasitics || status=1; \
	python3 scripts/check_floorplan.py --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_RESULTS)/6_final.odb \
	    --config $(FLOW_CONFIG) > $(SIGNOFF_LOGS)/floorplan.log 2>&1 || status=1; \
	grep -h "^FAIL\|^ok\|check_" $(SIGNOFF_LOGS)/floorplan.log; \
	bash scripts/fourstate.sh > $(SIGNOFF_LOGS)/fourstate.log 2>&1 || status=1; \
	tail -n 3 $(SIGNOFF_LOGS)/fourstate.log; \
	python3 scripts/check_reset_crossings.py --design design.json --out build/reset_crossings \
	    > $(SIGNOFF_LOGS)/reset_crossings.log 2>&1 || status=1; \
	tail -n 1 $(SIGNOFF_LOGS)/reset_crossings.log; \
	bash scripts/scan_shift_sim.sh > $(SIGNOFF_LOGS)/scan_shift.log 2>&1 || status=1; \
	tail -n 3 $(SIGNOFF_LOGS)/scan_shift.log; \
	echo "signoff target: status $$status"; exit $$status
