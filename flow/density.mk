# LAYER DENSITY
# Each revision's density as drawn, measured on its final GDS. The block
# carries no fill, so this is what the chip's fill must bring up to the kit's
# global and window bounds.
DENSITY_DIR := build/reports/density

.PHONY: density

$(DENSITY_DIR)/$(TOP).txt: $(FINAL_GDS) flow/density.py
	@mkdir -p $(DENSITY_DIR)
	$(GDS_PYTHON) flow/density.py $< --name $(TOP) --out $@ > /dev/null

$(DENSITY_DIR)/$(TOP)-eco.txt: $(ECO_FINAL_GDS) flow/density.py
	@mkdir -p $(DENSITY_DIR)
	$(GDS_PYTHON) flow/density.py $< --name $(TOP)-eco --out $@ > /dev/null

$(DENSITY_DIR)/$(TOP)-eco-metal.txt: $(ECO_METAL_FINAL_GDS) flow/density.py
	@mkdir -p $(DENSITY_DIR)
	$(GDS_PYTHON) flow/density.py $< --name $(TOP)-eco-metal --out $@ > /dev/null

density: $(DENSITY_DIR)/$(TOP).txt $(DENSITY_DIR)/$(TOP)-eco.txt $(DENSITY_DIR)/$(TOP)-eco-metal.txt
	@cat $^

# The compact derivative's report is made in its own make (flow/compact.mk), where FINAL_GDS
# is the derivative's.
.PHONY: compact-density

ifeq ($(OUTLINE),compact)
$(DENSITY_DIR)/$(TOP)-compact.txt: $(FINAL_GDS) flow/density.py
	@mkdir -p $(DENSITY_DIR)
	$(GDS_PYTHON) flow/density.py $< --name $(TOP)-compact --out $@ > /dev/null
endif

compact-density: $(ECO_RTL_FILES)
	$(COMPACT_MAKE) $(DENSITY_DIR)/$(TOP)-compact.txt
	@cat $(DENSITY_DIR)/$(TOP)-compact.txt
