# REVISION B SOURCES
# Revision A's RTL and bench are copied under the build folder and patched there, so that rtl/ and tb/ keep
# rebuilding revision A exactly.
ECO_DIR = $(BUILD)/eco
ECO_SOURCES = $(ECO_DIR)/sources.stamp
ECO_PATCHES = eco/rtl.patch eco/bench.patch

$(ECO_SOURCES): $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) $(ECO_PATCHES) $(DESIGN_FILE) scripts/eco_design.py
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb && mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	for patch_file in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_DIR) --no-backup-if-mismatch --forward < $$patch_file || exit 1; \
	done
	python3 scripts/eco_design.py $(DESIGN_FILE) $(ECO_DIR) > $(ECO_DIR)/design.json
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)
