# FLOORPLAN PICTURE
# The picture is drawn from the DEF and the kit's LEFs in place, with no routing, so that the macro groups, channels
# and bands show at the README's size.
PYTHON_EXE ?= python3
PICTURE_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_MACROS = $(shell sed -n 's/^MACROS = //p' flow/config.mk)
PICTURE_LEFS = $(PICTURE_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PICTURE_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(PICTURE_MACROS),$(PICTURE_LEF_DIR)/$(macro).lef)

.PHONY: doc-floorplan
doc-floorplan: $(FINAL_DEF) scripts/floorplan_picture.py $(CONSTRAINTS)/func.sdc
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(FINAL_DEF) $(addprefix --lef ,$(PICTURE_LEFS)) \
	  --sdc $(CONSTRAINTS)/func.sdc --out doc/napoli_floorplan.png
