# ECO 1: release 1.1, a black level per Bayer phase, as a functional change on 1.0's final database.
# Not to be confused with `make eco`, the three repair rounds that end 1.0's routing.

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/1.1/*.patch))
ECO1_STEM = ihp-sg13g2/pennon_hdr/eco1
ECO1_RESULTS = $(FLOW_WORK)/results/$(ECO1_STEM)
ECO1_OBJECTS = $(FLOW_WORK)/objects/$(ECO1_STEM)
ECO1_LOGS = $(FLOW_WORK)/logs/$(ECO1_STEM)
ECO1_REPORTS = $(FLOW_WORK)/reports/$(ECO1_STEM)
ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/pennon_hdr_1_1.json"))["files"]))')
ECO1_ORFS = $(ORFS) FLOW_VARIANT=eco1

.PHONY: eco1-source eco1-synth eco1 eco1-finish signoff-1.1 views-1.1 release-changes

# The 1.1 sources: a copy of 1.0's with the patches applied, and the test cases generated again
# by the patched model. Every case but the two that 1.1 changes must come out as 1.0's.
eco1-source: $(ECO1_SRC)/done

$(ECO1_SRC)/done: $(ECO1_PATCHES) $(wildcard rtl/*.sv model/*.py tb/*.sv) design.json
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	cd $(ECO1_SRC) && python3 model/gen_cases.py --out tests/cases > cases.log
	for run in tests/cases/*/; do \
	    name=$$(basename $$run); \
	    [ $$name = regmap ] && continue; \
	    diff -r -q $$run $(ECO1_SRC)/tests/cases/$$name || { echo "1.1 model changes 1.0 case $$name"; exit 1; }; \
	done
	touch $@

# synthesis of the patched RTL, the reference for the equivalence check
eco1-synth: $(ECO1_RESULTS)/1_2_yosys.v

# Synthesis is redone only when the patched RTL's content changes, since the copy is always new.
$(ECO1_RESULTS)/1_2_yosys.v: $(ECO1_SRC)/done
	cat $(ECO1_RTL) constraints/pennon_hdr_flow.sdc flow/config.mk | sha256sum > $(ECO1_DIR)/rtl.sha
	if [ -s $@ ] && cmp -s $(ECO1_DIR)/rtl.sha $(ECO1_DIR)/synth.sha; then \
	    touch $@; \
	else \
	    rm -f $(ECO1_RESULTS)/1_* && $(ECO1_ORFS) RTL_FILES="$(ECO1_RTL)" synth && cp $(ECO1_DIR)/rtl.sha $(ECO1_DIR)/synth.sha; \
	fi

# The patch, mapped to the kit's cells, and the list of its cells and attachments
$(ECO1_DIR)/eco1_patch.v: eco/eco1_patch.sv eco/eco1_patch.ys
	mkdir -p $(@D)
	cp $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ECO1_DIR)/liberty.lib
	yosys -q -l $(ECO1_DIR)/eco1_patch.log eco/eco1_patch.ys
	grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(ECO1_DIR)/eco1_patch.log

$(ECO1_OBJECTS)/patch.json: $(ECO1_DIR)/eco1_patch.v $(FLOW_RESULTS)/1_2_yosys.v eco/eco1_patch.py
	mkdir -p $(@D)
	python3 eco/eco1_patch.py --patch $(ECO1_DIR)/eco1_patch.v --start $(FLOW_RESULTS)/1_2_yosys.v --out $@

# Each database of the ECO is extracted, as in 1.0's repair rounds, which also finds any loaded
# net left open; such nets are routed again from scratch, and make stops if one stays open.
eco1_extract = EXTRACT_ODB=$(1).odb $(ECO1_ORFS) run RUN_SCRIPT=flow/extract.tcl RUN_LOG_NAME_STEM=$(1)_extract > /dev/null

define eco1_checked
	stem=$(1); \
	if ! $(call eco1_extract,$${stem}); then \
	    tail -n 2 $(ECO1_LOGS)/$${stem}_extract.log; \
	    test -s $(ECO1_OBJECTS)/$${stem}_opens.txt || exit 1; \
	    REROUTE_INPUT=$$stem REROUTE_OUTPUT=$${stem}_reroute $(ECO1_ORFS) run RUN_SCRIPT=flow/reroute.tcl \
	        RUN_LOG_NAME_STEM=$${stem}_reroute > /dev/null || { grep "ERROR" $(ECO1_LOGS)/$${stem}_reroute.log; exit 1; }; \
	    stem=$${stem}_reroute; \
	    $(call eco1_extract,$${stem}) || { tail -n 2 $(ECO1_LOGS)/$${stem}_extract.log; exit 1; }; \
	fi; \
	echo "checked $$stem"
endef

define eco1_round
	ECO_INPUT=$$stem ECO_OUTPUT=$(1) ECO_SKEW=0 ECO_SIZE_ONLY=$(2) $(ECO1_ORFS) run RUN_SCRIPT=flow/eco.tcl \
	    RUN_LOG_NAME_STEM=$(1) > /dev/null || { grep "ERROR\|FLW-095" $(ECO1_LOGS)/$(1).log; exit 1; }; \
	grep "FLW-095" $(ECO1_LOGS)/$(1).log
endef

# The patch round, then a repair round and a resizing round with 1.0's margins, and 1.0's
# fillers put back where the ECO left their place free.
eco1: $(ECO1_OBJECTS)/eco1.done

# The ECO's run-time copies of the SRAM views, made by the rule of flow/config.mk as 1.0's are
# (the 1.1 synthesis makes them too, but the ECO does not wait for it)
ECO1_SRAM_LIBS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,\
                   $(ECO1_OBJECTS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(corner).lib)

$(ECO1_SRAM_LIBS):
	$(ECO1_ORFS) $@

$(ECO1_OBJECTS)/eco1.done: $(FLOW_RESULTS)/6_final.odb $(ECO1_OBJECTS)/patch.json $(ECO1_SRAM_LIBS) \
                           eco/eco1.tcl eco/eco1_fill.tcl flow/eco.tcl flow/extract.tcl flow/reroute.tcl
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS)
	rm -f $(ECO1_RESULTS)/5_* $(ECO1_RESULTS)/6_*
	cp $(FLOW_RESULTS)/6_final.odb $(ECO1_RESULTS)/5_0_start.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(ECO1_RESULTS)/5_1_grt.sdc
	ECO1_INPUT=5_0_start ECO1_OUTPUT=5_1_eco1_patch ECO1_PATCH=$(ECO1_OBJECTS)/patch.json \
	    $(ECO1_ORFS) run RUN_SCRIPT=eco/eco1.tcl RUN_LOG_NAME_STEM=5_1_eco1_patch > /dev/null \
	    || { grep "ERROR" $(ECO1_LOGS)/5_1_eco1_patch.log; exit 1; }
	grep "FLW-11" $(ECO1_LOGS)/5_1_eco1_patch.log
	$(call eco1_checked,5_1_eco1_patch); \
	$(call eco1_round,5_2_eco1_repair,0); \
	$(call eco1_checked,5_2_eco1_repair); \
	$(call eco1_round,5_3_eco1_resize,1); \
	$(call eco1_checked,5_3_eco1_resize); \
	ECO1_INPUT=$$stem ECO1_OUTPUT=5_route $(ECO1_ORFS) run RUN_SCRIPT=eco/eco1_fill.tcl RUN_LOG_NAME_STEM=5_4_eco1_fill \
	    > /dev/null || { grep "ERROR" $(ECO1_LOGS)/5_4_eco1_fill.log; exit 1; }
	grep "FLW-1121" $(ECO1_LOGS)/5_4_eco1_fill.log
	touch $@

eco1-finish: $(ECO1_RESULTS)/6_final.gds

$(ECO1_RESULTS)/6_final.gds: $(ECO1_OBJECTS)/eco1.done
	$(ECO1_ORFS) do-finish
	$(ECO1_ORFS) do-gds

# 1.0's final database, built by the flow when it is missing
$(FLOW_RESULTS)/6_final.odb: | finish

# The whole sign-off of release 1.1 and the project's own checks on the ECO's final layout.
# SIGNOFF_ECO1_ARGS=--record renews the 1.1 rows of runs/signoff.csv.
ECO1_SIGNOFF_LOGS = $(ECO1_REPORTS)/signoff
ECO1_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk FLOW_STEM=$(ECO1_STEM)

signoff-1.1: $(ECO1_RESULTS)/6_final.gds $(ECO1_RESULTS)/1_2_yosys.v
	mkdir -p $(ECO1_SIGNOFF_LOGS)
	status=0; \
	signoff run signoff/pennon_hdr_eco1.toml -j $(NUM_CORES) $(SIGNOFF_ECO1_ARGS) --out build/signoff-eco1 \
	    > $(ECO1_SIGNOFF_LOGS)/signoff.log 2>&1 || status=1; \
	tail -n 30 $(ECO1_SIGNOFF_LOGS)/signoff.log; \
	$(ECO1_FLOW) clock-tree-report CLOCK_TREE_STAGE=6_final SPEF_DIR=build/signoff-eco1/parasitics || status=1; \
	$(ECO1_FLOW) routed-timing-report SPEF_DIR=build/signoff-eco1/parasitics || status=1; \
	python3 scripts/check_floorplan.py --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(ECO1_RESULTS)/6_final.odb \
	    --config $(FLOW_CONFIG) > $(ECO1_SIGNOFF_LOGS)/floorplan.log 2>&1 || status=1; \
	grep -h "^FAIL\|^ok\|check_" $(ECO1_SIGNOFF_LOGS)/floorplan.log; \
	FOURSTATE_OUT=build/verif/fourstate-eco1 bash scripts/fourstate.sh $(ECO1_SRC)/rtl \
	    > $(ECO1_SIGNOFF_LOGS)/fourstate.log 2>&1 || status=1; \
	tail -n 3 $(ECO1_SIGNOFF_LOGS)/fourstate.log; \
	SCAN_OUT=build/scan-eco1 bash scripts/scan_shift_sim.sh $(ECO1_RESULTS)/6_final.v \
	    > $(ECO1_SIGNOFF_LOGS)/scan_shift.log 2>&1 || status=1; \
	tail -n 3 $(ECO1_SIGNOFF_LOGS)/scan_shift.log; \
	echo "signoff-1.1 target: status $$status"; exit $$status

# Hand-off views of release 1.1, written and checked as 1.0's are, and the table of what changed
VIEWS_1_1_DIR := build/views-1.1

views-1.1: $(ECO1_RESULTS)/6_final.gds
	rm -rf $(VIEWS_1_1_DIR)
	$(MAKE) --no-print-directory -j 4 -f scripts/views.mk VIEWS_DIR=$(VIEWS_1_1_DIR) VIEWS_ODB=$(ECO1_RESULTS)/6_final.odb \
	    VIEWS_GDS=$(ECO1_RESULTS)/6_final.gds SRAM_LIB_DIR=$(ECO1_OBJECTS)/lib
	ls -l $(VIEWS_1_1_DIR)

release-changes: $(VIEWS_DIR)/manifest.toml $(VIEWS_1_1_DIR)/manifest.toml
	python3 scripts/release_changes.py --old $(VIEWS_DIR) --new $(VIEWS_1_1_DIR) \
	    --old-signoff build/signoff/report.json --new-signoff build/signoff-eco1/report.json
