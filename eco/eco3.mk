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
