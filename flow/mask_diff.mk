# MASK LIST HAND-OFF CHECK
# The base and a metal-only revision are compared layer by layer on the flattened top cell.
# Only Via1 to Metal5 may differ, so the revision can reuse every other base mask.
# flow/mask_diff.py takes the layer names from the kit's layer table.
MASK_BASE_GDS     ?= $(FINAL_GDS)
MASK_REVISION_GDS ?= build/eco_metal/finish/$(TOP).gds
MASK_DIR          := build/mask_diff
MASK_REPORT       := $(MASK_DIR)/mask_diff.txt
MASK_DIFF          = $(GDS_PYTHON) flow/mask_diff.py

.PHONY: mask-diff mask-diff-bad mask-diff-metal1-bad

mask-diff: $(MASK_BASE_GDS) $(MASK_REVISION_GDS)
	@mkdir -p $(MASK_DIR)
	$(MASK_DIFF) compare $(MASK_BASE_GDS) $(MASK_REVISION_GDS) $(MASK_REPORT)

# The bad input is a copy of the base with one logic cell of the top cell moved by 4.8 um: the
# first sg13g2_nand2_1 by instance name. Only exit 1 with a base layer named counts as caught.
MASK_BAD_DIR  := $(MASK_DIR)/bad
MASK_BAD_CELL := sg13g2_nand2_1

mask-diff-bad: $(MASK_BASE_GDS) mask-diff-metal1-bad
	@mkdir -p $(MASK_BAD_DIR)
	rm -f $(MASK_BAD_DIR)/moved_cell.gds
	$(MASK_DIFF) move $(MASK_BASE_GDS) $(MASK_BAD_DIR)/moved_cell.gds --cell $(MASK_BAD_CELL) --distance 4.8
	@status=0; \
	$(MASK_DIFF) compare $(MASK_BASE_GDS) $(MASK_BAD_DIR)/moved_cell.gds $(MASK_BAD_DIR)/mask_diff.txt \
	  > $(MASK_BAD_DIR)/mask_diff.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^mask-diff: FAIL base layer [A-Za-z]' $(MASK_BAD_DIR)/mask_diff.log; then \
	  tail -20 $(MASK_BAD_DIR)/mask_diff.log; echo "mask-diff-bad: the moved cell was not caught (exit $$status)"; exit 1; fi; \
	grep '^mask-diff: FAIL base layer' $(MASK_BAD_DIR)/mask_diff.log; \
	echo "mask-diff-bad: the moved cell was caught"

# The second bad input is a copy of the base with the Metal1 shape of the kit's two-cut Via1
# drawn over the lowest-left single Via1 of the top cell whose Metal1 it leaves. Only exit 1
# with Metal1 as the one base layer named counts as caught.
MASK_TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
MASK_BAD_VIA  := Via1_DC1B

mask-diff-metal1-bad: $(MASK_BASE_GDS)
	@mkdir -p $(MASK_BAD_DIR)
	rm -f $(MASK_BAD_DIR)/metal1_pad.gds
	$(MASK_DIFF) pad $(MASK_BASE_GDS) $(MASK_BAD_DIR)/metal1_pad.gds --tech-lef $(MASK_TECH_LEF) --via $(MASK_BAD_VIA)
	@status=0; \
	$(MASK_DIFF) compare $(MASK_BASE_GDS) $(MASK_BAD_DIR)/metal1_pad.gds $(MASK_BAD_DIR)/metal1_pad.txt \
	  > $(MASK_BAD_DIR)/metal1_pad.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^mask-diff: FAIL base layer Metal1\.drawing ' $(MASK_BAD_DIR)/metal1_pad.log \
	  || grep '^mask-diff: FAIL' $(MASK_BAD_DIR)/metal1_pad.log | grep -qv '^mask-diff: FAIL base layer Metal1\.drawing '; then \
	  tail -20 $(MASK_BAD_DIR)/metal1_pad.log; echo "mask-diff-metal1-bad: the Metal1 change was not caught alone (exit $$status)"; exit 1; fi; \
	grep '^mask-diff: FAIL base layer' $(MASK_BAD_DIR)/metal1_pad.log; \
	echo "mask-diff-metal1-bad: the Metal1 change was caught"
