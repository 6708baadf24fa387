# Physical flow targets, run from the repository root

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_WORK ?= build/flow
FLOW_CONFIG = flow/config.mk
FLOW_STEM = ihp-sg13g2/pennon_hdr/base
FLOW_RESULTS = $(FLOW_WORK)/results/$(FLOW_STEM)
FLOW_REPORTS = $(FLOW_WORK)/reports/$(FLOW_STEM)
FLOW_LOGS = $(FLOW_WORK)/logs/$(FLOW_STEM)
FLOW_OBJECTS = $(FLOW_WORK)/objects/$(FLOW_STEM)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
       WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME)
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: synth floorplan place flow-checks timing-report placement-figure

synth:
	$(ORFS) synth

floorplan: synth
	python3 flow/floorplan.py --stat $(FLOW_REPORTS)/synth_stat.txt --out $(FLOW_OBJECTS)/outline.mk
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory -f flow/flow.mk flow-checks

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
