# MASK LIST HAND-OFF CHECK
# The base and a metal-only revision are compared layer by layer on the flattened top cell.
# Only the metal and via layers from Metal1 up may differ, so the revision can reuse every
# base mask. flow/mask_diff.py takes the layer names and the rule from the kit's layer table.
MASK_BASE_GDS     ?= $(FINAL_GDS)
MASK_REVISION_GDS ?= build/eco_metal/finish/$(TOP).gds
MASK_DIR          := build/mask_diff
MASK_REPORT       := $(MASK_DIR)/mask_diff.txt
MASK_DIFF          = $(GDS_PYTHON) flow/mask_diff.py

.PHONY: mask-diff mask-diff-bad

mask-diff: $(MASK_BASE_GDS) $(MASK_REVISION_GDS)
	@mkdir -p $(MASK_DIR)
	$(MASK_DIFF) compare $(MASK_BASE_GDS) $(MASK_REVISION_GDS) $(MASK_REPORT)

# The bad input is a copy of the base with one logic cell of the top cell moved by 4.8 um: the
# first sg13g2_nand2_1 by instance name. Only exit 1 with a base layer named counts as caught.
MASK_BAD_DIR  := $(MASK_DIR)/bad
MASK_BAD_CELL := sg13g2_nand2_1

mask-diff-bad: $(MASK_BASE_GDS)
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
