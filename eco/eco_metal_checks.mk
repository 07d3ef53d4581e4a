# METAL-ONLY REVISION CHECKS
# The same checks as the placement ECO revision's, on the metal-only layout: the SRAM places
# and Metal5 supply shapes against the base, scan shift and four-state runs of its netlist,
# and its hand-off views.
ifndef ECO_METAL_FINAL_DEF
$(error eco/eco_metal_checks.mk must be included after eco/eco_metal.mk)
endif

.PHONY: check-frozen-metal eco-metal-sim-checks views-eco-metal

check-frozen-metal: $(FINAL_DEF) $(ECO_METAL_FINAL_DEF)
	$(PYTHON) flow/check_frozen.py $(FINAL_DEF) $(ECO_METAL_FINAL_DEF)

eco-metal-sim-checks: $(ECO_METAL_LAYOUT_DEF) $(ECO_RTL_FILES)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-checks SIM_NETLIST=$(ECO_METAL_LAYOUT_DIR)/$(TOP).v \
	  SIM_RTL="$(ECO_RTL_FILES)" CHAIN_REPORT=$(ECO_METAL_LAYOUT_DIR)/reports/scan_chains.rpt CHECK_DIR=$(ECO_METAL_DIR)/checks

views-eco-metal: $(ECO_METAL_FINAL_DEF) $(ECO_METAL_FINAL_GDS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views VIEWS_FROM=$(ECO_METAL_FINISH_DIR) \
	  VIEWS_DIR=$(ECO_METAL_DIR)/views VIEWS_TAG=eco_metal_
