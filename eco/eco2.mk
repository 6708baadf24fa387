# ECO 2: release 1.2, spare-cell clusters for later metal-only fixes, added to 1.1's final
# database. Not to be confused with `make eco` (1.0's repair rounds) or `make eco1`.

ECO2_DIR := build/eco2
ECO2_PLAN := eco/eco2_plan.json
ECO2_STEM = ihp-sg13g2/pennon_hdr/eco2
ECO2_RESULTS = $(FLOW_WORK)/results/$(ECO2_STEM)
ECO2_OBJECTS = $(FLOW_WORK)/objects/$(ECO2_STEM)
ECO2_LOGS = $(FLOW_WORK)/logs/$(ECO2_STEM)
ECO2_REPORTS = $(FLOW_WORK)/reports/$(ECO2_STEM)
ECO2_ORFS = $(ORFS) FLOW_VARIANT=eco2
ECO2_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk FLOW_STEM=$(ECO2_STEM)

.PHONY: eco2-plan eco2 eco2-finish signoff-1.2 spare-check views-1.2 eco-figures release-changes-1.2

# The plan from a query of 1.1's final database. make eco2 writes it again into build/eco2
# and stops if it differs from the committed one.
eco2-plan: $(ECO1_RESULTS)/6_final.odb
	mkdir -p $(ECO2_DIR)
	ODB=$< OUT=$(ECO2_DIR)/query_1.1.txt openroad -exit -no_init -threads 1 scripts/spare_query.tcl > $(ECO2_DIR)/query_1.1.log 2>&1
	python3 eco/eco2_plan.py --query $(ECO2_DIR)/query_1.1.txt --out $(ECO2_PLAN)

$(ECO2_DIR)/plan.json: $(ECO1_RESULTS)/6_final.odb eco/eco2_plan.py scripts/spare_query.tcl $(ECO2_PLAN)
	mkdir -p $(ECO2_DIR)
	ODB=$< OUT=$(ECO2_DIR)/query_1.1.txt openroad -exit -no_init -threads 1 scripts/spare_query.tcl > $(ECO2_DIR)/query_1.1.log 2>&1
	python3 eco/eco2_plan.py --query $(ECO2_DIR)/query_1.1.txt --out $@.tmp
	cmp $@.tmp $(ECO2_PLAN) || { echo "eco2: the plan of this 1.1 database differs from $(ECO2_PLAN)"; exit 1; }
	mv $@.tmp $@

# The ECO's run-time copies of the SRAM views, made by the rule of flow/config.mk
ECO2_SRAM_LIBS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,\
                   $(ECO2_OBJECTS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(corner).lib)

$(ECO2_SRAM_LIBS):
	$(ECO2_ORFS) $@

eco2_extract = EXTRACT_ODB=$(1).odb $(ECO2_ORFS) run RUN_SCRIPT=flow/extract.tcl RUN_LOG_NAME_STEM=$(1)_extract > /dev/null

# The spares and their tie nets, routed; then extraction, which also stops make on an open net.
eco2: $(ECO2_OBJECTS)/eco2.done

$(ECO2_OBJECTS)/eco2.done: $(ECO1_RESULTS)/6_final.odb $(ECO2_DIR)/plan.json $(ECO2_SRAM_LIBS) eco/eco2.tcl flow/extract.tcl
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS)
	rm -f $(ECO2_RESULTS)/5_* $(ECO2_RESULTS)/6_*
	cp $(ECO1_RESULTS)/6_final.odb $(ECO2_RESULTS)/5_0_start.odb
	cp $(ECO1_RESULTS)/5_1_grt.sdc $(ECO2_RESULTS)/5_1_grt.sdc
	ECO2_INPUT=5_0_start ECO2_OUTPUT=5_1_eco2_spares ECO2_PLAN=$(ECO2_PLAN) \
	    $(ECO2_ORFS) run RUN_SCRIPT=eco/eco2.tcl RUN_LOG_NAME_STEM=5_1_eco2_spares > /dev/null \
	    || { grep "ERROR" $(ECO2_LOGS)/5_1_eco2_spares.log; exit 1; }
	grep "FLW-1203" $(ECO2_LOGS)/5_1_eco2_spares.log
	$(call eco2_extract,5_1_eco2_spares) || { tail -n 2 $(ECO2_LOGS)/5_1_eco2_spares_extract.log; exit 1; }
	cp $(ECO2_RESULTS)/5_1_eco2_spares.odb $(ECO2_RESULTS)/5_route.odb
	cp $(ECO2_RESULTS)/5_1_eco2_spares.sdc $(ECO2_RESULTS)/5_route.sdc
	touch $@

eco2-finish: $(ECO2_RESULTS)/6_final.gds

$(ECO2_RESULTS)/6_final.gds: $(ECO2_OBJECTS)/eco2.done
	$(ECO2_ORFS) do-finish
	$(ECO2_ORFS) do-gds

# 1.1's final database, built by ECO 1 when it is missing
$(ECO1_RESULTS)/6_final.odb: | eco1-finish

# The spare check on a final database, 1.2's unless SPARE_ODB names another.
# SPARE_DOC=doc/integration.rst RUN=X rewrites the spare tables there.
SPARE_ODB ?= $(ECO2_RESULTS)/6_final.odb
SPARE_OUT ?= $(ECO2_DIR)/check

spare-check:
	mkdir -p $(SPARE_OUT)
	ODB=$(SPARE_ODB) OUT=$(SPARE_OUT)/query.txt openroad -exit -no_init -threads 1 scripts/spare_query.tcl \
	    > $(SPARE_OUT)/query.log 2>&1 || { tail -n 5 $(SPARE_OUT)/query.log; exit 1; }
	python3 scripts/check_spares.py --plan $(ECO2_PLAN) --query $(SPARE_OUT)/query.txt \
	    $(SPARE_ARGS) $(if $(SPARE_DOC),--doc $(SPARE_DOC) --run $(RUN))

# The whole sign-off of release 1.2 and the project's own checks on its final layout.
# SIGNOFF_ECO2_ARGS=--record renews the 1.2 rows of runs/signoff.csv.
ECO2_SIGNOFF_LOGS = $(ECO2_REPORTS)/signoff

signoff-1.2: $(ECO2_RESULTS)/6_final.gds $(ECO1_RESULTS)/1_2_yosys.v
	mkdir -p $(ECO2_SIGNOFF_LOGS)
	status=0; \
	signoff run signoff/pennon_hdr_eco2.toml -j $(NUM_CORES) $(SIGNOFF_ECO2_ARGS) --out build/signoff-eco2 \
	    > $(ECO2_SIGNOFF_LOGS)/signoff.log 2>&1 || status=1; \
	tail -n 30 $(ECO2_SIGNOFF_LOGS)/signoff.log; \
	$(MAKE) --no-print-directory spare-check > $(ECO2_SIGNOFF_LOGS)/spares.log 2>&1 || status=1; \
	grep "^FAIL\|^ok\|^spare" $(ECO2_SIGNOFF_LOGS)/spares.log; \
	$(ECO2_FLOW) clock-tree-report CLOCK_TREE_STAGE=6_final SPEF_DIR=build/signoff-eco2/parasitics || status=1; \
	$(ECO2_FLOW) routed-timing-report SPEF_DIR=build/signoff-eco2/parasitics || status=1; \
	python3 scripts/check_floorplan.py --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(ECO2_RESULTS)/6_final.odb \
	    --config $(FLOW_CONFIG) > $(ECO2_SIGNOFF_LOGS)/floorplan.log 2>&1 || status=1; \
	grep -h "^FAIL\|^ok\|check_" $(ECO2_SIGNOFF_LOGS)/floorplan.log; \
	FOURSTATE_OUT=build/verif/fourstate-eco2 bash scripts/fourstate.sh $(ECO1_SRC)/rtl \
	    > $(ECO2_SIGNOFF_LOGS)/fourstate.log 2>&1 || status=1; \
	tail -n 3 $(ECO2_SIGNOFF_LOGS)/fourstate.log; \
	SCAN_OUT=build/scan-eco2 bash scripts/scan_shift_sim.sh $(ECO2_RESULTS)/6_final.v \
	    > $(ECO2_SIGNOFF_LOGS)/scan_shift.log 2>&1 || status=1; \
	tail -n 3 $(ECO2_SIGNOFF_LOGS)/scan_shift.log; \
	echo "signoff-1.2 target: status $$status"; exit $$status

# The four releases from one checkout: 1.0's flow, then 1.0's sign-off beside ECO 1, 1.1's
# beside ECO 2, and 1.2's beside ECO 3 and 1.3's own. The final databases of 1.0 to 1.2 must
# then have the SHA-256 of their releases (runs/release_sha256.txt).
signoff:
	$(MAKE) --no-print-directory finish
	status=0; $(MAKE) --no-print-directory -j 4 signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 || status=1; \
	sha256sum -c runs/release_sha256.txt || status=1; \
	echo "signoff target: status $$status"; exit $$status

# Hand-off views of release 1.2, written and checked as 1.0's are
VIEWS_1_2_DIR := build/views-1.2

views-1.2: $(ECO2_RESULTS)/6_final.gds
	rm -rf $(VIEWS_1_2_DIR)
	$(MAKE) --no-print-directory -j 4 -f scripts/views.mk VIEWS_DIR=$(VIEWS_1_2_DIR) VIEWS_ODB=$(ECO2_RESULTS)/6_final.odb \
	    VIEWS_GDS=$(ECO2_RESULTS)/6_final.gds SRAM_LIB_DIR=$(ECO2_OBJECTS)/lib
	ls -l $(VIEWS_1_2_DIR)

# Layout pictures: 1.1 with the cells that ECO 1 added (every cell of 1.1's final database that
# 1.0's lacks, antenna diodes included), and 1.2 with its spare clusters
eco-figures: doc/figures/layout_1_1_eco1.png doc/figures/layout_1_2_spares.png

$(ECO2_DIR)/query_1.0.txt: $(FLOW_RESULTS)/6_final.odb scripts/spare_query.tcl
	mkdir -p $(@D)
	ODB=$< OUT=$@ openroad -exit -no_init -threads 1 scripts/spare_query.tcl > $(ECO2_DIR)/query_1.0.log 2>&1

$(ECO2_DIR)/eco1_cells.txt: $(ECO2_DIR)/query_1.0.txt $(ECO2_DIR)/plan.json
	awk '$$1 == "inst" {print $$2}' $(ECO2_DIR)/query_1.0.txt | sort > $@.1.0
	awk '$$1 == "inst" {print $$2}' $(ECO2_DIR)/query_1.1.txt | sort > $@.1.1
	comm -13 $@.1.0 $@.1.1 > $@
	wc -l < $@

doc/figures/layout_1_1_eco1.png: $(ECO1_RESULTS)/6_final.odb $(ECO2_DIR)/eco1_cells.txt flow/highlight_figure.tcl
	ODB=$< HIGHLIGHT_FILE=$(ECO2_DIR)/eco1_cells.txt IMAGE=$(ECO2_OBJECTS)/layout_1_1_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui flow/highlight_figure.tcl
	convert $(ECO2_OBJECTS)/layout_1_1_full.png -resize 1400x -colors 64 -strip $@

doc/figures/layout_1_2_spares.png: $(ECO2_RESULTS)/6_final.odb flow/highlight_figure.tcl
	ODB=$< HIGHLIGHT_PATTERN='spare_*' IMAGE=$(ECO2_OBJECTS)/layout_1_2_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui flow/highlight_figure.tcl
	convert $(ECO2_OBJECTS)/layout_1_2_full.png -resize 1400x -colors 64 -strip $@

release-changes-1.2: $(VIEWS_1_1_DIR)/manifest.toml $(VIEWS_1_2_DIR)/manifest.toml
	python3 scripts/release_changes.py --old $(VIEWS_1_1_DIR) --new $(VIEWS_1_2_DIR) \
	    --old-signoff build/signoff-eco1/report.json --new-signoff build/signoff-eco2/report.json \
	    --marker release_changes_1_2 --title "Release 1.2 against 1.1"
