# ECO REVISION
# The patch goes onto a copy of rtl/, so the frozen design keeps building from its own sources.
ifndef PLACED_DEF
$(error eco/eco.mk must be included after the placement rules)
endif

ECO_DIR       := build/eco
ECO_PATCH     := eco/step2_en.patch
ECO_RTL_DIR   := $(ECO_DIR)/rtl
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_FILES))

.PHONY: eco-rtl eco-trial

# PATCHED RTL
# With no fuzz a hunk whose context has moved fails instead of landing on a neighbouring line.
# A make that runs on the patched copy itself (the timing trial, the compact derivative) has
# no rule to remake it.
ifneq ($(filter rtl/%,$(RTL_FILES)),)
$(ECO_RTL_FILES) &: $(RTL_FILES) $(ECO_PATCH)
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp $(RTL_FILES) $(ECO_RTL_DIR)/
	patch --directory=$(ECO_RTL_DIR) --strip=2 --fuzz=0 --batch --no-backup-if-mismatch < $(ECO_PATCH)
endif

eco-rtl: $(ECO_RTL_FILES)

# TIMING TRIAL
# The patched copy runs through the base's own rules and settings up to the stitched placement.
# Only the RTL list and the output folders are changed, so the base's stamps and outputs stay.
TRIAL_DIR    := $(ECO_DIR)/trial
TRIAL_PLACED := $(TRIAL_DIR)/place/5_scan_stitch.def
TRIAL_REPORT := $(TRIAL_DIR)/guard_loop.rpt

TRIAL_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) RTL_FILES="$(ECO_RTL_FILES)" \
  STAMPS=$(TRIAL_DIR)/stamps SYNTH_DIR=$(TRIAL_DIR)/synth FLOOR_DIR=$(TRIAL_DIR)/floorplan PLACE_DIR=$(TRIAL_DIR)/place

# $(call trial_lines,TITLE,PATTERN,FILE)
define trial_lines
	echo '$(1)' >> $(TRIAL_REPORT).new
	grep -h -e '$(2)' $(3) >> $(TRIAL_REPORT).new || { echo "eco-trial: no '$(2)' in $(3)"; exit 1; }
endef

# The report sets the trial beside the base: the worst guard loop path in synthesis, the cell
# counts, the placement summaries and the chains. The trial fails when a section is missing or
# when the guard loop has negative setup slack after detailed placement.
eco-trial: $(ECO_RTL_FILES) $(SYNTH_NETLIST) $(PLACED_DEF)
	$(TRIAL_MAKE) $(TRIAL_PLACED)
	rm -f $(TRIAL_REPORT).new
	$(call trial_lines,BASE SYNTHESIS,slack,$(SYNTH_DIR)/reports/guard_loop.txt)
	$(call trial_lines,,cells\|flops,$(SYNTH_DIR)/cell_count.txt)
	$(call trial_lines,ECO SYNTHESIS,slack,$(TRIAL_DIR)/synth/reports/guard_loop.txt)
	$(call trial_lines,,cells\|flops,$(TRIAL_DIR)/synth/cell_count.txt)
	$(call trial_lines,BASE PLACEMENT,^place: \|^floorplan: core,$(FLOOR_DIR)/1_floorplan.log $(PLACE_DIR)/4_place.log)
	$(call trial_lines,ECO PLACEMENT,^place: \|^floorplan: core,$(TRIAL_DIR)/floorplan/1_floorplan.log $(TRIAL_DIR)/place/4_place.log)
	$(call trial_lines,BASE CHAINS,^scan_stitch: chain,$(PLACE_DIR)/5_scan_stitch.log)
	$(call trial_lines,ECO CHAINS,^scan_stitch: chain,$(TRIAL_DIR)/place/5_scan_stitch.log)
	$(call trial_lines,ECO GUARD LOOP AFTER DETAILED PLACEMENT,,$(TRIAL_DIR)/place/reports/detail_place_guard_loop.rpt)
	mv -f $(TRIAL_REPORT).new $(TRIAL_REPORT)
	awk '/^place: detail_place/ { found = 1; slack = $$(NF - 1) } \
	  END { if (!found) { print "eco-trial: no detailed placement summary"; exit 1 } \
	        print "eco-trial: guard loop slack " slack " ns after detailed placement"; exit (slack < 0) }' \
	  $(TRIAL_DIR)/place/4_place.log

# ECO SYNTHESIS
# The patched copy goes through the base's synthesis script and settings, with its own stamp
# and folder, so the base's netlist and stamps stay as they are.
ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_STAMPS        := $(ECO_DIR)/stamps
ECO_BASE_NETLIST  := $(FINISH_DIR)/$(TOP).v
ECO_PATCH_JSON    := $(ECO_DIR)/patch.json
ECO_PATCH_TOOL     = $(PYTHON) eco/patch.py --base $(ECO_BASE_NETLIST) --new $(ECO_SYNTH_NETLIST)

BASE_STAMPS := $(STAMPS)
STAMPS      := $(ECO_STAMPS)
$(eval $(call content_stamp,eco_synth,$(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC),TOP=$(TOP) LANES=$(LANES)))
$(eval $(call content_stamp,eco_patch,$(ECO_SYNTH_NETLIST) $(ECO_BASE_NETLIST) eco/patch.py,))
STAMPS      := $(BASE_STAMPS)

$(ECO_SYNTH_NETLIST): $(ECO_STAMPS)/eco_synth.sha
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)/reports
	RTL_FILES="$(ECO_RTL_FILES)" SDC=$(FUNC_SDC) NETLIST=$@ STAGE_DIR=$(ECO_SYNTH_DIR)/stages REPORT_DIR=$(ECO_SYNTH_DIR)/reports \
	  $(SYNTHESIZE) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	cp $(ECO_SYNTH_DIR)/reports/cell_count.txt $(ECO_SYNTH_DIR)/cell_count.txt
	cat $(ECO_SYNTH_DIR)/cell_count.txt

# The finished netlist is written by the finishing stage beside its DEF.
$(ECO_BASE_NETLIST): $(FINAL_DEF)

# FUNCTIONAL PATCH
# The patch is the difference between the finished base netlist and the ECO synthesis, with
# base logic reused wherever it computes the same function. The script checks the patched
# netlist against the ECO synthesis by simulation and exits non-zero on any difference, and the
# patched netlist it writes goes to the equivalence tool with the registers paired by name.
$(ECO_PATCH_JSON): $(ECO_STAMPS)/eco_patch.sha
	$(ECO_PATCH_TOOL) --out $@ --summary $(ECO_DIR)/patch.txt --netlist-out $(ECO_DIR)/$(TOP)_patched.v \
	  > $(ECO_DIR)/patch.log 2>&1 || { tail -20 $(ECO_DIR)/patch.log; exit 1; }
	grep -E '^(cells|registers|verification)' $(ECO_DIR)/patch.log

.PHONY: eco-synth eco-patch eco-patch-bad eco-patch-equivalence

eco-synth: $(ECO_SYNTH_NETLIST)

eco-patch: $(ECO_PATCH_JSON)

eco-patch-equivalence: $(ECO_PATCH_JSON)
	$(EQUIVALENCE) netlist $(ECO_SYNTH_NETLIST) $(ECO_DIR)/$(TOP)_patched.v $(ECO_DIR)/equivalence

# The nets of the first two reconnections are swapped, and the check must fail on it.
eco-patch-bad: $(ECO_SYNTH_NETLIST) $(ECO_BASE_NETLIST)
	@mkdir -p $(ECO_DIR)/bad
	$(ECO_PATCH_TOOL) --out $(ECO_DIR)/bad/patch.json --inject-fault > $(ECO_DIR)/bad/patch.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q '^verification FAIL' $(ECO_DIR)/bad/patch.log; then \
	    tail -20 $(ECO_DIR)/bad/patch.log; echo "bad patch not caught (exit $$status): see $(ECO_DIR)/bad/patch.log"; exit 1; fi
	grep -E '^(FAULT|verification FAIL)' $(ECO_DIR)/bad/patch.log

# ECO SYNTHESIS AGAINST THE PATCHED RTL
# The same proof as the base's equivalence target, with the ECO synthesis stages as hints. With
# eco-patch-equivalence (patched netlist against the ECO synthesis) and the sign-off comparison
# of the final ECO netlist against the ECO synthesis, it ties the patched RTL to the routed ECO.
.PHONY: eco-equivalence eco-equivalence-bad

eco-equivalence: $(ECO_SYNTH_NETLIST) $(ECO_RTL_FILES)
	RTL_FILES="$(ECO_RTL_FILES)" $(EQUIVALENCE) rtl $(ECO_SYNTH_NETLIST) $(ECO_SYNTH_DIR)/stages build/equivalence/eco_synth

# The bad input is the patched RTL with the step of two saturating only from 63, so 62 + 2 wraps
# to 0, a fault that the ECO bench also runs. Only a found difference (exit 1) counts as caught.
# The compare fault (>= for >) was tried first and ended with no answer after 8 minutes, because
# the tool finds no relation between the registers without a reset.
ECO_BAD_FAULT   := tests/faults/eco_clamp_62.patch
ECO_BAD_RTL_DIR := $(ECO_DIR)/rtl_clamp_62
ECO_BAD_WORK    := build/equivalence/eco_synth_bad

eco-equivalence-bad: $(ECO_SYNTH_NETLIST) $(ECO_RTL_FILES)
	rm -rf $(ECO_BAD_RTL_DIR)
	mkdir -p $(ECO_BAD_RTL_DIR)
	cp $(ECO_RTL_FILES) $(ECO_BAD_RTL_DIR)/
	patch --directory=$(ECO_BAD_RTL_DIR) --strip=4 --fuzz=0 --batch --no-backup-if-mismatch < $(ECO_BAD_FAULT)
	@status=0; \
	RTL_FILES="$(patsubst $(ECO_RTL_DIR)/%,$(ECO_BAD_RTL_DIR)/%,$(ECO_RTL_FILES))" \
	  $(EQUIVALENCE) rtl $(ECO_SYNTH_NETLIST) $(ECO_SYNTH_DIR)/stages $(ECO_BAD_WORK) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "eco-equivalence-bad: the changed RTL was not refuted (exit $$status)"; exit 1; fi; \
	echo "eco-equivalence-bad: the changed RTL was refuted"

# The room check then also holds the patch's clock model to the leaf that it checks. The patch
# reaches it through the recipe in flow/eco_room.mk, not a target variable, which would pass on
# to this target's prerequisites and replace the RTL patch there.
eco-room: $(ECO_PATCH_JSON)

# The bad input is a copy of the patch whose clock model is the last control register by name,
# which the room check must refuse.
.PHONY: eco-room-bad
eco-room-bad: $(SI_DEF) $(ECO_PATCH_JSON)
	@mkdir -p $(ECO_ROOM_DIR)/bad
	sed -E 's/"clock_like": *"u_backoff\.attack\[0\][^"]*"/"clock_like": "u_backoff.hyst[1]$$_DFFE_PP0P_"/' \
	  $(ECO_PATCH_JSON) > $(ECO_ROOM_DIR)/bad/patch.json
	@status=0; \
	IN_DB=$(SI_DEF:.def=.odb) SDC=$(FUNC_SDC) REPORT_DIR=$(ECO_ROOM_DIR)/bad ECO_PATCH_JSON=$(ECO_ROOM_DIR)/bad/patch.json \
	  $(LAYOUT) flow/eco_room.tcl > $(ECO_ROOM_DIR)/bad/eco_room.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'clock: the patch hangs its register on the leaf of u_backoff.hyst\[1\]' $(ECO_ROOM_DIR)/bad/eco_room.log; then \
	  echo "eco-room-bad: the wrong clock model was not refused (exit $$status)"; exit 1; fi; \
	echo "eco-room-bad: the wrong clock model was refused"
