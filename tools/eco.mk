# REVISION B: SYNTHESIS AND EQUIVALENCE
# Synthesis of the patched RTL, which the sign-off's equivalence takes as revision B's synthesised netlist and whose
# stages guide the equivalence checker
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))
ECO_SYNTH_DIR = $(ECO_DIR)/synth

$(ECO_SYNTH_DIR)/napoli.v: $(ECO_SOURCES) constraints/func.sdc tools/synth.tcl
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_THREADS=$(THREADS) $(SYNTH_EXE) tools/synth.tcl $(WARP_LANES) $(ECO_SYNTH_DIR) constraints/func.sdc $(ECO_RTL_FILES) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(ECO_SYNTH_DIR)/synth.log

.PHONY: eco-synth eco-equiv
eco-synth: $(ECO_SYNTH_DIR)/napoli.v

# The ECO's final netlist against the patched RTL. The proof took longer than the placed netlist's, so its
# budget is an hour.
ECO_EQUIV_BUDGET_S = 3600
$(ECO_DIR)/equiv/pass: $(ECO_NETLIST) $(ECO_SYNTH_DIR)/napoli.v tools/equiv.sh
	EQUIV_BUDGET_S=$(ECO_EQUIV_BUDGET_S) tools/equiv.sh $(ECO_DIR)/equiv $(ECO_NETLIST) $(ECO_SYNTH_DIR)/stages $(WARP_LANES) $(THREADS) $(ECO_RTL_FILES)
	touch $@

eco-equiv: $(ECO_DIR)/equiv/pass
