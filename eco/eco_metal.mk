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
ECO_METAL_SCRIPTS       := eco/metal_eco.tcl eco/metal_procs.tcl eco/spare_assign.py eco/layout_diff.py $(ECO_METAL_SPARE_MIX)

BASE_STAMPS := $(STAMPS)
STAMPS      := $(ECO_METAL_STAMPS)
$(eval $(call content_stamp,eco_metal_synth,$(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC),\
  TOP=$(TOP) LANES=$(LANES) SYNTH_CELLS=$(ECO_METAL_SPARE_TYPES)))
$(eval $(call content_stamp,eco_metal_patch,$(ECO_METAL_SYNTH_NETLIST) $(ECO_BASE_NETLIST) eco/patch.py,\
  CELLS=$(ECO_METAL_SPARE_TYPES)))
$(eval $(call content_stamp,eco_metal_layout,$(FINAL_DEF) $(BASE_SPEF) $(ECO_METAL_PATCH_JSON) $(ECO_METAL_SCRIPTS) \
  $(FUNC_SDC) $(LAYOUT_SETTINGS),THREADS=$(THREADS)))
$(eval $(call content_stamp,eco_metal_finish,$(ECO_METAL_LAYOUT_DEF) $(FINAL_DEF) flow/finish.tcl eco/layout_diff.py,\
  THREADS=$(THREADS)))
$(eval $(call content_stamp,eco_metal_gds,$(ECO_METAL_FINAL_DEF) flow/gds.py,))
STAMPS      := $(BASE_STAMPS)

.PHONY: eco-metal-synth eco-metal-patch eco-metal-patch-equivalence eco-metal-layout eco-metal-finish eco-metal-gds \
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

# FINISHING
# The base's finishing stage runs on the spare layout. Its filler placement must find no
# free site, so the finished layout is compared cell by cell with the base again.
$(ECO_METAL_FINAL_DEF): private export OUT_NETLIST := $(ECO_METAL_FINISH_DIR)/$(TOP).v
$(ECO_METAL_FINAL_DEF): private export OUT_SPEF := $(ECO_METAL_FINISH_DIR)/$(TOP).spef
$(ECO_METAL_FINAL_DEF): $(ECO_METAL_STAMPS)/eco_metal_finish.sha
	$(call layout_stage,flow/finish.tcl,$(ECO_METAL_LAYOUT_DIR)/9_eco_metal,$(ECO_METAL_FINISH_DIR)/8_finish)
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
