# ECO LAYOUT
# The netlist patch goes onto the base revision's finished database, which is read and never
# written. The layout then passes through the base's own finishing stage and GDS merge, with
# their outputs moved to the ECO's folders by the environment.
ifndef ECO_PATCH_JSON
$(error eco/eco_layout.mk must be included after eco/eco.mk)
endif

ECO_LAYOUT_PATCH ?= $(ECO_PATCH_JSON)
ECO_LAYOUT_DIR   := $(ECO_DIR)/layout
ECO_FINISH_DIR   := $(ECO_DIR)/finish

ECO_LAYOUT_DEF := $(ECO_LAYOUT_DIR)/9_eco.def
ECO_FINAL_DEF  := $(ECO_FINISH_DIR)/8_finish.def
ECO_FINAL_GDS  := $(ECO_FINISH_DIR)/$(TOP).gds
BASE_SPEF      := $(FINISH_DIR)/$(TOP).spef

.PHONY: eco-layout eco-finish eco-gds eco-si-check clean-eco-layout

# The finishing stage writes its SPEF together with its DEF.
$(BASE_SPEF): $(FINAL_DEF)
	@test -s $@

# PATCHED LAYOUT
$(ECO_LAYOUT_DEF): private export ECO_PATCH := $(ECO_LAYOUT_PATCH)
$(ECO_LAYOUT_DEF): private export IN_SPEF := $(BASE_SPEF)
$(ECO_LAYOUT_DEF): private export OUT_NETLIST := $(ECO_LAYOUT_DIR)/$(TOP).v
$(eval $(call content_stamp,eco_layout,$(FINAL_DEF) $(BASE_SPEF) $(ECO_LAYOUT_PATCH) eco/eco_layout.tcl flow/spare_check.tcl \
  flow/bank_cells.tcl $(FUNC_SDC) $(LAYOUT_SETTINGS),THREADS=$(THREADS)))
$(ECO_LAYOUT_DEF): $(STAMPS)/eco_layout.sha
	$(call layout_stage,eco/eco_layout.tcl,$(FINISH_DIR)/8_finish,$(ECO_LAYOUT_DIR)/9_eco)
	grep -h '^eco: [0-9]* cells added' $(ECO_LAYOUT_DIR)/9_eco.log

# CROSSTALK REPAIR
# The step-of-two logic is new to this revision, so the patched layout gets the base's
# crosstalk repair rounds (flow/si_repair.mk) before finishing. Their cells count against the
# revision's 400.
ECO_SI_DIR  := $(ECO_DIR)/si
ECO_SI_BASE := $(ECO_SI_DIR)/9_si
$(eval $(call content_stamp,eco_si,$(ECO_LAYOUT_DEF) flow/si_repair.tcl flow/reset_bypass.tcl flow/si_repair.py flow/crosstalk.py flow/crosstalk.tcl \
  flow/crosstalk_extract.tcl flow/spare_check.tcl flow/spare_mix.tcl flow/outline.tcl flow/compact_routing.tcl flow/bank_cells.tcl $(SI_REASONS) $(FUNC_SDC) $(LAYOUT_SETTINGS),THREADS=$(THREADS)))
$(eval $(call si_stage,eco_si,$(ECO_SI_DIR),$(ECO_LAYOUT_DIR)/9_eco,$(ECO_SI_BASE)))
ECO_SI_ROUNDS := $(foreach round,1 2 3,$(ECO_SI_DIR)/7_si_round$(round).def) $(ECO_SI_BASE).def
$(ECO_SI_ROUNDS): export SI_SETUP_SEQUENCE := size
$(ECO_SI_ROUNDS): export SI_SPACING_COUNT := 0
$(ECO_SI_DIR)/check/%: override THREADS = 4

eco-si-check: $(ECO_SI_DIR)/check/summary.txt
	@cat $<

# TWO-CUT CLOCK VIAS
# The patch routed again every net whose pins changed, the ECO clock leaf among them.
ECO_VIAS_BASE := $(ECO_DIR)/vias/9_vias
$(eval $(call clock_vias_stage,eco_clock_vias,$(ECO_SI_BASE),$(ECO_VIAS_BASE),$(TOP)-eco))

# FINISHING
# The folder holds the same file names as the base's, so the hand-off views can be written
# from it with VIEWS_FROM=$(ECO_FINISH_DIR).
$(ECO_FINAL_DEF): private export OUT_NETLIST := $(ECO_FINISH_DIR)/$(TOP).v
$(ECO_FINAL_DEF): private export OUT_SPEF := $(ECO_FINISH_DIR)/$(TOP).spef
$(eval $(call content_stamp,eco_finish,$(ECO_VIAS_BASE).def flow/finish.tcl,))
$(ECO_FINAL_DEF): $(STAMPS)/eco_finish.sha
	$(call layout_stage,flow/finish.tcl,$(ECO_VIAS_BASE),$(ECO_FINISH_DIR)/8_finish)

$(eval $(call content_stamp,eco_gds,$(ECO_FINAL_DEF) flow/gds.py,))
$(ECO_FINAL_GDS): $(STAMPS)/eco_gds.sha
	IN_DEF=$(ECO_FINAL_DEF) OUT_GDS=$@ $(GDS_PYTHON) flow/gds.py > $(ECO_FINISH_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_FINISH_DIR)/gds.log; exit 1; }
	tail -1 $(ECO_FINISH_DIR)/gds.log

eco-layout: $(ECO_LAYOUT_DEF)

eco-finish: $(ECO_FINAL_DEF)

eco-gds: $(ECO_FINAL_GDS)

clean: clean-eco-layout

clean-eco-layout:
	rm -rf $(ECO_LAYOUT_DIR) $(ECO_SI_DIR) $(ECO_FINISH_DIR) $(STAMPS)/eco_layout.sha $(STAMPS)/eco_si.sha $(STAMPS)/eco_finish.sha \
	  $(STAMPS)/eco_gds.sha

# FROZEN OBJECTS
# The sign-off's frozen table holds the tree, pins, outline and TopMetal1. The SRAM places and
# the Metal5 supply shapes are compared here, base against ECO.
.PHONY: check-frozen

check-frozen: $(FINAL_DEF) $(ECO_FINAL_DEF)
	$(PYTHON) flow/check_frozen.py $(FINAL_DEF) $(ECO_FINAL_DEF)

# SIMULATION CHECKS
# Scan shift through every chain of the final netlist, the one of the views after the crosstalk
# rounds, against its delivered chain description and the layout stage's chain report, and
# the four-state runs of the patched RTL and of that netlist, with the base's targets.
.PHONY: eco-sim-checks

eco-sim-checks: $(ECO_FINAL_DEF) $(ECO_RTL_FILES)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-scan views-scan-bad VIEWS_FROM=$(ECO_FINISH_DIR) \
	  VIEWS_DIR=$(ECO_DIR)/views VIEWS_TAG=eco_
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-checks SIM_NETLIST=$(ECO_DIR)/views/$(TOP).v \
	  SCAN_DEF=$(ECO_DIR)/views/$(TOP)_scan.def SIM_RTL="$(ECO_RTL_FILES)" \
	  CHAIN_REPORT=$(ECO_LAYOUT_DIR)/reports/scan_chains.rpt CHECK_DIR=$(ECO_DIR)/checks

# HAND-OFF VIEWS
# The ECO revision's views go to their own folder, from its own finished layout.
.PHONY: views-eco

views-eco: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views VIEWS_FROM=$(ECO_FINISH_DIR) \
	  VIEWS_DIR=$(ECO_DIR)/views VIEWS_TAG=eco_
