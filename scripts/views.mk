# Hand-off views of the final database, all in VIEWS_DIR, run from the repository root
VIEWS_DIR ?= build/views
VIEWS_ODB ?= build/flow/results/ihp-sg13g2/pennon_hdr/base/6_final.odb
VIEWS_GDS ?= build/flow/results/ihp-sg13g2/pennon_hdr/base/6_final.gds
SRAM_LIB_DIR ?= build/flow/objects/ihp-sg13g2/pennon_hdr/base/lib
RUN ?= unnamed
COMMIT := $(shell git rev-parse --short HEAD)
DIRTY := $(shell git diff --quiet HEAD -- && echo false || echo true)
ifeq ($(COMMIT),)
$(error the views record their commit, and git gives none here)
endif
export VIEWS_DIR SRAM_LIB_DIR RUN COMMIT

SHELL := /bin/bash
WORK := $(VIEWS_DIR)/work
LOGS := $(VIEWS_DIR)/logs
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
OPENROAD := openroad -exit -no_init -threads 1
ODB_ENV := ODB=$(VIEWS_ODB)
LEF_LAYERS := --blocked Metal1 Metal2 Metal3 Metal4 Metal5 --supply-layer TopMetal1
TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
# TopMetal1 spacing in the kit's technology LEF, given here apart from the LEF writer's own reading
SUPPLY_SPACING := 1.64
SPEFS := $(foreach corner,$(CORNERS),$(VIEWS_DIR)/pennon_hdr_$(corner).spef)
LIBS := $(foreach corner,$(CORNERS),$(VIEWS_DIR)/pennon_hdr_$(corner).lib)
CHECKS := $(WORK)/check_lef.ok $(WORK)/check_liberty.ok $(WORK)/check_sdc_func.ok $(WORK)/check_sdc_shift.ok

# A failing step shows the end of its log.
run_logged = $(1) > $(LOGS)/$(2).log 2>&1 || { tail -n 25 $(LOGS)/$(2).log; echo "views: $(2) failed, see $(LOGS)/$(2).log"; exit 1; }

.PHONY: all
all: $(VIEWS_DIR)/manifest.toml

$(WORK) $(LOGS):
	mkdir -p $@

# netlist, abstract, pin table and nominal parasitics
$(WORK)/physical.ok: $(VIEWS_ODB) scripts/views_physical.tcl | $(WORK) $(LOGS)
	$(call run_logged,$(ODB_ENV) $(OPENROAD) scripts/views_physical.tcl,physical)
	touch $@

$(VIEWS_DIR)/pennon_hdr.v: $(WORK)/physical.ok

$(VIEWS_DIR)/pennon_hdr.lef: $(WORK)/physical.ok scripts/abstract_lef.py
	$(call run_logged,python3 scripts/abstract_lef.py --abstract $(WORK)/abstract.lef --pins $(WORK)/pins.tsv \
	    --tech-lef $(TECH_LEF) $(LEF_LAYERS) --out $@,abstract_lef)

# Sign-off extracts once and scales the capacitance of each corner through the SPEF's C_UNIT.
$(VIEWS_DIR)/pennon_hdr_slow_1p08V_125C.spef: SCALE = 1.12
$(VIEWS_DIR)/pennon_hdr_typ_1p20V_25C.spef: SCALE = 1
$(VIEWS_DIR)/pennon_hdr_fast_1p32V_m40C.spef: SCALE = 0.88
$(VIEWS_DIR)/pennon_hdr_%.spef: $(WORK)/physical.ok
	grep -qx '\*C_UNIT 1 PF' $(WORK)/nominal.spef || { echo "views: no '*C_UNIT 1 PF' in $(WORK)/nominal.spef"; exit 1; }
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(SCALE) PF/' $(WORK)/nominal.spef > $@.tmp
	mv $@.tmp $@

# constraints of each mode, and the Liberty constraints of func
$(WORK)/sdc_%.ok: $(SPEFS) scripts/handoff_sdc.tcl scripts/views_corners.tcl scripts/port_delays.tcl constraints/pennon_hdr_%.sdc
	$(call run_logged,MODE=$* $(ODB_ENV) $(OPENROAD) scripts/handoff_sdc.tcl,sdc_$*)
	touch $@

$(VIEWS_DIR)/pennon_hdr_func.sdc $(WORK)/model_func.sdc: $(WORK)/sdc_func.ok
$(VIEWS_DIR)/pennon_hdr_shift.sdc: $(WORK)/sdc_shift.ok

# one openroad session a corner
$(VIEWS_DIR)/pennon_hdr_slow_1p08V_125C.lib: CORNER = slow
$(VIEWS_DIR)/pennon_hdr_typ_1p20V_25C.lib: CORNER = typ
$(VIEWS_DIR)/pennon_hdr_fast_1p32V_m40C.lib: CORNER = fast
$(VIEWS_DIR)/pennon_hdr_%.lib: $(VIEWS_DIR)/pennon_hdr_%.spef $(WORK)/sdc_func.ok scripts/write_views.tcl
	$(call run_logged,CORNER=$(CORNER) $(ODB_ENV) $(OPENROAD) scripts/write_views.tcl,liberty_$*)

$(VIEWS_DIR)/pennon_hdr.gds: $(VIEWS_GDS) | $(WORK)
	cp $< $@

# checks
$(WORK)/check_lef.ok: $(VIEWS_DIR)/pennon_hdr.lef scripts/check_lef.py
	$(call run_logged,python3 scripts/check_lef.py $< --pins $(WORK)/pins.tsv $(LEF_LAYERS) \
	    --supply-spacing $(SUPPLY_SPACING) --free TopMetal2,check_lef)
	touch $@

$(WORK)/check_liberty.ok: $(LIBS) scripts/check_liberty.py scripts/liberty.py
	$(call run_logged,python3 scripts/check_liberty.py --models $(LIBS) --ports $(WORK)/ports_func_project.tsv \
	    --clocks pix_clk cfg_clk,check_liberty)
	touch $@

$(WORK)/check_sdc_%.ok: $(WORK)/sdc_%.ok $(VIEWS_DIR)/pennon_hdr.v scripts/check_handoff_sdc.tcl
	$(call run_logged,MODE=$* sta -no_init -exit scripts/check_handoff_sdc.tcl,check_sdc_$*)
	touch $@

$(VIEWS_DIR)/manifest.toml: $(VIEWS_DIR)/pennon_hdr.gds $(VIEWS_DIR)/pennon_hdr.lef $(VIEWS_DIR)/pennon_hdr.v \
                            $(SPEFS) $(LIBS) $(VIEWS_DIR)/pennon_hdr_func.sdc $(VIEWS_DIR)/pennon_hdr_shift.sdc \
                            $(CHECKS) scripts/views_manifest.py
	python3 scripts/views_manifest.py --dir $(VIEWS_DIR) --run "$(RUN)" --commit $(COMMIT) --dirty $(DIRTY) \
	    --odb $(VIEWS_ODB) --gds $(VIEWS_GDS)
	grep -h "^check_\|problems" $(LOGS)/check_*.log
