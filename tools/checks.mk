# OWN CHECKS
SIM_EXE = poppy
SIM = $(SIM_EXE) sim --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS)
SIM_SEED ?= 1
CHECKS_DIR = $(BUILD)/checks
CELL_MODELS = $(CHECKS_DIR)/cells
MACRO_MODELS = $(sort $(wildcard tb/models/fakeram*.sv))
RESET_NETLIST ?= $(PLACED_NETLIST)
SCAN_NETLIST ?= $(PLACED_NETLIST)
LAYOUT_DEF ?= $(PLACED_DEF)
SLVT_LIMIT = 28
# The core is sized for 52% at the floorplan. The clock tree, repair and hold cells add about a fifth to the cell
# area, some five points, and the limit leaves three more.
UTIL_LIMIT = 60
CUT_CHAIN = 3

.PHONY: check-reset check-scan check-vt check-util check-reset-fails check-scan-fails check-vt-fails check-util-fails

# CELL MODELS
# The kit has simulation models of its RVT cells only, and the LVT and SLVT cells share their function, so each
# flavour gets a renamed copy. The UDP tables are guarded by ifdef and load once. Two physical cells have no model.
$(CELL_MODELS)/stamp:
	rm -rf $(CELL_MODELS) && mkdir -p $(CELL_MODELS)
	for model in $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v; do \
	  for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(CELL_MODELS)/$$(basename $$model .v)_$$flavour.v; \
	  done; \
	done
	for flavour in R L SL; do \
	  printf 'module %s_ASAP7_75t_%s;\nendmodule\n' DECAPx2b $$flavour TAPCELL_WITH_FILLER $$flavour > $(CELL_MODELS)/physical_$$flavour.v; \
	done
	touch $@

# RESET
$(CHECKS_DIR)/reset_rtl.f: $(RTL_FILES)
	mkdir -p $(CHECKS_DIR)
	printf '%s\n' $(RTL_FILES) tb/models/*.sv tests/reset_check_tb.sv > $@

$(CHECKS_DIR)/reset_netlist.f: $(RESET_NETLIST) $(CELL_MODELS)/stamp
	printf '%s\n' $(CELL_MODELS)/*.v $(MACRO_MODELS) $(RESET_NETLIST) tests/reset_check_tb.sv > $@

$(CHECKS_DIR)/reset_rtl.pass: $(CHECKS_DIR)/reset_rtl.f tests/reset_check_tb.sv
	$(SIM) -f $< --top reset_check_tb --seed $(SIM_SEED) +before_scan > $(CHECKS_DIR)/reset_rtl.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/reset_rtl.log; exit 1; }
	tail -1 $(CHECKS_DIR)/reset_rtl.log
	touch $@

$(CHECKS_DIR)/reset_netlist.pass: $(CHECKS_DIR)/reset_netlist.f tests/reset_check_tb.sv
	$(SIM) -f $< --top reset_check_tb --seed $(SIM_SEED) -nospecify > $(CHECKS_DIR)/reset_netlist.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/reset_netlist.log; exit 1; }
	tail -1 $(CHECKS_DIR)/reset_netlist.log
	touch $@

check-reset: $(CHECKS_DIR)/reset_rtl.pass $(CHECKS_DIR)/reset_netlist.pass

# The RTL copy with one reset taken out must fail, and so must the scan-inserted netlist when its scan outputs are
# judged as before scan insertion
check-reset-fails: $(CHECKS_DIR)/reset_rtl.f $(CHECKS_DIR)/reset_netlist.f tests/cases/list_valid_reset_removed.patch
	rm -rf $(CHECKS_DIR)/reset_bug && mkdir -p $(CHECKS_DIR)/reset_bug
	cp -r rtl $(CHECKS_DIR)/reset_bug/
	patch -s -d $(CHECKS_DIR)/reset_bug -p1 < tests/cases/list_valid_reset_removed.patch
	sed 's#^rtl/#$(CHECKS_DIR)/reset_bug/rtl/#' $< > $(CHECKS_DIR)/reset_bug.f
	! $(SIM) -f $(CHECKS_DIR)/reset_bug.f --top reset_check_tb --seed $(SIM_SEED) > $(CHECKS_DIR)/reset_bug.log 2>&1
	grep -m 3 -E 'ERROR|FAIL' -A 1 $(CHECKS_DIR)/reset_bug.log
	! $(SIM) -f $(CHECKS_DIR)/reset_netlist.f --top reset_check_tb --seed $(SIM_SEED) -nospecify +before_scan \
	  > $(CHECKS_DIR)/reset_scan_bug.log 2>&1
	grep -m 2 'scan_out is' $(CHECKS_DIR)/reset_scan_bug.log

# SCAN SHIFT
$(CHECKS_DIR)/scan_chains.txt: $(SCAN_NETLIST) scripts/scan_chains.py
	mkdir -p $(CHECKS_DIR)
	python3 scripts/scan_chains.py --netlist $< --out $@.new
	mv $@.new $@

$(CHECKS_DIR)/scan_shift.f: $(SCAN_NETLIST) $(CELL_MODELS)/stamp
	printf '%s\n' $(CELL_MODELS)/*.v $(MACRO_MODELS) $(SCAN_NETLIST) tests/scan_shift_tb.sv > $@

$(CHECKS_DIR)/scan_shift.pass: $(CHECKS_DIR)/scan_shift.f $(CHECKS_DIR)/scan_chains.txt tests/scan_shift_tb.sv
	$(SIM) -f $< --top scan_shift_tb --seed $(SIM_SEED) -nospecify +chains=$(CHECKS_DIR)/scan_chains.txt \
	  > $(CHECKS_DIR)/scan_shift.log 2>&1 || { tail -20 $(CHECKS_DIR)/scan_shift.log; exit 1; }
	grep -E '^chain|PASS' $(CHECKS_DIR)/scan_shift.log
	touch $@

check-scan: $(CHECKS_DIR)/scan_shift.pass

# A copy of the netlist with one chain cut in its middle must fail, both in the trace and in the shift
check-scan-fails: $(CHECKS_DIR)/scan_chains.txt $(CELL_MODELS)/stamp
	python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST) --out $(CHECKS_DIR)/scan_cut_source.txt \
	  --cut $(CUT_CHAIN) --cut-out $(CHECKS_DIR)/scan_cut.v | tail -1
	! python3 scripts/scan_chains.py --netlist $(CHECKS_DIR)/scan_cut.v --out $(CHECKS_DIR)/scan_cut_chains.txt \
	  > $(CHECKS_DIR)/scan_cut_trace.log
	grep FAIL $(CHECKS_DIR)/scan_cut_trace.log
	printf '%s\n' $(CELL_MODELS)/*.v $(MACRO_MODELS) $(CHECKS_DIR)/scan_cut.v tests/scan_shift_tb.sv > $(CHECKS_DIR)/scan_cut.f
	! $(SIM) -f $(CHECKS_DIR)/scan_cut.f --top scan_shift_tb --seed $(SIM_SEED) -nospecify \
	  +chains=$(CHECKS_DIR)/scan_chains.txt > $(CHECKS_DIR)/scan_cut.log 2>&1
	grep -E '^chain $(CUT_CHAIN)|FAIL' $(CHECKS_DIR)/scan_cut.log

# LAYOUT SHARES
check-vt: $(LAYOUT_DEF) scripts/vt_share.py
	python3 scripts/vt_share.py --def $(LAYOUT_DEF) --limit $(SLVT_LIMIT)

check-util: $(LAYOUT_DEF) scripts/utilisation.py
	python3 scripts/utilisation.py --def $(LAYOUT_DEF) --limit $(UTIL_LIMIT)

check-vt-fails:
	! python3 scripts/vt_share.py --def tests/cases/slvt_heavy.def --limit $(SLVT_LIMIT)

check-util-fails:
	! python3 scripts/utilisation.py --def tests/cases/crowded_core.def --limit $(UTIL_LIMIT)

# POWER-UP
# The bench's apb run on the RTL from random power-up states of the design, in two states. Every start must pass.
# Before the fix of 2642de1 start 18 failed: the clk side left reset before the pclk side had cleared a request that
# powered up as 1, copied the staging set and read STATUS[2] as 1.
POWERUP_STARTS = $(shell seq 1 30)
.PHONY: check-powerup

$(CHECKS_DIR)/powerup.f: $(RTL_FILES) $(wildcard tb/*.sv)
	mkdir -p $(CHECKS_DIR)
	printf '%s\n' $(RTL_FILES) tb/models/*.sv tb/napoli_model.sv tb/napoli_stimulus.sv tb/napoli_tb.sv > $@

check-powerup: $(CHECKS_DIR)/powerup.f
	failed=0; for start in $(POWERUP_STARTS); do \
	  $(SIM) -f $< --top napoli_tb --seed 1 --two-state=random:$$start --two-state-module napoli +test=apb +seed=1 \
	    > $(CHECKS_DIR)/powerup_$$start.log 2>&1 || { failed=1; echo "FAIL  start $$start: $$(grep -m1 MISMATCH $(CHECKS_DIR)/powerup_$$start.log)"; }; \
	done; \
	[ $$failed = 0 ] && echo "PASS  $(words $(POWERUP_STARTS)) power-up starts"; exit $$failed
