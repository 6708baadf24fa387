# Pennon-HDR build and check targets
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/pennon_hdr.toml

.PHONY: all model model-test bench mutants coverage fourstate reset-crossings rtl-mutants scan-sim ci signoff views integration-tables timing-excerpts clean

all: place

# reference model and its test cases
model:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# bench on the RTL, judged by the sign-off tool
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff-mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff-coverage

fourstate:
	bash scripts/fourstate.sh

# asynchronously reset registers that reach the other clock or a handshake port
CROSSINGS_DESIGN ?= design.json
reset-crossings:
	$(PYTHON) scripts/check_reset_crossings.py --design $(CROSSINGS_DESIGN) --out build/reset_crossings

# Hand-placed mutants of the configuration lock, each built in its own copy of the RTL; every
# one must make a bench run fail, and the unmutated copy must pass.
RTL_MUTANT_JOBS ?= 4

rtl-mutants:
	python3 scripts/rtl_mutants.py --list tests/mutants/lock_1_3.txt --rtl rtl --design design.json \
	    --out build/rtl-mutants/lock --jobs $(RTL_MUTANT_JOBS)

# flush a pattern through the eight scan chains of the newest netlist
scan-sim:
	bash scripts/scan_shift_sim.sh $(SCAN_NETLIST)

# the checks of every landing, as CI runs them
ci:
	bash scripts/ci.sh

-include flow/flow.mk

# Hand-off views from the final database, rebuilt whole into build/views with at most four
# sessions at a time. RUN names the run in the manifest.
VIEWS_DIR := build/views
FINAL_ODB := build/flow/results/ihp-sg13g2/pennon_hdr/base/6_final.odb
FINAL_GDS := build/flow/results/ihp-sg13g2/pennon_hdr/base/6_final.gds

views: $(FINAL_ODB) $(FINAL_GDS)
	rm -rf $(VIEWS_DIR)
	$(MAKE) --no-print-directory -j 4 -f scripts/views.mk VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(FINAL_ODB) VIEWS_GDS=$(FINAL_GDS)
	ls -l $(VIEWS_DIR)

# Generated tables of doc/integration.rst, from the views, a timing session on the block at
# each corner and a sign-off report that holds the ir check.
INTEGRATION_DIR := build/integration
SIGNOFF_REPORT ?= build/signoff/report.json
SRAM_LIB_DIR := build/flow/objects/ihp-sg13g2/pennon_hdr/base/lib

integration-tables: $(VIEWS_DIR)/manifest.toml
	rm -rf $(INTEGRATION_DIR)
	mkdir -p $(INTEGRATION_DIR)
	status=0; for corner in slow typ fast; do \
	    CORNER=$$corner REPORT_DIR=$(INTEGRATION_DIR) VIEWS_DIR=$(VIEWS_DIR) SRAM_LIB_DIR=$(SRAM_LIB_DIR) ODB=$(FINAL_ODB) \
	        openroad -exit -no_init -threads 1 scripts/views_report.tcl > $(INTEGRATION_DIR)/report_$$corner.log 2>&1 & \
	done; for job in 1 2 3; do wait -n || status=1; done; \
	tail -q -n 1 $(INTEGRATION_DIR)/report_*.log; [ $$status -eq 0 ]
	python3 scripts/integration_tables.py --views $(VIEWS_DIR) --report $(INTEGRATION_DIR) --signoff $(SIGNOFF_REPORT)

# Worst setup and hold paths for the run records: func setup at slow, func hold at fast, the
# alias_recursion group at slow and shift hold at fast, on a final database and sign-off's SPEF.
EXCERPT_STEM ?= base
EXCERPT_SPEF ?= build/signoff/parasitics
EXCERPT_OUT ?= build/excerpts/$(EXCERPT_STEM)
EXCERPT_DB = build/flow/results/ihp-sg13g2/pennon_hdr/$(EXCERPT_STEM)/6_final.odb
EXCERPT_LIB = build/flow/objects/ihp-sg13g2/pennon_hdr/$(EXCERPT_STEM)/lib

timing-excerpts:
	mkdir -p $(EXCERPT_OUT)
	status=0; for case in func:slow:max: func:fast:min: func:slow:max:alias_recursion shift:fast:min:; do \
	    IFS=: read mode corner check group <<< "$$case"; \
	    name=$${mode}_$${corner}_$${check}$${group:+_$$group}; \
	    env MODE=$$mode CORNER=$$corner CHECK=$$check GROUP=$$group ODB=$(EXCERPT_DB) LIB_DIR=$(EXCERPT_LIB) \
	        SPEF_DIR=$(EXCERPT_SPEF) openroad -exit -no_init -threads 1 scripts/path_excerpts.tcl \
	        > $(EXCERPT_OUT)/$$name.log 2>&1 & \
	done; for job in 1 2 3 4; do wait -n || status=1; done; [ $$status -eq 0 ]
	ls $(EXCERPT_OUT)

clean:
	rm -rf build/flow build/signoff-*
