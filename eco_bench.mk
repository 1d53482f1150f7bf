# REVISION B FUNCTION
# Until the revision B sign-off configuration exists, its function checks run on revision A's with the patched
# design description and the same locked limits
ECO_CONFIG ?= $(if $(wildcard signoff/napoli_eco.toml),signoff/napoli_eco.toml,$(ECO_DIR)/napoli_eco_function.toml)
ECO_FAULTS = $(patsubst tests/cases/eco_%.patch,%,$(wildcard tests/cases/eco_*.patch))
ECO_RUN_LOG = bench/run.test=eco,seed=1,verilator+quiet.log

.PHONY: test-eco eco-bench-fails

$(ECO_DIR)/napoli_eco_function.toml: signoff/napoli.toml
	mkdir -p $(ECO_DIR)
	sed -e '1i name = "napoli_eco"' -e 's#^include = .*#include = "signoff/napoli_eco.limits.toml"#' \
	  -e 's#^design = .*#design = "$(ECO_DIR)/design.json"#' signoff/napoli.toml > $@

test-eco: eco-sources $(ECO_CONFIG)
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/eco-test -j $(THREADS)

# FAILING CASES
# Each case's configuration is revision A's with a design description of its own beside it
CASE_CONFIG = sed 's\#^design = .*\#design = "$(@:.toml=.json)"\#' signoff/napoli.toml > $@

# Revision A's bench on revision B's RTL (rtl_b) and revision B's bench on revision A's RTL (bench_b), all runs
$(ECO_DIR)/cross_rtl_b.toml: $(ECO_SOURCES) scripts/eco_design.py signoff/napoli.toml
	python3 scripts/eco_design.py design.json $(ECO_DIR) --take rtl > $(@:.toml=.json)
	$(CASE_CONFIG)

$(ECO_DIR)/cross_bench_b.toml: $(ECO_SOURCES) scripts/eco_design.py signoff/napoli.toml
	python3 scripts/eco_design.py design.json $(ECO_DIR) --take tb > $(@:.toml=.json)
	$(CASE_CONFIG)

# Revision B's eco run on copies of revision B's RTL with one fault in the insert rule each
$(ECO_DIR)/fault_%.toml: tests/cases/eco_%.patch $(ECO_SOURCES) scripts/eco_design.py signoff/napoli.toml
	rm -rf $(ECO_DIR)/fault_$* && mkdir -p $(ECO_DIR)/fault_$*
	cp -r $(ECO_DIR)/rtl $(ECO_DIR)/fault_$*/
	patch -s -p3 -d $(ECO_DIR)/fault_$* < $<
	python3 scripts/eco_design.py design.json $(ECO_DIR) --rtl-copy $(ECO_DIR)/fault_$* --runs eco > $(@:.toml=.json)
	$(CASE_CONFIG)

# Every case must fail the bench, with a mismatch in its eco run
eco-bench-fails: $(ECO_DIR)/cross_rtl_b.toml $(ECO_DIR)/cross_bench_b.toml $(ECO_FAULTS:%=$(ECO_DIR)/fault_%.toml)
	for case in cross_rtl_b cross_bench_b $(ECO_FAULTS:%=fault_%); do \
	  signoff run $(ECO_DIR)/$$case.toml --only design,bench --out $(BUILD)/signoff/eco-$$case -j $(THREADS) \
	    > $(ECO_DIR)/$$case.log 2>&1; \
	  grep -H '^FAIL  bench' $(ECO_DIR)/$$case.log || exit 1; \
	  grep -H -m 1 '^MISMATCH' '$(BUILD)/signoff/eco-'$$case'/$(ECO_RUN_LOG)' || exit 1; \
	done
