# COMPACT DERIVATIVE
# mandevilla_lqm-compact is the patched RTL of the ECO revisions (the step-of-two change) in an
# outline at 60% starting utilization, laid out from its own synthesis to GDS by the base's
# stages with OUTLINE=compact. A make of its own runs those stages with every folder and stamp
# under build/compact, so the base's stamps and outputs stay as they are. Its crosstalk rounds
# space 50 coupled nets a round in the first three rounds and none in the fourth
# (SI_SPACING_COUNT, SI_SPACING_ROUNDS, flow/si_repair.tcl), which keeps its denser routing
# within the rounds' overflow limit.
COMPACT_DIR    := build/compact
COMPACT_CONFIG := signoff/$(TOP)_compact.toml
COMPACT_NAME   := $(TOP)-compact

COMPACT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) OUTLINE=compact \
  RTL_FILES="$(ECO_RTL_FILES)" CONFIG=$(COMPACT_CONFIG) STAMPS=$(COMPACT_DIR)/stamps \
  SYNTH_DIR=$(COMPACT_DIR)/synth EQUIV_DIR=$(COMPACT_DIR)/equivalence FLOOR_DIR=$(COMPACT_DIR)/floorplan \
  PLACE_DIR=$(COMPACT_DIR)/place CTS_DIR=$(COMPACT_DIR)/cts ROUTE_DIR=$(COMPACT_DIR)/route \
  SI_DIR=$(COMPACT_DIR)/si VIAS_DIR=$(COMPACT_DIR)/vias FINISH_DIR=$(COMPACT_DIR)/finish \
  CHECK_DIR=$(COMPACT_DIR)/checks VIEWS_DIR=$(COMPACT_DIR)/views EARLY_DIR=build/signoff/compact_early \
  POWER_DIR=$(COMPACT_DIR)/power SI_SPACING_COUNT=50 SI_SPACING_ROUNDS=3

.PHONY: compact-place compact-cts compact-route compact-gds compact-check-floorplan compact-equivalence \
  compact-early compact-power-estimate compact-picture-place equivalence-final check-floorplan-die-bad ci-compact

# In the derivative's own make these name its folders.
equivalence-final: $(FINAL_DEF) $(SYNTH_NETLIST)
	$(EQUIVALENCE) netlist $(SYNTH_NETLIST) $(FINISH_DIR)/$(TOP).v $(EQUIV_DIR)/final

compact-place: $(ECO_RTL_FILES)
	$(COMPACT_MAKE) place

compact-picture-place: $(ECO_RTL_FILES)
	$(COMPACT_MAKE) picture-place

compact-cts: $(ECO_RTL_FILES)
	$(COMPACT_MAKE) cts

compact-route: $(ECO_RTL_FILES)
	$(COMPACT_MAKE) route

compact-gds: $(ECO_RTL_FILES)
	$(COMPACT_MAKE) gds picture

compact-check-floorplan: $(ECO_RTL_FILES)
	$(COMPACT_MAKE) check-floorplan check-floorplan-bad check-floorplan-die-bad

# The derivative's own bad input is its placed DEF with the die one site column
# wider, which takes it over the locked die goal.
check-floorplan-die-bad: $(PLACED_DEF) $(SYNTH_NETLIST)
	@test "$(OUTLINE)" = compact || { echo "check-floorplan-die-bad: runs in the derivative's make (OUTLINE=compact)"; exit 1; }
	@mkdir -p $(PLACE_DIR)/bad
	step=$$(grep -m1 -oE '^ROW .* STEP [0-9]+' $(PLACED_DEF) | awk '{print $$NF}'); test -n "$$step" || { echo "check-floorplan-die-bad: no row step"; exit 1; }; \
	  { echo "# made by check-floorplan-die-bad (flow/compact.mk) from $(PLACED_DEF), die $$step units wider"; \
	    awk -v step=$$step '/^DIEAREA / && !done { $$7 += step; done = 1 } { print }' $(PLACED_DEF); } > $(PLACE_DIR)/bad/wide_die.def
	@status=0; IN_DEF=$(PLACE_DIR)/bad/wide_die.def NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) LANES=$(LANES) OUTLINE=$(OUTLINE) \
	  REPORT_DIR=$(PLACE_DIR)/bad $(PYTHON) flow/check_floorplan.py > $(PLACE_DIR)/bad/check_floorplan_die.txt 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL die area: ' $(PLACE_DIR)/bad/check_floorplan_die.txt; then \
	  cat $(PLACE_DIR)/bad/check_floorplan_die.txt; echo "check-floorplan-die-bad: the wider die was not caught (exit $$status)"; exit 1; fi; \
	grep -E '^FAIL (die area|outline): ' $(PLACE_DIR)/bad/check_floorplan_die.txt; \
	echo "check-floorplan-die-bad: the wider die was caught"

# The synthesis is proved complete against the patched RTL, the placed netlist against the
# synthesis, and, once finished, the final netlist against the synthesis.
compact-equivalence: $(ECO_RTL_FILES)
	$(COMPACT_MAKE) equivalence-place

compact-equivalence-final: $(ECO_RTL_FILES)
	$(COMPACT_MAKE) equivalence-final

compact-early: $(ECO_RTL_FILES)
	$(COMPACT_MAKE) early

# Power at the tree stage with the base sign-off's pin activities (flow/stages.mk).
compact-power-estimate: $(ECO_RTL_FILES)
	$(COMPACT_MAKE) power-estimate

# CONTINUOUS INTEGRATION
# The derivative through global placement beside the base (ci-flow): its floorplan
# check with the bad inputs, the proof of its placed netlist and its early sign-off.
ci-compact: compact-place compact-check-floorplan compact-equivalence compact-early

# HAND-OFF VIEWS
# The derivative's views are written by the base's rules in its own make, from its own finished
# layout into build/compact/views, the scan description and the path check included.
.PHONY: compact-views compact-sim-checks compact-check-clock

compact-views: $(ECO_RTL_FILES)
	$(COMPACT_MAKE) views

# SIMULATION CHECKS
# Scan shift of the final netlist through every chain against its delivered description and the
# stitching report of its own placement, and the four-state runs of the patched RTL and of that
# netlist, with their bad inputs.
compact-sim-checks: $(ECO_RTL_FILES)
	$(COMPACT_MAKE) views-scan views-scan-bad
	$(COMPACT_MAKE) sim-checks SIM_NETLIST=$(COMPACT_DIR)/views/$(TOP).v SCAN_DEF=$(COMPACT_DIR)/views/$(TOP)_scan.def

# CLOCK ARRIVALS
compact-check-clock: $(ECO_RTL_FILES)
	$(COMPACT_MAKE) check-clock check-clock-bad
