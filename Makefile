# Pennon-HDR build and check targets
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/pennon_hdr.toml

.PHONY: all model model-test bench mutants coverage fourstate ci signoff views clean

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

# the checks of every landing, as CI runs them
ci:
	bash scripts/ci.sh

-include flow/flow.mk

clean:
	rm -rf build/flow build/signoff-*
