TOP     := mandevilla_lqm
LANES   ?= 5
THREADS ?= 8
PYTHON  ?= python3
CONFIG  := signoff/$(TOP).toml
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_METAL_CONFIG := signoff/$(TOP)_eco_metal.toml

FUNC_SDC    := constraints/$(TOP)_func.sdc
RESERVE_SDC := constraints/$(TOP)_reserve.sdc

# build/ is usually a link to a cache disk made by hand. A fresh checkout gets a plain folder.
$(shell test -e build || mkdir build)

include tools/tools.mk

RTL_FILES := $(wildcard $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ifeq ($(RTL_FILES),)
$(error design.json lists no RTL file that exists)
endif

export TOP LANES THREADS

.PHONY: check-clock check-clock-bad signoff cases model-test all synth equivalence equivalence-place floorplan place check-floorplan check-floorplan-bad picture-place early bench ci ci-flow versions clean FORCE
.DELETE_ON_ERROR:

all: place

# CONTENT STAMPS
# A stage is redone when the content of its inputs or its settings changes, not their dates.
# Each stamp holds a hash of both and is rewritten only when that hash changes.
STAMPS := build/stamps

define content_stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

FORCE:

# SYNTHESIS
SYNTH_DIR     := build/synth
EQUIV_DIR     := build/equivalence
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(eval $(call content_stamp,synth,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC),TOP=$(TOP) LANES=$(LANES)))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)/reports
	RTL_FILES="$(RTL_FILES)" SDC=$(FUNC_SDC) NETLIST=$@ STAGE_DIR=$(SYNTH_DIR)/stages REPORT_DIR=$(SYNTH_DIR)/reports \
	  $(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(SYNTH_DIR)/reports/cell_count.txt $(SYNTH_DIR)/cell_count.txt
	cat $(SYNTH_DIR)/cell_count.txt

synth: $(SYNTH_NETLIST)

equivalence: $(SYNTH_NETLIST)
	RTL_FILES="$(RTL_FILES)" $(EQUIVALENCE) rtl $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR)/synth

# FLOORPLAN AND PLACEMENT
# Each script reads its inputs and names its outputs through the environment. Layouts pass
# from stage to stage as a database and a DEF, and the DEF is what the stamps hash. The thread
# count is part of each stamp because placement results may depend on it.
FLOOR_DIR := build/floorplan
PLACE_DIR := build/place

# OUTLINE is empty for the base and its ECO revisions and "compact" for the derivative
# (flow/compact.mk), whose settings the floorplan and spare stages take from flow/outline.tcl.
OUTLINE ?=
LAYOUT_ENV = NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) RESERVE_SDC=$(RESERVE_SDC) LANES=$(LANES) THREADS=$(THREADS) OUTLINE=$(OUTLINE)

# $(call layout_stage,SCRIPT,INPUT_BASE,OUTPUT_BASE)
define layout_stage
	@mkdir -p $(dir $(3)) $(dir $(3))reports
	$(LAYOUT_ENV) $(if $(2),IN_DB=$(2).odb IN_DEF=$(2).def) OUT_DB=$(3).odb OUT_DEF=$(3).def REPORT_DIR=$(dir $(3))reports \
	  $(LAYOUT) $(1) > $(3).log 2>&1 || { tail -30 $(3).log; exit 1; }
endef

$(eval $(call content_stamp,floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl flow/spare_mix.tcl flow/outline.tcl $(FUNC_SDC) tools/tools.mk,LANES=$(LANES) THREADS=$(THREADS) OUTLINE=$(OUTLINE)))
$(FLOOR_DIR)/1_floorplan.def: $(STAMPS)/floorplan.sha
	$(call layout_stage,flow/floorplan.tcl,,$(FLOOR_DIR)/1_floorplan)

$(eval $(call content_stamp,scan_swap,$(FLOOR_DIR)/1_floorplan.def flow/scan_swap.tcl tools/tools.mk,THREADS=$(THREADS)))
$(FLOOR_DIR)/2_scan_swap.def: $(STAMPS)/scan_swap.sha
	$(call layout_stage,flow/scan_swap.tcl,$(FLOOR_DIR)/1_floorplan,$(FLOOR_DIR)/2_scan_swap)

$(eval $(call content_stamp,pdn,$(FLOOR_DIR)/2_scan_swap.def flow/pdn.tcl tools/tools.mk,THREADS=$(THREADS)))
$(FLOOR_DIR)/3_pdn.def: $(STAMPS)/pdn.sha
	$(call layout_stage,flow/pdn.tcl,$(FLOOR_DIR)/2_scan_swap,$(FLOOR_DIR)/3_pdn)

$(eval $(call content_stamp,place,$(FLOOR_DIR)/3_pdn.def flow/place.tcl $(FUNC_SDC) $(RESERVE_SDC) tools/tools.mk,LANES=$(LANES) THREADS=$(THREADS)))
$(PLACE_DIR)/4_place.def: $(STAMPS)/place.sha
	$(call layout_stage,flow/place.tcl,$(FLOOR_DIR)/3_pdn,$(PLACE_DIR)/4_place)

$(eval $(call content_stamp,scan_stitch,$(PLACE_DIR)/4_place.def flow/scan_stitch.tcl tools/tools.mk,THREADS=$(THREADS)))
$(PLACE_DIR)/5_scan_stitch.def: $(STAMPS)/scan_stitch.sha
	$(call layout_stage,flow/scan_stitch.tcl,$(PLACE_DIR)/4_place,$(PLACE_DIR)/5_scan_stitch)

# SPARE CELLS
# The spare fabric is added to the stitched placement. Its flops are tied and
# join no chain.
$(eval $(call content_stamp,spares,$(PLACE_DIR)/5_scan_stitch.def flow/spares.tcl flow/spare_mix.tcl flow/outline.tcl $(FUNC_SDC) tools/tools.mk,THREADS=$(THREADS) OUTLINE=$(OUTLINE)))
$(PLACE_DIR)/6_spares.def: $(STAMPS)/spares.sha
	$(call layout_stage,flow/spares.tcl,$(PLACE_DIR)/5_scan_stitch,$(PLACE_DIR)/6_spares)
	grep -h '^spares: ' $(PLACE_DIR)/6_spares.log

PLACED_BASE    := $(PLACE_DIR)/6_spares
PLACED_DEF     := $(PLACED_BASE).def
PLACED_NETLIST := $(PLACE_DIR)/$(TOP).v

$(eval $(call content_stamp,placed_netlist,$(PLACED_DEF) tools/write_netlist.tcl,))
$(PLACED_NETLIST): $(STAMPS)/placed_netlist.sha
	IN_DB=$(PLACED_DEF:.def=.odb) NETLIST=$@ $(NETLIST_FROM_DB) > $(PLACE_DIR)/netlist.log 2>&1 || { tail -20 $(PLACE_DIR)/netlist.log; exit 1; }

floorplan: $(FLOOR_DIR)/3_pdn.def

place: $(PLACED_DEF) $(PLACED_NETLIST)

check-floorplan: $(PLACED_DEF) $(SYNTH_NETLIST)
	IN_DEF=$(PLACED_DEF) NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) LANES=$(LANES) REPORT_DIR=$(PLACE_DIR)/reports OUTLINE=$(OUTLINE) \
	  $(PYTHON) flow/check_floorplan.py

# The bad input is the placed DEF with the first spare flop renamed, so it is
# a flop on no chain that the check no longer knows as a spare.
check-floorplan-bad: $(PLACED_DEF) $(SYNTH_NETLIST)
	@mkdir -p $(PLACE_DIR)/bad
	flop=$$(grep -o -m1 -E 'spare_[A-Za-z0-9_]*_sdfrbpq_1' $(PLACED_DEF)); test -n "$$flop" || { echo "check-floorplan-bad: no spare flop"; exit 1; }; \
	  sed "s/\b$$flop\b/u_lost_flop/g" $(PLACED_DEF) > $(PLACE_DIR)/bad/renamed_spare.def
	@status=0; IN_DEF=$(PLACE_DIR)/bad/renamed_spare.def NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) LANES=$(LANES) OUTLINE=$(OUTLINE) \
	  REPORT_DIR=$(PLACE_DIR)/bad $(PYTHON) flow/check_floorplan.py > $(PLACE_DIR)/bad/check_floorplan.txt 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'flops in no chain, first u_lost_flop' $(PLACE_DIR)/bad/check_floorplan.txt; then \
	  cat $(PLACE_DIR)/bad/check_floorplan.txt; echo "check-floorplan-bad: the renamed spare flop was not caught (exit $$status)"; exit 1; fi; \
	echo "check-floorplan-bad: the renamed spare flop was caught"

# The placed netlist is proved against the RTL in two steps: the synthesized netlist against
# the RTL, then the placed netlist against the synthesized one with registers paired by name.
equivalence-place: equivalence $(PLACED_NETLIST)
	$(EQUIVALENCE) netlist $(SYNTH_NETLIST) $(PLACED_NETLIST) $(EQUIV_DIR)/place

# SIMULATION CHECKS
# Scan shift through every chain of the placed netlist, and four-state runs of the RTL and of
# that netlist (sim-checks).
include tools/checks.mk
include tools/mutants.mk

# CLOCK TREE, ROUTING AND FINISHING
include flow/stages.mk
include flow/si_repair.mk
include flow/clock_vias.mk
include flow/eco_room.mk
include flow/views.mk
include flow/scan_def.mk
include flow/mask_diff.mk

# CLOCK ARRIVALS
# Insertion delay and skew at the port registers and the SRAMs, from the finished database
# with its extracted parasitics, judged by flow/check_clock.py.
CLOCK_TABLE := $(FINISH_DIR)/reports/clock_arrivals.tsv

$(eval $(call content_stamp,clock_report,$(FINAL_DEF) flow/clock_report.tcl $(FUNC_SDC),))
$(CLOCK_TABLE): $(STAMPS)/clock_report.sha
	IN_DB=$(FINAL_DEF:.def=.odb) IN_SPEF=$(FINISH_DIR)/$(TOP).spef SDC=$(FUNC_SDC) OUT_TSV=$@ \
	  $(LAYOUT) flow/clock_report.tcl > $(FINISH_DIR)/clock_report.log 2>&1 || { tail -20 $(FINISH_DIR)/clock_report.log; exit 1; }

check-clock: $(CLOCK_TABLE)
	$(PYTHON) flow/check_clock.py $(CLOCK_TABLE)

# A copy of the table with the first clk_core port register 0.7 ns later at the fast corner must
# be refused. Every pin of a passing table lies within 0.3 ns of the mean, so the moved one can't.
CLOCK_BAD := $(FINISH_DIR)/reports/bad

check-clock-bad: $(CLOCK_TABLE)
	@mkdir -p $(CLOCK_BAD)
	awk -F'\t' -v OFS='\t' '!moved && $$1 == "clk_core" && $$3 == "port" && $$4 == "fast" { $$5 += 0.7; $$6 += 0.7; moved = 1 } 1' \
	  $(CLOCK_TABLE) > $(CLOCK_BAD)/clock_arrivals.tsv
	@status=0; $(PYTHON) flow/check_clock.py $(CLOCK_BAD)/clock_arrivals.tsv > $(CLOCK_BAD)/check_clock.txt 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^check_clock: FAIL: [0-9]* port clock pins of clk_core at fast lie outside the 0.3 ns bound' \
	  $(CLOCK_BAD)/check_clock.txt; then \
	  cat $(CLOCK_BAD)/check_clock.txt; echo "check-clock-bad: the late port register was not refused (exit $$status)"; exit 1; fi; \
	grep '^check_clock: FAIL: ' $(CLOCK_BAD)/check_clock.txt; echo "check-clock-bad: the late port register was refused"

# PICTURE OF THE PLACED LAYOUT
$(eval $(call content_stamp,picture_place,$(PLACED_DEF) flow/picture.tcl,))
$(PLACE_DIR)/placed.png: $(STAMPS)/picture_place.sha
	IN_DEF=$(PLACED_DEF) OUT_PNG=$@ $(PICTURE) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }
	test -s $@

picture-place: $(PLACE_DIR)/placed.png

# BENCH VECTORS
# Each scenario drives the reference model and writes its expected traces into tests/cases.
CASES := workload sweep guard ssb regs ingress reset_core reset_cfg dr1_power dr2_idle dr3_fill dr4_stop

cases:
	for name in $(CASES); do $(PYTHON) tests/gen/$$name.py --lanes $(LANES) || exit 1; done

model-test:
	cd model && $(PYTHON) -m unittest -q

# SIGN-OFF
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

EARLY_DIR ?= build/signoff/early

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(EARLY_DIR)

# WHOLE SIGN-OFF
# Builds the three revisions from the RTL to the GDS and the hand-off views, runs the project's
# own checks on each, then the sign-off command on the base, the placement ECO revision and the
# metal-only ECO revision. The compact derivative follows in its own make (flow/compact.mk), with
# its own checks, its sign-off run and its reliability checks.
signoff: gds picture views check-floorplan check-floorplan-bad check-clock sim-checks equivalence-place eco-room \
  eco-room-bad eco-equivalence eco-equivalence-bad eco-patch-equivalence eco-gds check-frozen eco-sim-checks views-eco \
  eco-metal-patch-equivalence eco-metal-bad eco-metal-gds eco-metal-diff-bad eco-metal-si-check eco-metal-si-hold-bad \
  eco-metal-frozen-bad check-frozen-metal eco-metal-sim-checks views-eco-metal mask-diff mask-diff-bad density \
  views-sim-checks views-scan-bad clock-vias-bad
	@mkdir -p build/signoff && rm -f $(RELIABILITY_FAILED)
	signoff run $(CONFIG) $(SIGNOFF_ARGS) --out build/signoff/full
	$(call reliability_checks,$(TOP))
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/eco
	$(call reliability_checks,$(TOP)-eco)
	signoff run $(ECO_METAL_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/eco_metal
	$(call reliability_checks,$(TOP)-eco-metal)
	$(MAKE) --no-print-directory em-bad crosstalk-bad views-correlate-bad views-sdc-bad views-paths-bad views-model-bad views-spef-bad
	$(MAKE) --no-print-directory compact-gds compact-views compact-check-floorplan compact-equivalence compact-equivalence-final \
	  compact-sim-checks compact-check-clock compact-density power-sources power-sources-bad
	signoff run $(COMPACT_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/compact
	$(call reliability_checks,$(COMPACT_NAME))
	@if [ -s $(RELIABILITY_FAILED) ]; then echo "signoff: reliability checks failed:"; cat $(RELIABILITY_FAILED); exit 1; fi

# RELIABILITY CHECKS
# Electromigration, the crosstalk bounds and the timing models' correlation read what the
# sign-off of a revision wrote, so they run after it. Every revision is checked, and the run
# fails at the end if a check failed that signoff/pending does not list as own:NAME:CHECK. The
# sign-off refuses a NAME:CHECK row that names no check of its own, and takes rows under other
# keys as the project's. SIGNOFF_ARGS can add --record.
RELIABILITY_FAILED := build/signoff/reliability_failed.txt
SIGNOFF_ARGS ?=

define reliability_checks
	@for check in em crosstalk views-correlate views-sdc; do \
	  $(MAKE) --no-print-directory $$check-$(1) && continue; \
	  if grep -q "^own:$(1):$$check[[:space:]]" signoff/pending; then echo "$$check $(1): OPEN, listed in signoff/pending"; \
	  else echo "$$check $(1): FAIL"; echo "$(1):$$check" >> $(RELIABILITY_FAILED); fi; \
	done
endef

# CONTINUOUS INTEGRATION
ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage
	$(MAKE) ci-flow
	$(MAKE) ci-compact

ci-flow: place check-floorplan equivalence-place sim-checks early

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf build/stamps build/synth build/floorplan build/place build/equivalence build/checks build/signoff
include eco/eco.mk
include eco/eco_cases.mk
include eco/eco_layout.mk
include eco/eco_metal.mk
include eco/eco_metal_checks.mk
include flow/density.mk
include flow/em_wires.mk
include flow/em.mk
include flow/crosstalk.mk
include flow/views_correlate.mk
include flow/views_sdc.mk
include flow/compact.mk
include flow/power_sources.mk
