SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
WARP_LANES ?= 2
THREADS ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

SYNTH_DIR = $(BUILD)/synth
FLOW_DIR = $(abspath $(BUILD)/flow)
RESULTS = $(FLOW_DIR)/results/asap7/napoli/base
LOGS = $(FLOW_DIR)/logs/asap7/napoli/base
PLACE_DIR = $(BUILD)/place
EQUIV_DIR = $(BUILD)/equiv
CHECK_DIR = $(BUILD)/floorplan-check
PLACED_DEF = $(PLACE_DIR)/napoli.def
PLACED_NETLIST = $(PLACE_DIR)/napoli.v

include tools/flow.mk
include tools/checks.mk

# SDF and ICG cells stay out of synthesis and repair, DFFHQx4 has no scan twin. The platform sets the list after the
# design's settings, so it goes on the flow's command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_DIR) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/napoli.v) \
  DONT_USE_CELLS='$(DONT_USE)' $(FLOW_TOOLS) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

FLOORPLAN_FILES = flow/config.mk flow/pins.tcl flow/macro_place.tcl flow/scan_swap.tcl flow/eco_room.tcl flow/pdn.tcl
PLACE_FILES = flow/config.mk flow/scan_stitch.tcl

.PHONY: all synth floorplan place ci-flow test clean check-floorplan check-floorplan-fails picture

all: place

# SYNTHESIS
synth: $(SYNTH_DIR)/napoli.v
	@cat $(SYNTH_DIR)/counts.txt

# FLOORPLAN
$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/napoli.v
	mkdir -p $(RESULTS)
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: constraints/func.sdc
	mkdir -p $(RESULTS)
	cp $< $@

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(FLOORPLAN_FILES)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_*
	$(FLOW) floorplan
	! grep -E '$(FLOW_LOG_ERRORS)' $(LOGS)/1_*.log $(LOGS)/2_*.log

floorplan: $(RESULTS)/2_floorplan.odb

# PLACEMENT
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_FILES)
	rm -f $(RESULTS)/3_*
	$(FLOW) place
	! grep -E '$(FLOW_LOG_ERRORS)' $(LOGS)/3_*.log

$(PLACED_DEF): $(RESULTS)/3_place.odb flow/report_place.tcl
	mkdir -p $(PLACE_DIR)
	PLACE_DIR=$(abspath $(PLACE_DIR)) $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl > $(PLACE_DIR)/report.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/report.log; exit 1; }
	cat $(PLACE_DIR)/summary.txt

place: $(PLACED_DEF)

$(PLACE_DIR)/floorplan.def: $(RESULTS)/2_floorplan.odb flow/write_floorplan.tcl
	mkdir -p $(PLACE_DIR)
	PLACE_DIR=$(abspath $(PLACE_DIR)) $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_floorplan.tcl > $(PLACE_DIR)/floorplan.log 2>&1

$(PLACED_NETLIST): $(PLACED_DEF)

# CHECKS
$(CHECK_DIR)/pass: $(PLACED_DEF) $(PLACE_DIR)/floorplan.def scripts/check_floorplan.py flow/config.mk
	mkdir -p $(CHECK_DIR)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan-def $(PLACE_DIR)/floorplan.def --config flow/config.mk \
	  | tee $(CHECK_DIR)/report.txt
	touch $@

check-floorplan: $(CHECK_DIR)/pass

# A mirrored MV bank macro and a top routing layer of M8 must each fail the check
check-floorplan-fails: $(PLACED_DEF)
	mkdir -p $(CHECK_DIR)
	! python3 scripts/check_floorplan.py --def tests/cases/flipped_macro.def --config flow/config.mk > $(CHECK_DIR)/flipped_macro.txt
	grep "^FAIL  pins face logic" $(CHECK_DIR)/flipped_macro.txt
	! python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config tests/cases/top_layer_m8.mk > $(CHECK_DIR)/top_layer_m8.txt
	grep "^FAIL  routing layers" $(CHECK_DIR)/top_layer_m8.txt

# CI: the flow through placement with its stage checks, equivalence, the early sign-off and the floorplan check
ci-flow: $(PLACED_DEF)
	$(MAKE) $(EQUIV_DIR)/pass
	signoff run signoff/napoli.toml --early $(PLACED_DEF)
	$(MAKE) check-floorplan check-floorplan-fails

test:
	signoff run signoff/napoli.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/test

picture: $(PLACE_DIR)/napoli.png

$(PLACE_DIR)/napoli.png: $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(PLACED_DEF) PICTURE=$@ openroad -exit -no_init flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(PLACE_DIR) $(EQUIV_DIR) $(CHECK_DIR)
