# METAL-ONLY REVISION CHECKS
# The same checks as the placement ECO revision's, on the metal-only layout: the SRAM places
# and Metal5 supply shapes against the base, scan shift and four-state runs of its final
# netlist, the one of its views, and its hand-off views. The crosstalk repair adds no flop and
# keeps the chain order, so the stage's chain report still holds.
ifndef ECO_METAL_FINAL_DEF
$(error eco/eco_metal_checks.mk must be included after eco/eco_metal.mk)
endif

.PHONY: check-frozen-metal eco-metal-sim-checks views-eco-metal

check-frozen-metal: $(FINAL_DEF) $(ECO_METAL_FINAL_DEF)
	$(PYTHON) flow/check_frozen.py $(FINAL_DEF) $(ECO_METAL_FINAL_DEF)

eco-metal-sim-checks: $(ECO_METAL_FINAL_DEF) $(ECO_RTL_FILES)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-scan views-scan-bad VIEWS_FROM=$(ECO_METAL_FINISH_DIR) \
	  VIEWS_DIR=$(ECO_METAL_DIR)/views VIEWS_TAG=eco_metal_
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-checks SIM_NETLIST=$(ECO_METAL_DIR)/views/$(TOP).v \
	  SCAN_DEF=$(ECO_METAL_DIR)/views/$(TOP)_scan.def SIM_RTL="$(ECO_RTL_FILES)" \
	  CHAIN_REPORT=$(ECO_METAL_LAYOUT_DIR)/reports/scan_chains.rpt CHECK_DIR=$(ECO_METAL_DIR)/checks

views-eco-metal: $(ECO_METAL_FINAL_DEF) $(ECO_METAL_FINAL_GDS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views VIEWS_FROM=$(ECO_METAL_FINISH_DIR) \
	  VIEWS_DIR=$(ECO_METAL_DIR)/views VIEWS_TAG=eco_metal_

# The bad input for the bank's share is a copy of the patch with every nand2 listed twice,
# more than the guard bank holds a quarter over, which the stage must refuse before any edit.
.PHONY: eco-metal-share-bad

eco-metal-share-bad: $(ECO_METAL_PATCH_JSON) $(FINAL_DEF) $(BASE_SPEF)
	@mkdir -p $(ECO_METAL_BAD_DIR)/share/reports
	$(PYTHON) -c "import json, sys; patch = json.load(open(sys.argv[1])); \
	  patch['cells_added'] += [dict(cell, name=cell['name'] + '_twice') for cell in patch['cells_added'] \
	    if cell['master'] == 'sg13g2_nand2_1']; json.dump(patch, open(sys.argv[2], 'w'), indent=1)" \
	  $(ECO_METAL_PATCH_JSON) $(ECO_METAL_BAD_DIR)/share/patch.json
	@status=0; \
	$(LAYOUT_ENV) IN_DB=$(FINISH_DIR)/8_finish.odb IN_DEF=$(FINAL_DEF) IN_SPEF=$(BASE_SPEF) ECO_PATCH=$(ECO_METAL_BAD_DIR)/share/patch.json \
	  OUT_DB=$(ECO_METAL_BAD_DIR)/share/9_eco_metal.odb OUT_DEF=$(ECO_METAL_BAD_DIR)/share/9_eco_metal.def \
	  OUT_NETLIST=$(ECO_METAL_BAD_DIR)/share/$(TOP).v REPORT_DIR=$(ECO_METAL_BAD_DIR)/share/reports \
	  $(LAYOUT) eco/metal_eco.tcl > $(ECO_METAL_BAD_DIR)/share/9_eco_metal.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '^eco-metal: the guard bank holds less than' $(ECO_METAL_BAD_DIR)/share/9_eco_metal.log; then \
	  tail -20 $(ECO_METAL_BAD_DIR)/share/9_eco_metal.log; \
	  echo "eco-metal-share-bad: the short bank was not refused (exit $$status)"; exit 1; fi; \
	grep -h -m 1 '^eco-metal: the guard bank holds less than' $(ECO_METAL_BAD_DIR)/share/9_eco_metal.log; \
	echo "eco-metal-share-bad: the short bank was refused"
