# ECO 3: release 1.3, the configuration lock, made in metal alone with 1.2's spare cells on
# 1.2's final database. Not to be confused with `make eco` (1.0's repair rounds), eco1 or eco2.

ECO3_DIR := build/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_PATCHES := $(sort $(wildcard eco/1.3/*.patch))
ECO3_STEM = ihp-sg13g2/pennon_hdr/eco3
ECO3_RESULTS = $(FLOW_WORK)/results/$(ECO3_STEM)
ECO3_OBJECTS = $(FLOW_WORK)/objects/$(ECO3_STEM)
ECO3_LOGS = $(FLOW_WORK)/logs/$(ECO3_STEM)
ECO3_REPORTS = $(FLOW_WORK)/reports/$(ECO3_STEM)
ECO3_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/pennon_hdr_1_3.json"))["files"]))')
ECO3_ORFS = $(ORFS) FLOW_VARIANT=eco3
ECO3_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk FLOW_STEM=$(ECO3_STEM)

.PHONY: eco3-source eco3-synth

# The 1.3 sources: a copy of 1.1's with the 1.3 patches applied, and the test cases generated
# again by the patched model. Every 1.1 case but black_phase must come out unchanged. 1.3 has no
# black_phase run, because its sequence reads INFO whole and now opens the new lock run.
eco3-source: $(ECO3_SRC)/done

$(ECO3_SRC)/done: $(ECO1_SRC)/done $(ECO3_PATCHES)
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/model $(ECO1_SRC)/tb $(ECO1_SRC)/design.json $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_SRC) < $$patch || exit 1; done
	cd $(ECO3_SRC) && python3 model/gen_cases.py --out tests/cases > cases.log
	for run in $(ECO1_SRC)/tests/cases/*/; do \
	    name=$$(basename $$run); \
	    [ $$name = black_phase ] && continue; \
	    diff -r -q $$run $(ECO3_SRC)/tests/cases/$$name || { echo "1.3 model changes 1.1 case $$name"; exit 1; }; \
	done
	touch $@

# synthesis of the 1.3 RTL, the reference for the equivalence check
eco3-synth: $(ECO3_RESULTS)/1_2_yosys.v

# Synthesis is redone only when the patched RTL's content changes, since the copy is always new.
$(ECO3_RESULTS)/1_2_yosys.v: $(ECO3_SRC)/done
	cat $(ECO3_RTL) constraints/pennon_hdr_flow.sdc flow/config.mk | sha256sum > $(ECO3_DIR)/rtl.sha
	if [ -s $@ ] && cmp -s $(ECO3_DIR)/rtl.sha $(ECO3_DIR)/synth.sha; then \
	    touch $@; \
	else \
	    rm -f $(ECO3_RESULTS)/1_* && $(ECO3_ORFS) RTL_FILES="$(ECO3_RTL)" synth && cp $(ECO3_DIR)/rtl.sha $(ECO3_DIR)/synth.sha; \
	fi

# Mutants of the lock placed by hand in the 1.3 RTL, each built in its own copy; every one must
# make a bench run fail, and the unmutated copy must pass.
LOCK_MUTANT_JOBS ?= 4

.PHONY: lock-mutants

lock-mutants: $(ECO3_SRC)/done
	python3 scripts/rtl_mutants.py --list tests/mutants/lock_1_3.txt --rtl $(ECO3_SRC)/rtl \
	    --design eco/pennon_hdr_1_3.json --out $(ECO3_DIR)/mutants --jobs $(LOCK_MUTANT_JOBS)

# The ECO on 1.2's final database: pins reconnected by the change list, the touched nets routed
# in a session read from DEF with every other net held, and their wires built again on the
# patched database. The router's checker then judges the rebuilt database, and a held net in a
# violation is routed with the touched nets in the next round, for up to ECO3_ROUNDS rounds.
# Extraction then stops make on an open net.
ECO3_CHANGES := eco/eco3_changes.txt
ECO3_RELEASE := eco/eco3_release.txt
ECO3_ROUNDS ?= 8
ECO3_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
            $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
ECO3_ENV = ECO3_STEM=5_1_eco3 RESULTS_DIR=$(ECO3_RESULTS) ECO3_REPORTS=$(ECO3_REPORTS) NUM_CORES=$(NUM_CORES)
ECO3_PYTHON = openroad -python -exit -no_init eco/eco3.py

# The ECO's run-time copies of the SRAM views, made by the rule of flow/config.mk
ECO3_SRAM_LIBS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,\
                   $(ECO3_OBJECTS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(corner).lib)

$(ECO3_SRAM_LIBS):
	$(ECO3_ORFS) $@

.PHONY: eco3 eco3-finish signoff-1.3 changed-paths views-1.3 release-changes-1.3

eco3: $(ECO3_OBJECTS)/eco3.done

$(ECO3_OBJECTS)/eco3.done: $(ECO2_RESULTS)/6_final.odb $(ECO3_CHANGES) $(ECO3_RELEASE) $(ECO3_SRAM_LIBS) eco/eco3.py \
                           flow/extract.tcl
	mkdir -p $(ECO3_RESULTS) $(ECO3_LOGS) $(ECO3_REPORTS)
	rm -f $(ECO3_RESULTS)/5_* $(ECO3_RESULTS)/6_*
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO3_RESULTS)/5_1_eco3.sdc
	cp $(ECO2_RESULTS)/5_1_grt.sdc $(ECO3_RESULTS)/5_1_grt.sdc
	$(ECO3_ENV) ECO3_STEP=patch ECO3_START=$(ECO2_RESULTS)/6_final.odb ECO3_CHANGES=$(ECO3_CHANGES) \
	    $(ECO3_PYTHON) > $(ECO3_LOGS)/5_1_eco3_patch.log 2>&1 || { grep "ERROR" $(ECO3_LOGS)/5_1_eco3_patch.log; exit 1; }
	grep "FLW-1302" $(ECO3_LOGS)/5_1_eco3_patch.log
	for round in $$(seq 0 $$(($(ECO3_ROUNDS) - 1))); do \
	    $(ECO3_ENV) ECO3_STEP=route ECO3_LEFS="$(ECO3_LEFS)" ECO3_RELEASE=$(ECO3_RELEASE) ECO3_DRT_ARGS="-min_access_points 12" \
	        $(ECO3_PYTHON) > $(ECO3_LOGS)/5_2_eco3_route_$$round.log 2>&1 \
	        || { grep "ERROR" $(ECO3_LOGS)/5_2_eco3_route_$$round.log; exit 1; }; \
	    grep "FLW-130[357]\|FLW-1312" $(ECO3_LOGS)/5_2_eco3_route_$$round.log; \
	    $(ECO3_ENV) ECO3_STEP=replay ECO3_OUTPUT=5_route \
	        $(ECO3_PYTHON) > $(ECO3_LOGS)/5_3_eco3_replay_$$round.log 2>&1 \
	        || { grep "ERROR" $(ECO3_LOGS)/5_3_eco3_replay_$$round.log; exit 1; }; \
	    grep "FLW-1306" $(ECO3_LOGS)/5_3_eco3_replay_$$round.log; \
	    status=0; $(ECO3_ENV) ECO3_STEP=check ECO3_OUTPUT=5_route ECO3_ROUND=$$round \
	        $(ECO3_PYTHON) > $(ECO3_LOGS)/5_4_eco3_check_$$round.log 2>&1 || status=$$?; \
	    grep "FLW-13[01][0-9]\|ERROR" $(ECO3_LOGS)/5_4_eco3_check_$$round.log; \
	    [ $$status -eq 0 ] && break; \
	    [ $$status -eq 3 ] && [ $$round -lt $$(($(ECO3_ROUNDS) - 1)) ] || exit 1; \
	done
	cp $(ECO3_RESULTS)/5_1_eco3.sdc $(ECO3_RESULTS)/5_route.sdc
	EXTRACT_ODB=5_route.odb $(ECO3_ORFS) run RUN_SCRIPT=flow/extract.tcl RUN_LOG_NAME_STEM=5_route_extract > /dev/null \
	    || { tail -n 2 $(ECO3_LOGS)/5_route_extract.log; exit 1; }
	touch $@

# Fillers stay as 1.2 placed them, so the flow's fill step is left out.
eco3-finish: $(ECO3_RESULTS)/6_final.gds

$(ECO3_RESULTS)/6_final.gds: $(ECO3_OBJECTS)/eco3.done
	cp $(ECO3_RESULTS)/5_route.odb $(ECO3_RESULTS)/6_1_fill.odb
	cp $(ECO3_RESULTS)/5_route.sdc $(ECO3_RESULTS)/6_1_fill.sdc
	cp $(ECO3_RESULTS)/5_route.sdc $(ECO3_RESULTS)/6_final.sdc
	$(ECO3_ORFS) do-6_report
	$(ECO3_ORFS) do-gds

# 1.2's final database, built by ECO 2 when it is missing
$(ECO2_RESULTS)/6_final.odb: | eco2-finish

# The whole sign-off of release 1.3 and the project's own checks on its final layout.
# SIGNOFF_ECO3_ARGS=--record renews the 1.3 rows of runs/signoff.csv.
ECO3_SIGNOFF_LOGS = $(ECO3_REPORTS)/signoff

signoff-1.3: $(ECO3_RESULTS)/6_final.gds $(ECO3_RESULTS)/1_2_yosys.v
	mkdir -p $(ECO3_SIGNOFF_LOGS)
	status=0; \
	signoff run signoff/pennon_hdr_eco3.toml -j $(NUM_CORES) $(SIGNOFF_ECO3_ARGS) --out build/signoff-eco3 \
	    > $(ECO3_SIGNOFF_LOGS)/signoff.log 2>&1 || status=1; \
	tail -n 30 $(ECO3_SIGNOFF_LOGS)/signoff.log; \
	$(MAKE) --no-print-directory spare-check SPARE_ODB=$(ECO3_RESULTS)/6_final.odb SPARE_OUT=$(ECO3_DIR)/spares \
	    SPARE_ARGS="--used $(ECO3_CHANGES)" > $(ECO3_SIGNOFF_LOGS)/spares.log 2>&1 || status=1; \
	grep "^FAIL\|^ok\|^spare\|^used" $(ECO3_SIGNOFF_LOGS)/spares.log; \
	$(ECO3_FLOW) clock-tree-report CLOCK_TREE_STAGE=6_final SPEF_DIR=build/signoff-eco3/parasitics || status=1; \
	$(ECO3_FLOW) routed-timing-report SPEF_DIR=build/signoff-eco3/parasitics || status=1; \
	python3 scripts/check_floorplan.py --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(ECO3_RESULTS)/6_final.odb \
	    --config $(FLOW_CONFIG) > $(ECO3_SIGNOFF_LOGS)/floorplan.log 2>&1 || status=1; \
	grep -h "^FAIL\|^ok\|check_" $(ECO3_SIGNOFF_LOGS)/floorplan.log; \
	FOURSTATE_OUT=build/verif/fourstate-eco3 bash scripts/fourstate.sh $(ECO3_SRC)/rtl \
	    > $(ECO3_SIGNOFF_LOGS)/fourstate.log 2>&1 || status=1; \
	tail -n 3 $(ECO3_SIGNOFF_LOGS)/fourstate.log; \
	SCAN_OUT=build/scan-eco3 bash scripts/scan_shift_sim.sh $(ECO3_RESULTS)/6_final.v \
	    > $(ECO3_SIGNOFF_LOGS)/scan_shift.log 2>&1 || status=1; \
	tail -n 3 $(ECO3_SIGNOFF_LOGS)/scan_shift.log; \
	echo "signoff-1.3 target: status $$status"; exit $$status

# Setup and hold at the endpoints that ECO 3 changes, in both modes at every corner, on 1.2's
# and 1.3's final databases with the parasitics that their ECO extracted
CHANGED_PATHS_DIR := build/changed-paths

changed-paths: $(ECO3_OBJECTS)/eco3.done
	mkdir -p $(CHANGED_PATHS_DIR)
	status=0; for release in 1.2 1.3; do \
	    if [ $$release = 1.2 ]; then stem=$(ECO2_STEM); spef=$(ECO2_OBJECTS)/5_1_eco2_spares; \
	    else stem=$(ECO3_STEM); spef=$(ECO3_OBJECTS)/5_route; fi; \
	    for mode in func shift; do for corner in slow typ fast; do \
	        suffix=_$$corner; [ $$corner = typ ] && suffix=; \
	        MODE=$$mode CORNER=$$corner ODB=$(FLOW_WORK)/results/$$stem/6_final.odb LIB_DIR=$(FLOW_WORK)/objects/$$stem/lib \
	            SPEF=$$spef$$suffix.spef ENDPOINTS=eco/eco3_endpoints.txt openroad -exit -no_init -threads 1 \
	            scripts/changed_paths.tcl > $(CHANGED_PATHS_DIR)/$${release}_$${mode}_$$corner.txt 2>&1 & \
	    done; done; \
	    for job in 1 2 3 4 5 6; do wait -n || status=1; done; \
	done; [ $$status -eq 0 ]
	grep -h "^Written by\|^worst of" $(CHANGED_PATHS_DIR)/*.txt

# Hand-off views of release 1.3, written and checked as 1.0's are
VIEWS_1_3_DIR := build/views-1.3

views-1.3: $(ECO3_RESULTS)/6_final.gds
	rm -rf $(VIEWS_1_3_DIR)
	$(MAKE) --no-print-directory -j 4 -f scripts/views.mk VIEWS_DIR=$(VIEWS_1_3_DIR) VIEWS_ODB=$(ECO3_RESULTS)/6_final.odb \
	    VIEWS_GDS=$(ECO3_RESULTS)/6_final.gds SRAM_LIB_DIR=$(ECO3_OBJECTS)/lib
	ls -l $(VIEWS_1_3_DIR)

release-changes-1.3: $(VIEWS_1_2_DIR)/manifest.toml $(VIEWS_1_3_DIR)/manifest.toml
	python3 scripts/release_changes.py --old $(VIEWS_1_2_DIR) --new $(VIEWS_1_3_DIR) \
	    --old-signoff build/signoff-eco2/report.json --new-signoff build/signoff-eco3/report.json \
	    --marker release_changes_1_3 --title "Release 1.3 against 1.2"

# Layout picture of 1.3 with the spares in use and the nets that the ECO routed, touched and
# given way
$(ECO3_DIR)/highlight.txt: $(ECO3_OBJECTS)/eco3.done $(ECO3_CHANGES)
	awk '$$1 ~ /^spare_/ {print $$1}' $(ECO3_CHANGES) | sort -u > $@
	cat $(ECO3_RESULTS)/5_1_eco3_touched.txt $(ECO3_RESULTS)/5_1_eco3_released.txt > $(ECO3_DIR)/highlight_nets.txt

doc/figures/layout_1_3_lock.png: $(ECO3_RESULTS)/6_final.odb $(ECO3_DIR)/highlight.txt flow/highlight_figure.tcl
	ODB=$< HIGHLIGHT_FILE=$(ECO3_DIR)/highlight.txt HIGHLIGHT_NETS=$(ECO3_DIR)/highlight_nets.txt \
	    IMAGE=$(ECO3_OBJECTS)/layout_1_3_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui flow/highlight_figure.tcl
	convert $(ECO3_OBJECTS)/layout_1_3_full.png -resize 1400x -colors 64 -strip $@
