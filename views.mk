# HAND-OFF VIEWS
VIEWS_DIR = $(BUILD)/views
VIEW_CORNERS = slow fast
VIEW_MODES = func shift
VIEW_CLOCKS = clk pclk
VIEW_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256
VIEW_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEW_PYTHON = $(or $(PYTHON_EXE),python3)
# Largest difference in ps between a port's slack through a model and in the layout
MODEL_TOLERANCE = 3

# Revision A: the routed layout after its ECO round
REVISION_A_LAYOUT = $(LAYOUT_DIR)/eco.done
REVISION_A_ODB = $(RESULTS)/6_final.odb
REVISION_A_SPEF = $(RESULTS)/6_final.spef
REVISION_A_GDS = $(FINAL_GDS)
REVISION_A_NETLIST = $(FINAL_NETLIST)
REVISION_A_NAME = revision A's routed layout

# Revision B: the MV bank insert, an ECO on revision A's routed layout
REVISION_B_LAYOUT = $(ECO_DIR)/layout/eco.done
REVISION_B_ODB = $(FLOW_DIR)/results/asap7/napoli/eco/6_final.odb
REVISION_B_SPEF = $(ECO_DIR)/layout/napoli_eco_final.spef
REVISION_B_GDS = $(ECO_DIR)/layout/napoli_eco_final.gds
REVISION_B_NETLIST = $(ECO_DIR)/layout/napoli_eco_final.v
REVISION_B_NAME = revision B's routed layout

.PHONY: views views-eco views-fails

# $(1): suffix of the view files, $(2): prefix of the revision's variables, $(3): working folder
define VIEW_RULES
$(2)_WORK = $(VIEWS_DIR)/$(3)
$(2)_VIEWS = $(VIEWS_DIR)/napoli$(1).gds $(VIEWS_DIR)/napoli$(1).lef $(VIEWS_DIR)/napoli$(1).v \
  $(VIEWS_DIR)/napoli$(1).spef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/napoli$(1)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/napoli$(1)_$(mode)_$(corner).sdc))
.SECONDARY: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(3)/arrival_$(mode)_$(corner).txt)) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(3)/model_$(corner).sdc $(VIEWS_DIR)/$(3)/model_$(corner).lib) \
  $(VIEWS_DIR)/$(3)/libraries_slow.txt
$(2)_CHECKS = $$($(2)_WORK)/lef.pass $$($(2)_WORK)/gds.pass $$($(2)_WORK)/pins.pass \
  $(foreach corner,$(VIEW_CORNERS),$$($(2)_WORK)/lib_$(corner).pass $$($(2)_WORK)/model_$(corner).pass) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$$($(2)_WORK)/sdc_$(mode)_$(corner).pass))

# COPIES
$(VIEWS_DIR)/napoli$(1).gds: $$($(2)_GDS)
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/napoli$(1).v: $$($(2)_NETLIST)
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/napoli$(1).spef: $$($(2)_LAYOUT)
	mkdir -p $$(@D)
	cp $$($(2)_SPEF) $$@

# ABSTRACT
$(VIEWS_DIR)/napoli$(1).lef: $$($(2)_LAYOUT) flow/view_abstract.tcl
	mkdir -p $$($(2)_WORK)
	$$(FLOW) run RUN_SCRIPT=$$(CURDIR)/flow/view_abstract.tcl RUN_LOG_NAME_STEM=views$(1)_abstract \
	  VIEW_ODB=$$(abspath $$($(2)_ODB)) VIEW_LEF=$$(abspath $$@) > $$($(2)_WORK)/abstract.log 2>&1 \
	  || { tail -20 $$($(2)_WORK)/abstract.log; exit 1; }

# MEAN CLOCK ARRIVAL
# One session for each mode and corner, with the mode's own constraints, which set drivers and derates
$$($(2)_WORK)/arrival_%.txt: $$($(2)_LAYOUT) flow/view_timing.tcl $(addprefix $(CONSTRAINTS)/,$(addsuffix .sdc,$(VIEW_MODES)))
	mkdir -p $$(@D)
	$$(FLOW) run RUN_SCRIPT=$$(CURDIR)/flow/view_timing.tcl RUN_LOG_NAME_STEM=views$(1)_arrival_$$* \
	  CORNERS=$$(lastword $$(subst _, ,$$*)) VIEW_ODB=$$(abspath $$($(2)_ODB)) VIEW_SPEF=$$(abspath $$($(2)_SPEF)) \
	  VIEW_SDC=$$(CURDIR)/$(CONSTRAINTS)/$$(firstword $$(subst _, ,$$*)).sdc VIEW_ARRIVAL=$$(abspath $$@) \
	  > $$(@D)/arrival_$$*.log 2>&1 || { tail -20 $$(@D)/arrival_$$*.log; exit 1; }
	cat $$@

# STANDALONE CONSTRAINTS
$(VIEWS_DIR)/napoli$(1)_%.sdc: $$($(2)_WORK)/arrival_%.txt scripts/standalone_sdc.py
	python3 scripts/standalone_sdc.py --sdc $(CONSTRAINTS)/$$(firstword $$(subst _, ,$$*)).sdc --arrival $$< \
	  --layout "$($(2)_NAME)" --out $$@

$$($(2)_WORK)/model_%.sdc: $$($(2)_WORK)/arrival_func_%.txt scripts/standalone_sdc.py
	python3 scripts/standalone_sdc.py --sdc $(CONSTRAINTS)/func.sdc --arrival $$< --layout "$($(2)_NAME)" \
	  --no-driving-cell --out $$@

# TIMING MODELS
# One session for each corner, because with both corners loaded the fast model takes the slow clock-to-output times
$$($(2)_WORK)/model_%.lib: $$($(2)_WORK)/model_%.sdc $$($(2)_LAYOUT) flow/view_timing.tcl scripts/port_slack.tcl
	$$(FLOW) run RUN_SCRIPT=$$(CURDIR)/flow/view_timing.tcl RUN_LOG_NAME_STEM=views$(1)_model_$$* CORNERS=$$* \
	  VIEW_ODB=$$(abspath $$($(2)_ODB)) VIEW_SPEF=$$(abspath $$($(2)_SPEF)) VIEW_SDC=$$(abspath $$<) \
	  VIEW_ARRIVAL=$$(abspath $$(@D))/insertion_$$*.txt VIEW_PORTS=$$(abspath $$(@D))/ports_$$*.txt \
	  VIEW_SLACK=$$(abspath $$(@D))/slack_$$*.txt VIEW_SCRIPTS=$$(CURDIR)/scripts VIEW_LIB=$$(abspath $$@) VIEW_LIBRARY=napoli$(1)_$$* \
	  > $$(@D)/model_$$*.log 2>&1 || { tail -20 $$(@D)/model_$$*.log; exit 1; }
	cat $$(@D)/insertion_$$*.txt

$(VIEWS_DIR)/napoli$(1)_%.lib: $$($(2)_WORK)/model_%.lib scripts/mark_estimates.py
	python3 scripts/mark_estimates.py --lib $$< --ports $$($(2)_WORK)/ports_$$*.txt --corner $$* \
	  --layout "$($(2)_NAME)" --clocks $(VIEW_CLOCKS) --out $$@

# CHECKS
$$($(2)_WORK)/lef.pass: $(VIEWS_DIR)/napoli$(1).lef scripts/check_lef.tcl
	CHECK_TECH_LEF=$(VIEW_TECH_LEF) CHECK_LEF=$$< CHECK_PINS=$$($(2)_WORK)/pins_lef.txt \
	  openroad -exit -no_init -threads 1 -no_splash scripts/check_lef.tcl > $$($(2)_WORK)/lef.log 2>&1 \
	  || { tail -20 $$($(2)_WORK)/lef.log; exit 1; }
	grep -A1 '^PASS' $$($(2)_WORK)/lef.log | tee $$@

$$($(2)_WORK)/gds.pass: $(VIEWS_DIR)/napoli$(1).gds $(VIEWS_DIR)/napoli$(1).lef scripts/check_gds.py
	$(VIEW_PYTHON) scripts/check_gds.py --gds $$< --lef $(VIEWS_DIR)/napoli$(1).lef --macros $(VIEW_MACROS) \
	  --pins $$($(2)_WORK)/pins_gds.txt | tee $$@.new
	mv $$@.new $$@

$$($(2)_WORK)/lib_%.pass: $(VIEWS_DIR)/napoli$(1)_%.lib scripts/check_lib.tcl
	CHECK_LIB=$$< CHECK_PORTS=$$($(2)_WORK)/ports_$$*.txt CHECK_PINS=$$($(2)_WORK)/pins_lib_$$*.txt \
	  sta -no_init -exit scripts/check_lib.tcl > $$($(2)_WORK)/lib_$$*.log 2>&1 || { tail -20 $$($(2)_WORK)/lib_$$*.log; exit 1; }
	grep -A1 '^PASS' $$($(2)_WORK)/lib_$$*.log | tee $$@

$$($(2)_WORK)/wrapper.v: $(VIEWS_DIR)/napoli$(1).v scripts/model_wrapper.py
	python3 scripts/model_wrapper.py --netlist $$< --out $$@

$$($(2)_WORK)/model_%.pass: $(VIEWS_DIR)/napoli$(1)_%.lib $$($(2)_WORK)/wrapper.v scripts/check_model.tcl scripts/port_slack.tcl
	CHECK_LIB=$$< CHECK_WRAPPER=$$($(2)_WORK)/wrapper.v CHECK_SDC=$$($(2)_WORK)/model_$$*.sdc \
	  CHECK_SLACK=$$($(2)_WORK)/slack_$$*.txt CHECK_TOLERANCE=$(MODEL_TOLERANCE) \
	  sta -no_init -exit scripts/check_model.tcl > $$($(2)_WORK)/model_$$*_check.log 2>&1 \
	  || { grep -A20 '^FAIL' $$($(2)_WORK)/model_$$*_check.log || tail -20 $$($(2)_WORK)/model_$$*_check.log; exit 1; }
	grep -E '^(PASS|      )' $$($(2)_WORK)/model_$$*_check.log | tee $$@

$$($(2)_WORK)/libraries_%.txt:
	mkdir -p $$(@D)
	$$(FLOW) print-$$(shell echo $$* | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p' | tr ' ' '\n' > $$@
	test -s $$@

# Only names are checked, so the slow libraries serve both corners
$$($(2)_WORK)/sdc_%.pass: $(VIEWS_DIR)/napoli$(1)_%.sdc $(VIEWS_DIR)/napoli$(1).v $$($(2)_WORK)/libraries_slow.txt scripts/check_sdc.tcl
	! grep -nE '^[^#]*(source|/opt/|at_mean_arrival)' $$<
	CHECK_LIBS=$$($(2)_WORK)/libraries_slow.txt CHECK_NETLIST=$(VIEWS_DIR)/napoli$(1).v CHECK_SDC=$$< \
	  sta -no_init -exit scripts/check_sdc.tcl > $$($(2)_WORK)/sdc_$$*.log 2>&1 || { grep -A20 '^FAIL' $$($(2)_WORK)/sdc_$$*.log; exit 1; }
	grep '^PASS' $$($(2)_WORK)/sdc_$$*.log | tee $$@

# The abstract, the GDS labels and both models carry exactly the netlist's ports, and the abstract and GDS add the
# two supplies
$$($(2)_WORK)/pins.pass: $$($(2)_WORK)/lef.pass $$($(2)_WORK)/gds.pass $(foreach corner,$(VIEW_CORNERS),$$($(2)_WORK)/lib_$(corner).pass) \
    $(VIEWS_DIR)/napoli$(1).v scripts/model_wrapper.py
	python3 scripts/model_wrapper.py --netlist $(VIEWS_DIR)/napoli$(1).v --bits $$($(2)_WORK)/pins_netlist.txt
	sort $$($(2)_WORK)/pins_netlist.txt > $$($(2)_WORK)/pins_expected.txt
	for view in lef gds $(addprefix lib_,$(VIEW_CORNERS)); do \
	  grep -vxE 'VDD|VSS' $$($(2)_WORK)/pins_$$$$view.txt | sort | diff -q - $$($(2)_WORK)/pins_expected.txt > /dev/null \
	    || { echo "FAIL  pins of the $$$$view view differ from the netlist's"; exit 1; }; \
	done
	test $$$$(grep -cxE 'VDD|VSS' $$($(2)_WORK)/pins_lef.txt) = 2 && test $$$$(grep -cxE 'VDD|VSS' $$($(2)_WORK)/pins_gds.txt) = 2
	echo "PASS  pins: LEF, GDS labels and both models carry the $$$$(wc -l < $$($(2)_WORK)/pins_expected.txt) ports of the netlist" \
	  | tee $$@

$(2)_DONE = $$($(2)_VIEWS) $$($(2)_CHECKS)
endef

$(eval $(call VIEW_RULES,,REVISION_A,revision_a))
$(eval $(call VIEW_RULES,_eco,REVISION_B,revision_b))

# Revision B keeps revision A's outline, pins and grid, so both abstracts must be the same
$(REVISION_B_WORK)/abstract.pass: $(VIEWS_DIR)/napoli.lef $(VIEWS_DIR)/napoli_eco.lef
	diff <(grep -v generated-by $<) <(grep -v generated-by $(word 2,$^)) > $(REVISION_B_WORK)/abstract.diff \
	  || { echo "FAIL  abstract: revision B's LEF differs from revision A's"; head -20 $(REVISION_B_WORK)/abstract.diff; exit 1; }
	echo "PASS  abstract: revision B's LEF is revision A's" | tee $@

views: $(REVISION_A_DONE) $(REVISION_B_DONE) $(REVISION_B_WORK)/abstract.pass
	@for work in $(REVISION_A_WORK) $(REVISION_B_WORK); do echo "$$work"; cat $$work/*.pass; done

views-eco: $(REVISION_B_DONE) $(REVISION_B_WORK)/abstract.pass
	@cat $(REVISION_B_WORK)/*.pass

# A copy of the func constraints that names a port the netlist lacks must fail the check
views-fails: $(VIEWS_DIR)/napoli_func_slow.sdc $(VIEWS_DIR)/napoli.v $(REVISION_A_WORK)/libraries_slow.txt
	sed 's/^set_load 10 \[all_outputs\]$$/&\nset_load 10 [get_ports lst_parity]/' $< > $(REVISION_A_WORK)/missing_port.sdc
	grep -q lst_parity $(REVISION_A_WORK)/missing_port.sdc
	! CHECK_LIBS=$(REVISION_A_WORK)/libraries_slow.txt CHECK_NETLIST=$(VIEWS_DIR)/napoli.v CHECK_SDC=$(REVISION_A_WORK)/missing_port.sdc \
	  sta -no_init -exit scripts/check_sdc.tcl > $(REVISION_A_WORK)/missing_port.log 2>&1
	grep -A2 '^FAIL' $(REVISION_A_WORK)/missing_port.log
