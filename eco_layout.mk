# REVISION B LAYOUT
# The ECO runs on revision A's routed result as a flow variant of its own, and the final report, netlist, SPEF and
# GDS of that variant are made by the flow's own steps.
ECO_FLOW = $(FLOW) FLOW_VARIANT=eco
ECO_RESULTS = $(FLOW_DIR)/results/asap7/napoli/eco
ECO_REPORTS = $(FLOW_DIR)/reports/asap7/napoli/eco
ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_DEF = $(ECO_LAYOUT_DIR)/napoli_eco_final.def
ECO_GDS = $(ECO_LAYOUT_DIR)/napoli_eco_final.gds
ECO_NETLIST = $(ECO_LAYOUT_DIR)/napoli_eco_final.v
ECO_SPEF = $(ECO_LAYOUT_DIR)/napoli_eco_final.spef
ECO_SPARES = $(ECO_LAYOUT_DIR)/eco_spares.txt

$(ECO_LAYOUT_DIR)/eco.done: $(LAYOUT_DIR)/eco.done flow/eco_bank_rule.tcl scripts/sdc_without.py
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) && mkdir -p $(ECO_RESULTS) $(ECO_LAYOUT_DIR)
	for ext in odb spef; do ln -s $(RESULTS)/6_final.$$ext $(ECO_RESULTS)/6_start.$$ext; done
	python3 scripts/sdc_without.py --comment "bank loop room" $(RESULTS)/6_final.sdc > $(ECO_RESULTS)/6_start.sdc
	ROUTE_THREADS=$(ROUTE_THREADS) $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_bank_rule.tcl > $(ECO_LAYOUT_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/eco.log; exit 1; }
	grep '^eco:' $(ECO_LAYOUT_DIR)/eco.log
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report do-gds > $(ECO_LAYOUT_DIR)/final.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/final.log; exit 1; }
	! grep -E '$(FLOW_LOG_ERRORS)' $(ECO_LAYOUT_DIR)/final.log
	cat $(ECO_REPORTS)/6_timing.txt
	cp $(ECO_RESULTS)/6_final.def $(ECO_DEF)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_GDS)
	cp $(ECO_RESULTS)/6_final.v $(ECO_NETLIST)
	cp $(ECO_RESULTS)/6_final.spef $(ECO_SPEF)
	cp $(ECO_RESULTS)/eco_spares.txt $(ECO_SPARES)
	touch $@

$(ECO_DEF) $(ECO_GDS) $(ECO_NETLIST) $(ECO_SPEF) $(ECO_SPARES): $(ECO_LAYOUT_DIR)/eco.done

# Worst slack by corner and the worst paths into the MV bank's registers, before and after the ECO
$(ECO_LAYOUT_DIR)/timing_before.txt: $(LAYOUT_DIR)/eco.done flow/eco_report.tcl
	mkdir -p $(ECO_LAYOUT_DIR)
	BANK_REPORT=$(abspath $@) $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl > $(ECO_LAYOUT_DIR)/timing_before.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/timing_before.log; exit 1; }

$(ECO_LAYOUT_DIR)/timing_after.txt: $(ECO_LAYOUT_DIR)/eco.done flow/eco_report.tcl
	BANK_REPORT=$(abspath $@) $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl > $(ECO_LAYOUT_DIR)/timing_after.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/timing_after.log; exit 1; }

# Each buffer of repair against the spare that took its place: both places, the distance, and the slack and slews
# through the spare on the ECO's extracted wires
$(ECO_LAYOUT_DIR)/repair_spares.txt: $(ECO_LAYOUT_DIR)/eco.done scripts/repair_spares.tcl
	REPAIR_REPORT=$(abspath $@) $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/repair_spares.tcl > $(ECO_LAYOUT_DIR)/repair_spares.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/repair_spares.log; exit 1; }

.PHONY: eco-layout
eco-layout: $(ECO_DEF) $(ECO_GDS) $(ECO_NETLIST) $(ECO_SPEF) $(ECO_LAYOUT_DIR)/timing_before.txt $(ECO_LAYOUT_DIR)/timing_after.txt \
  $(ECO_LAYOUT_DIR)/repair_spares.txt
	head -4 $(ECO_LAYOUT_DIR)/timing_before.txt $(ECO_LAYOUT_DIR)/timing_after.txt
	cat $(ECO_LAYOUT_DIR)/repair_spares.txt

# REVISION B'S SYNTHESISED NETLIST
# Revision A's synthesised netlist with the ECO's cells and pin moves carried back from the two final netlists, as
# sign-off's netlist equivalence takes it; the equivalence checker proves it equal to the patched RTL (eco-equiv)
ECO_SYNTH_NETLIST = $(ECO_DIR)/netlist/napoli.v

$(ECO_SYNTH_NETLIST): $(ECO_LAYOUT_DIR)/eco.done $(FINAL_NETLIST) $(SYNTH_DIR)/napoli.v scripts/eco_synth_netlist.py
	mkdir -p $(@D)
	python3 scripts/eco_synth_netlist.py --synth $(SYNTH_DIR)/napoli.v --final-a $(FINAL_NETLIST) \
	  --final-b $(ECO_NETLIST) --out $@.new > $(@D)/eco_synth_netlist.txt || { cat $(@D)/eco_synth_netlist.txt; exit 1; }
	mv $@.new $@
	cat $(@D)/eco_synth_netlist.txt

.PHONY: eco-netlist
eco-netlist: $(ECO_SYNTH_NETLIST)

# CHECKS OF REVISION B
ECO_CHECKS_DIR = $(ECO_DIR)/checks
SPARE_TAKEN = awk '$$1 == "$(1)" { print $$2 }' $(ECO_SPARES)

.PHONY: check-eco-flop check-eco-flop-fails check-eco-scan check-eco-scan-fails

# The flag is a spare flop of revision A on an ungated clock leaf, at its place in a clk scan chain, with chains 0 to 6
# balanced
$(ECO_CHECKS_DIR)/flop.txt: $(ECO_NETLIST) $(ECO_SPARES) $(FINAL_NETLIST) scripts/eco_flop_check.py scripts/scan_chains.py
	mkdir -p $(ECO_CHECKS_DIR)
	flop=$$($(call SPARE_TAKEN,valid_flag)) && test -n "$$flop" && \
	python3 scripts/eco_flop_check.py --start $(FINAL_NETLIST) --netlist $(ECO_NETLIST) --flop $$flop > $@.new \
	  || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

check-eco-flop: $(ECO_CHECKS_DIR)/flop.txt

# A copy of the netlist with the flop's clock pin on a net of its own must fail
check-eco-flop-fails: $(ECO_NETLIST) $(ECO_SPARES) $(FINAL_NETLIST)
	mkdir -p $(ECO_CHECKS_DIR)
	flop=$$($(call SPARE_TAKEN,valid_flag)) && test -n "$$flop" && \
	sed "/ $$flop /s/\.CLK([^)]*)/.CLK(stray_clock)/" $(ECO_NETLIST) > $(ECO_CHECKS_DIR)/stray_clock.v && \
	! cmp -s $(ECO_NETLIST) $(ECO_CHECKS_DIR)/stray_clock.v && \
	! python3 scripts/eco_flop_check.py --start $(FINAL_NETLIST) --netlist $(ECO_CHECKS_DIR)/stray_clock.v \
	  --flop $$flop > $(ECO_CHECKS_DIR)/stray_clock.txt
	grep '^FAIL' $(ECO_CHECKS_DIR)/stray_clock.txt

# The scan shift through every chain of revision B's netlist, with its own chain order and inversions
check-eco-scan: $(ECO_NETLIST)
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO_NETLIST) CHECKS_DIR=$(ECO_CHECKS_DIR)

check-eco-scan-fails: $(ECO_NETLIST)
	$(MAKE) --no-print-directory check-scan-fails SCAN_NETLIST=$(ECO_NETLIST) CHECKS_DIR=$(ECO_CHECKS_DIR)

# Insertion delay and skew of revision B's tree at SS, with its extracted parasitics, against the same bounds and with
# the same verdict
.PHONY: check-eco-clock
$(ECO_CHECKS_DIR)/clock_tree.txt: $(ECO_DEF) scripts/clock_tree.tcl scripts/clock_verdict.py signoff/pending
	mkdir -p $(ECO_CHECKS_DIR)
	-CLOCK_STAGE=6_final CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	  SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_tree.tcl \
	  > $(ECO_CHECKS_DIR)/clock_tree.log 2>&1
	python3 scripts/clock_verdict.py --name $(NAME_B) --log $(ECO_CHECKS_DIR)/clock_tree.log --out $@.new
	mv $@.new $@

check-eco-clock: $(ECO_CHECKS_DIR)/clock_tree.txt

# LAYERS IN WHICH THE REVISIONS DIFFER
# A layer-by-layer XOR of the two GDS files, for the mask list. Revision B must differ in metal and via layers alone.
METAL_LAYERS = M1,M2,M3,M4,M5,M6,M7,M8,M9,V0,V1,V2,V3,V4,V5,V6,V7,V8,V9
.PHONY: gds-layers
$(ECO_LAYOUT_DIR)/gds_layers.txt: $(FINAL_GDS) $(ECO_GDS) scripts/gds_layer_diff.py
	$(or $(PYTHON_EXE),python3) scripts/gds_layer_diff.py $(FINAL_GDS) $(ECO_GDS) napoli --expect-only $(METAL_LAYERS) > $@.new \
	  || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

gds-layers: $(ECO_LAYOUT_DIR)/gds_layers.txt

# SPARE CELLS
# Revision A's spares by group and type with their area and places, the placed instances without them, and the
# spares that revision B took
SPARE_LEFS = $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
.PHONY: spare-report
$(LAYOUT_DIR)/spares.txt: $(FINAL_DEF) $(ECO_SPARES) scripts/spare_report.py
	python3 scripts/spare_report.py --def $(FINAL_DEF) $(addprefix --lef ,$(SPARE_LEFS)) --taken $(ECO_SPARES) > $@.new \
	  || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

spare-report: $(LAYOUT_DIR)/spares.txt
