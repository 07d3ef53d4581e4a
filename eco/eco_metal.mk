# METAL-ONLY ECO REVISION
# The patched RTL is built on the spare cells of the finished base by metal and via changes
# alone. The base's database is read and never written.
ifndef ECO_LAYOUT_DEF
$(error eco/eco_metal.mk must be included after eco/eco_layout.mk)
endif

ECO_METAL_DIR    := build/eco_metal
ECO_METAL_STAMPS := $(ECO_METAL_DIR)/stamps

# The spare types are listed once, in the spare stage's settings.
ECO_METAL_SPARE_MIX   := flow/spare_mix.tcl
ECO_METAL_SPARE_TYPES := $(strip $(shell sed -n '/^set spare_types {/,/}/p' $(ECO_METAL_SPARE_MIX) | sed 's/.*{//; s/}.*//'))
ifeq ($(ECO_METAL_SPARE_TYPES),)
$(error no spare types could be read from $(ECO_METAL_SPARE_MIX))
endif

ECO_METAL_SYNTH_DIR     := $(ECO_METAL_DIR)/synth
ECO_METAL_SYNTH_NETLIST := $(ECO_METAL_SYNTH_DIR)/$(TOP).v
ECO_METAL_PATCH_JSON    := $(ECO_METAL_DIR)/patch.json
ECO_METAL_PATCHED       := $(ECO_METAL_DIR)/$(TOP)_patched.v
ECO_METAL_LAYOUT_DIR    := $(ECO_METAL_DIR)/layout
ECO_METAL_LAYOUT_DEF    := $(ECO_METAL_LAYOUT_DIR)/9_eco_metal.def
ECO_METAL_FINISH_DIR    := $(ECO_METAL_DIR)/finish
ECO_METAL_FINAL_DEF     := $(ECO_METAL_FINISH_DIR)/8_finish.def
ECO_METAL_FINAL_GDS     := $(ECO_METAL_FINISH_DIR)/$(TOP).gds
ECO_METAL_BAD_DIR       := $(ECO_METAL_DIR)/bad
ECO_METAL_SCRIPTS       := eco/metal_eco.tcl eco/metal_procs.tcl eco/spare_assign.py eco/layout_diff.py $(ECO_METAL_SPARE_MIX) flow/outline.tcl
ECO_METAL_SI_DIR        := $(ECO_METAL_DIR)/si
ECO_METAL_SI_BASE       := $(ECO_METAL_SI_DIR)/9_si
ECO_METAL_SI_SCRIPTS    := eco/metal_si.tcl eco/metal_procs.tcl eco/layout_diff.py $(ECO_METAL_SPARE_MIX) flow/outline.tcl
ECO_METAL_VIAS_BASE     := $(ECO_METAL_DIR)/vias/9_vias

BASE_STAMPS := $(STAMPS)
STAMPS      := $(ECO_METAL_STAMPS)
$(eval $(call content_stamp,eco_metal_synth,$(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC),\
  TOP=$(TOP) LANES=$(LANES) SYNTH_CELLS=$(ECO_METAL_SPARE_TYPES)))
$(eval $(call content_stamp,eco_metal_patch,$(ECO_METAL_SYNTH_NETLIST) $(ECO_BASE_NETLIST) eco/patch.py,\
  CELLS=$(ECO_METAL_SPARE_TYPES)))
$(eval $(call content_stamp,eco_metal_layout,$(FINAL_DEF) $(BASE_SPEF) $(ECO_METAL_PATCH_JSON) $(ECO_METAL_SCRIPTS) \
  $(FUNC_SDC) $(LAYOUT_SETTINGS),THREADS=$(THREADS)))
$(eval $(call content_stamp,eco_metal_si,$(ECO_METAL_LAYOUT_DEF) $(FINAL_DEF) $(ECO_METAL_SI_SCRIPTS) flow/si_repair.py \
  flow/crosstalk.py flow/crosstalk.tcl flow/crosstalk_extract.tcl $(SI_REASONS) $(FUNC_SDC) $(LAYOUT_SETTINGS),THREADS=$(THREADS)))
$(eval $(call content_stamp,eco_metal_finish,$(ECO_METAL_VIAS_BASE).def $(FINAL_DEF) flow/finish.tcl eco/layout_diff.py \
  eco/frozen_except.py $(ECO_METAL_CONFIG),THREADS=$(THREADS)))
$(eval $(call content_stamp,eco_metal_gds,$(ECO_METAL_FINAL_DEF) flow/gds.py,))
STAMPS      := $(BASE_STAMPS)

.PHONY: eco-metal-synth eco-metal-patch eco-metal-patch-equivalence eco-metal-layout eco-metal-si eco-metal-si-check \
  eco-metal-si-hold-bad eco-metal-frozen eco-metal-frozen-follow eco-metal-frozen-bad eco-metal-finish eco-metal-gds \
  eco-metal-bad eco-metal-diff-bad clean-eco-metal

# ECO SYNTHESIS FOR SPARES
# The same synthesis as the placement ECO's, with the logic mapped onto the spare types alone.
$(ECO_METAL_SYNTH_NETLIST): $(ECO_METAL_STAMPS)/eco_metal_synth.sha
	rm -rf $(ECO_METAL_SYNTH_DIR)
	mkdir -p $(ECO_METAL_SYNTH_DIR)/reports
	RTL_FILES="$(ECO_RTL_FILES)" SDC=$(FUNC_SDC) NETLIST=$@ STAGE_DIR=$(ECO_METAL_SYNTH_DIR)/stages \
	  REPORT_DIR=$(ECO_METAL_SYNTH_DIR)/reports SYNTH_CELLS="$(ECO_METAL_SPARE_TYPES)" \
	  $(SYNTHESIZE) > $(ECO_METAL_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_METAL_SYNTH_DIR)/synth.log; exit 1; }
	cp $(ECO_METAL_SYNTH_DIR)/reports/cell_count.txt $(ECO_METAL_SYNTH_DIR)/cell_count.txt
	cat $(ECO_METAL_SYNTH_DIR)/cell_count.txt

# FUNCTIONAL PATCH
# Added gates may only take the spare types. The spare fabric of the base is left out of the
# netlist that the patch reads.
$(ECO_METAL_PATCH_JSON): $(ECO_METAL_STAMPS)/eco_metal_patch.sha
	$(PYTHON) eco/patch.py --base $(ECO_BASE_NETLIST) --new $(ECO_METAL_SYNTH_NETLIST) --cells "$(ECO_METAL_SPARE_TYPES)" \
	  --ignore-prefix spare_ --out $@ --summary $(ECO_METAL_DIR)/patch.txt --netlist-out $(ECO_METAL_PATCHED) \
	  > $(ECO_METAL_DIR)/patch.log 2>&1 || { tail -20 $(ECO_METAL_DIR)/patch.log; exit 1; }
	grep -E '^(base .*left out|cells|registers|verification)' $(ECO_METAL_DIR)/patch.log

eco-metal-synth: $(ECO_METAL_SYNTH_NETLIST)

eco-metal-patch: $(ECO_METAL_PATCH_JSON)

# The normal ECO synthesis is the golden netlist, with the registers paired by name.
eco-metal-patch-equivalence: $(ECO_METAL_PATCH_JSON) $(ECO_SYNTH_NETLIST)
	$(EQUIVALENCE) netlist $(ECO_SYNTH_NETLIST) $(ECO_METAL_PATCHED) $(ECO_METAL_DIR)/equivalence

# SPARE LAYOUT
# The stage connects spares, routes the changed nets and checks that no cell was added,
# removed, moved or changed. Its reports go to a reports folder beside its outputs.
$(ECO_METAL_LAYOUT_DEF): private export ECO_PATCH := $(ECO_METAL_PATCH_JSON)
$(ECO_METAL_LAYOUT_DEF): private export IN_SPEF := $(BASE_SPEF)
$(ECO_METAL_LAYOUT_DEF): private export OUT_NETLIST := $(ECO_METAL_LAYOUT_DIR)/$(TOP).v
$(ECO_METAL_LAYOUT_DEF): $(ECO_METAL_STAMPS)/eco_metal_layout.sha
	$(call layout_stage,eco/metal_eco.tcl,$(FINISH_DIR)/8_finish,$(ECO_METAL_LAYOUT_DIR)/9_eco_metal)
	grep -h '^eco-metal: ' $(ECO_METAL_LAYOUT_DIR)/9_eco_metal.log

eco-metal-layout: $(ECO_METAL_LAYOUT_DEF)

# Every guard bank spare is marked as used, so the patch cells of the guard loop find no
# spare in reach. The stage must stop on that, before any routing.
eco-metal-bad: $(ECO_METAL_PATCH_JSON) $(FINAL_DEF) $(BASE_SPEF)
	@mkdir -p $(ECO_METAL_BAD_DIR)/reports
	@status=0; \
	$(LAYOUT_ENV) IN_DB=$(FINISH_DIR)/8_finish.odb IN_DEF=$(FINAL_DEF) IN_SPEF=$(BASE_SPEF) ECO_PATCH=$(ECO_METAL_PATCH_JSON) \
	  ECO_METAL_TAKEN='spare_guard_*' OUT_DB=$(ECO_METAL_BAD_DIR)/9_eco_metal.odb OUT_DEF=$(ECO_METAL_BAD_DIR)/9_eco_metal.def \
	  OUT_NETLIST=$(ECO_METAL_BAD_DIR)/$(TOP).v REPORT_DIR=$(ECO_METAL_BAD_DIR)/reports \
	  $(LAYOUT) eco/metal_eco.tcl > $(ECO_METAL_BAD_DIR)/9_eco_metal.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '^eco-metal: no free spare' $(ECO_METAL_BAD_DIR)/9_eco_metal.log; then \
	  tail -20 $(ECO_METAL_BAD_DIR)/9_eco_metal.log; \
	  echo "eco-metal-bad: the stage did not stop for want of spares (exit $$status)"; exit 1; fi; \
	grep -h -m 1 '^eco-metal: no free spare' $(ECO_METAL_BAD_DIR)/9_eco_metal.log; \
	echo "eco-metal-bad: the stage stopped for want of spares"

# CROSSTALK REPAIR
# The spare layout is bounded as the base is (flow/si_repair.mk) and repaired in up to three
# rounds, each on the layout of the round before, by connections and wires alone: stronger
# spares and bank buffers against the setup bound, twice the spacing on coupled nets of the
# failing paths, bank delay cells against the hold bound. A round whose bounds are met edits
# nothing. The bounds of the last round's layout are the check. Two more rounds gained 0.13 ns
# and used up the bank's delay cells within reach.
# $(call eco_metal_si_round,ROUND,INPUT_BASE,OUTPUT_BASE,TOUCHED_NETS)
define eco_metal_si_round
$(eval $(call si_bound,$(ECO_METAL_SI_DIR)/round$(1),$(2)))
$(3).def: export BOUND_DIR := $(ECO_METAL_SI_DIR)/round$(1)
$(3).def: export ROUND := $(1)
$(3).def: export BASE_DEF := $(FINAL_DEF)
$(3).def: export TOUCHED_IN := $(4)
$(3).def: export OUT_NETLIST := $(3).v
$(3).def: $(ECO_METAL_STAMPS)/eco_metal_si.sha $(ECO_METAL_SI_DIR)/round$(1)/summary.txt
	$$(call layout_stage,eco/metal_si.tcl,$(2),$(3))
	grep -h '^eco-metal-si: ' $(3).log
endef

$(eval $(call eco_metal_si_round,1,$(ECO_METAL_LAYOUT_DIR)/9_eco_metal,$(ECO_METAL_SI_DIR)/9_si_round1,\
  $(ECO_METAL_LAYOUT_DIR)/reports/metal_touched_nets.txt))
$(eval $(call eco_metal_si_round,2,$(ECO_METAL_SI_DIR)/9_si_round1,$(ECO_METAL_SI_DIR)/9_si_round2,\
  $(ECO_METAL_SI_DIR)/reports/9_si_round1_touched_nets.txt))
$(eval $(call eco_metal_si_round,3,$(ECO_METAL_SI_DIR)/9_si_round2,$(ECO_METAL_SI_BASE),\
  $(ECO_METAL_SI_DIR)/reports/9_si_round2_touched_nets.txt))
$(eval $(call si_bound,$(ECO_METAL_SI_DIR)/check,$(ECO_METAL_SI_BASE)))
$(ECO_METAL_SI_DIR)/check/%: override THREADS = 4

eco-metal-si: $(ECO_METAL_SI_BASE).def

eco-metal-si-check: $(ECO_METAL_SI_DIR)/check/summary.txt
	@cat $<

# The bad input is a raised hold margin on the repaired layout's own bounds: every end within
# 0.1 ns of a hold failure then counts as failing, and the round must keep a delay cell.
ECO_METAL_SI_BAD := $(ECO_METAL_BAD_DIR)/si_hold

eco-metal-si-hold-bad: $(ECO_METAL_SI_DIR)/check/summary.txt
	@mkdir -p $(ECO_METAL_SI_BAD)/reports
	@status=0; \
	$(LAYOUT_ENV) IN_DB=$(ECO_METAL_SI_BASE).odb IN_DEF=$(ECO_METAL_SI_BASE).def BOUND_DIR=$(ECO_METAL_SI_DIR)/check ROUND=bad \
	  BASE_DEF=$(FINAL_DEF) TOUCHED_IN=$(ECO_METAL_SI_DIR)/reports/9_si_touched_nets.txt HOLD_MARGIN=$(or $(HOLD_MARGIN),0.1) \
	  DELAY_LIMIT=2 OUT_DB=$(ECO_METAL_SI_BAD)/9_si_bad.odb OUT_DEF=$(ECO_METAL_SI_BAD)/9_si_bad.def \
	  REPORT_DIR=$(ECO_METAL_SI_BAD)/reports $(LAYOUT) eco/metal_si.tcl > $(ECO_METAL_SI_BAD)/9_si_bad.log 2>&1 || status=$$?; \
	grep -h '^eco-metal-si: hold repair kept' $(ECO_METAL_SI_BAD)/9_si_bad.log; \
	if [ $$status -ne 0 ] || ! grep -q '^eco-metal-si: hold repair kept [1-9]' $(ECO_METAL_SI_BAD)/9_si_bad.log; then \
	  tail -5 $(ECO_METAL_SI_BAD)/9_si_bad.log; \
	  echo "eco-metal-si-hold-bad: the round kept no delay cell on the raised hold margin (exit $$status)"; exit 1; fi; \
	grep -h '^  delay ' $(ECO_METAL_SI_BAD)/reports/9_si_bad.rpt; \
	echo "eco-metal-si-hold-bad: the round kept a delay cell on the raised hold margin"

# TWO-CUT CLOCK VIAS
# Only vias whose Metal1 lies inside the pins and the base's own Metal1 are taken, so that
# Metal1 stays the base's.
STAMPS := $(ECO_METAL_STAMPS)
$(eval $(call clock_vias_stage,eco_metal_clock_vias,$(ECO_METAL_SI_BASE),$(ECO_METAL_VIAS_BASE),$(TOP)-eco-metal,$(FINAL_DEF)))
STAMPS := $(BASE_STAMPS)

# FROZEN EXCEPTION
# The sign-off's frozen check excepts the spare flop that becomes step2_en. The stage takes
# the free flop nearest to the ECO leaf's driver, which a changed base can move, so the
# configuration must name the flop of this build.
eco-metal-frozen: $(ECO_METAL_LAYOUT_DEF)
	$(PYTHON) eco/frozen_except.py --config $(ECO_METAL_CONFIG) --report $(ECO_METAL_LAYOUT_DIR)/reports/eco_metal.rpt

eco-metal-frozen-follow: $(ECO_METAL_LAYOUT_DEF)
	$(PYTHON) eco/frozen_except.py --config $(ECO_METAL_CONFIG) --report $(ECO_METAL_LAYOUT_DIR)/reports/eco_metal.rpt --update

# The bad input is a copy of the configuration whose exception names another spare flop.
eco-metal-frozen-bad: $(ECO_METAL_LAYOUT_DEF)
	@mkdir -p $(ECO_METAL_BAD_DIR)
	sed 's/^except = \["spare_[A-Za-z0-9_]*"\]/except = ["spare_guard_leaf_9_9_sdfrbpq_1"]/' $(ECO_METAL_CONFIG) \
	  > $(ECO_METAL_BAD_DIR)/frozen.toml
	@status=0; $(PYTHON) eco/frozen_except.py --config $(ECO_METAL_BAD_DIR)/frozen.toml \
	  --report $(ECO_METAL_LAYOUT_DIR)/reports/eco_metal.rpt > $(ECO_METAL_BAD_DIR)/frozen.txt 2>&1 || status=$$?; \
	cat $(ECO_METAL_BAD_DIR)/frozen.txt; \
	if [ $$status -ne 1 ] || ! grep -q 'exception names spare_guard_leaf_9_9_sdfrbpq_1' $(ECO_METAL_BAD_DIR)/frozen.txt; then \
	  echo "eco-metal-frozen-bad: the stale exception was not refused (exit $$status)"; exit 1; fi; \
	echo "eco-metal-frozen-bad: the stale exception was refused"

# FINISHING
# The base's finishing stage runs on the spare layout. Its filler placement must find no
# free site, so the finished layout is compared cell by cell with the base again.
$(ECO_METAL_FINAL_DEF): private export OUT_NETLIST := $(ECO_METAL_FINISH_DIR)/$(TOP).v
$(ECO_METAL_FINAL_DEF): private export OUT_SPEF := $(ECO_METAL_FINISH_DIR)/$(TOP).spef
$(ECO_METAL_FINAL_DEF): $(ECO_METAL_STAMPS)/eco_metal_finish.sha
	$(PYTHON) eco/frozen_except.py --config $(ECO_METAL_CONFIG) --report $(ECO_METAL_LAYOUT_DIR)/reports/eco_metal.rpt
	$(call layout_stage,flow/finish.tcl,$(ECO_METAL_VIAS_BASE),$(ECO_METAL_FINISH_DIR)/8_finish)
	$(PYTHON) eco/layout_diff.py $(FINAL_DEF) $@ --prefix eco-metal-finish \
	  > $(ECO_METAL_FINISH_DIR)/layout_diff.txt 2>&1 || { cat $(ECO_METAL_FINISH_DIR)/layout_diff.txt; exit 1; }
	cat $(ECO_METAL_FINISH_DIR)/layout_diff.txt

# The bad input is the finished DEF with the first spare inverter moved by one site, which the
# comparison with the base must refuse.
eco-metal-diff-bad: $(ECO_METAL_FINAL_DEF)
	@mkdir -p $(ECO_METAL_BAD_DIR)
	awk '!moved && $$1 == "-" && $$2 ~ /^spare_/ && $$3 == "sg13g2_inv_1" { \
	  for (field = 4; field < NF; field++) if ($$field == "(") { $$(field + 1) += 480; break }; moved = 1 } 1' \
	  $(ECO_METAL_FINAL_DEF) > $(ECO_METAL_BAD_DIR)/moved_spare.def
	@status=0; \
	$(PYTHON) eco/layout_diff.py $(FINAL_DEF) $(ECO_METAL_BAD_DIR)/moved_spare.def --prefix eco-metal-diff-bad \
	  > $(ECO_METAL_BAD_DIR)/layout_diff.txt 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q ' 1 moved or changed against the base' $(ECO_METAL_BAD_DIR)/layout_diff.txt; then \
	  cat $(ECO_METAL_BAD_DIR)/layout_diff.txt; echo "eco-metal-diff-bad: the moved spare was not caught (exit $$status)"; exit 1; fi; \
	grep -h -e '  was' -e '  now' $(ECO_METAL_BAD_DIR)/layout_diff.txt; \
	echo "eco-metal-diff-bad: the moved spare was caught"

$(ECO_METAL_FINAL_GDS): $(ECO_METAL_STAMPS)/eco_metal_gds.sha
	IN_DEF=$(ECO_METAL_FINAL_DEF) OUT_GDS=$@ $(GDS_PYTHON) flow/gds.py > $(ECO_METAL_FINISH_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_METAL_FINISH_DIR)/gds.log; exit 1; }
	tail -1 $(ECO_METAL_FINISH_DIR)/gds.log

eco-metal-finish: $(ECO_METAL_FINAL_DEF)

eco-metal-gds: $(ECO_METAL_FINAL_GDS)

clean: clean-eco-metal

clean-eco-metal:
	rm -rf $(ECO_METAL_DIR)
