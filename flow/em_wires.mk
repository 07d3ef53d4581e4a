# EM OF CLOCK AND SIGNAL WIRES
# $(call em_wires,RUN_DIR,NAME,SECTION_FILE,WORK_DIR) judges the wires and vias near every
# driver of a sign-off run folder and writes the wire section of the EM report. It fails on
# a ratio above 1.0, on a net that can't be matched, and on any missing input.
EM_WIRES_DIR     := build/em
EM_WIRES_THREADS := 4
EM_WIRES_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EM_WIRES_SRAMS   := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
EM_WIRES_TECH    := $(EM_WIRES_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
EM_WIRES_LEFS    := $(EM_WIRES_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(EM_WIRES_SRAMS),$(EM_WIRES_KIT)/sg13g2_sram/lef/$(macro).lef)
# Pin loads take the largest of the three corners. The SRAMs have no fast view at -40 C.
EM_WIRES_LIBS    := \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(EM_WIRES_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib) \
  $(foreach macro,$(EM_WIRES_SRAMS),$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,\
    $(EM_WIRES_KIT)/sg13g2_sram/lib/$(macro)_$(corner).lib))

# The session is held to its own thread count, whatever THREADS the caller has.
EM_WIRES_LAYOUT = $(subst -threads $(THREADS) ,-threads $(EM_WIRES_THREADS) ,$(LAYOUT))

# $(call em_wires_timing,RUN_DIR,WORK_DIR,MODE)
define em_wires_timing
	RUN_DIR=$(1) MODE=$(3) SDC=constraints/$(TOP)_$(3).sdc OUT_TSV=$(2)/timing_$(3).tsv THREADS=$(EM_WIRES_THREADS) \
	  $(EM_WIRES_LAYOUT) flow/em_wires.tcl > $(2)/timing_$(3).log 2>&1 || { tail -20 $(2)/timing_$(3).log; exit 1; }
endef

# $(call em_wires_judge,RUN_DIR,NAME,SECTION_FILE,WORK_DIR)
em_wires_judge = $(PYTHON) flow/em_wires.py --run $(1) --name $(2) --timing $(4)/timing_func.tsv $(4)/timing_shift.tsv \
  --tech-lef $(EM_WIRES_TECH) --cell-lef $(EM_WIRES_LEFS) --liberty $(EM_WIRES_LIBS) --section $(3) --table $(4)/nets.tsv

define em_wires
	@mkdir -p $(4) $(dir $(3))
	rm -f $(3) $(4)/timing_func.tsv $(4)/timing_shift.tsv $(4)/nets.tsv
	$(call em_wires_timing,$(1),$(4),func)
	$(call em_wires_timing,$(1),$(4),shift)
	$(call em_wires_judge,$(1),$(2),$(3),$(4))
endef

# ONE REVISION
EM_WIRES_RUNS := mandevilla_lqm:build/signoff/full mandevilla_lqm-eco:build/signoff/eco \
  mandevilla_lqm-eco-metal:build/signoff/eco_metal mandevilla_lqm-compact:build/signoff/compact

.PHONY: $(foreach run,$(EM_WIRES_RUNS),em-wires-$(word 1,$(subst :, ,$(run)))) em-wires-bad

# The same files as the EM report's own run of the macro.
define em_wires_revision
em-wires-$(1):
	$$(call em_wires,$(2),$(1),$(EM_WIRES_DIR)/$(1)/wires.txt,$(EM_WIRES_DIR)/$(1)/wires)
endef
$(foreach run,$(EM_WIRES_RUNS),$(eval $(call em_wires_revision,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))))))

# BAD INPUTS
# All runs take the base's timing tables. A copy of the base run folder without the workload's
# activity must be refused, and so must one whose slow SPEF lacks clk_core's capacitance. With
# EM_LIMIT_SCALE at 1.05 times the base's worst ratio every net must pass, and at the worst
# clock net's ratio divided by 1.05 that clock net must be refused at 1.05 within the rounding
# of the table's ratio (four places).
EM_WIRES_BAD     := $(EM_WIRES_DIR)/wires_bad
EM_WIRES_BAD_RUN := $(EM_WIRES_BAD)/run
EM_WIRES_BASE    := build/signoff/full

em-wires-bad:
	rm -rf $(EM_WIRES_BAD)
	@mkdir -p $(EM_WIRES_BAD_RUN)/parasitics
	$(call em_wires_timing,$(EM_WIRES_BASE),$(EM_WIRES_BAD),func)
	$(call em_wires_timing,$(EM_WIRES_BASE),$(EM_WIRES_BAD),shift)
	ln -sfn $(abspath $(EM_WIRES_BASE)/layout) $(EM_WIRES_BAD_RUN)/layout
	$(PYTHON) flow/em_wires.py --drop-net $(EM_WIRES_BASE)/parasitics/slow_1p08V_125C.spef \
	  $(EM_WIRES_BAD_RUN)/parasitics/slow_1p08V_125C.spef clk_core
	@status=0; $(call em_wires_judge,$(EM_WIRES_BAD_RUN),activity-bad,$(EM_WIRES_BAD)/activity.txt,$(EM_WIRES_BAD)) \
	  > $(EM_WIRES_BAD)/activity.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^em_wires: FAIL .*activity/activity.tcl is missing or empty' $(EM_WIRES_BAD)/activity.log; then \
	  tail -5 $(EM_WIRES_BAD)/activity.log; echo "em-wires-bad: the missing activity was not refused (exit $$status)"; exit 1; fi; \
	echo "em-wires-bad: the missing activity was refused"
	ln -sfn $(abspath $(EM_WIRES_BASE)/activity) $(EM_WIRES_BAD_RUN)/activity
	@status=0; $(call em_wires_judge,$(EM_WIRES_BAD_RUN),spef-bad,$(EM_WIRES_BAD)/spef.txt,$(EM_WIRES_BAD)) \
	  > $(EM_WIRES_BAD)/spef.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^  clk_core: no capacitance in the SPEF' $(EM_WIRES_BAD)/spef.log; then \
	  tail -5 $(EM_WIRES_BAD)/spef.log; echo "em-wires-bad: the SPEF without clk_core was not refused (exit $$status)"; exit 1; fi; \
	echo "em-wires-bad: the SPEF without clk_core was refused"
	@status=0; $(call em_wires_judge,$(EM_WIRES_BASE),mandevilla_lqm,$(EM_WIRES_BAD)/base.txt,$(EM_WIRES_BAD)) \
	  > $(EM_WIRES_BAD)/base.log 2>&1 || status=$$?; \
	worst=$$(awk -F'\t' 'NR == 2 { print $$14 }' $(EM_WIRES_BAD)/nets.tsv); \
	set -- $$(awk -F'\t' 'NR > 1 && $$2 ~ /^clock/ { print $$1, $$14; exit }' $(EM_WIRES_BAD)/nets.tsv); \
	if [ -z "$$worst" ] || [ $$# -ne 2 ]; then tail -5 $(EM_WIRES_BAD)/base.log; echo "em-wires-bad: no base table"; exit 1; fi; \
	high=$$(awk -v ratio=$$worst 'BEGIN { print ratio * 1.05 }'); \
	low=$$(awk -v ratio=$$2 'BEGIN { print ratio / 1.05 }'); \
	status=0; EM_LIMIT_SCALE=$$high $(call em_wires_judge,$(EM_WIRES_BASE),mandevilla_lqm,$(EM_WIRES_BAD)/scale_high.txt,$(EM_WIRES_BAD)) \
	  > $(EM_WIRES_BAD)/scale_high.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then tail -5 $(EM_WIRES_BAD)/scale_high.log; echo "em-wires-bad: no pass at EM_LIMIT_SCALE $$high"; exit 1; fi; \
	status=0; EM_LIMIT_SCALE=$$low $(call em_wires_judge,$(EM_WIRES_BASE),mandevilla_lqm,$(EM_WIRES_BAD)/scale_low.txt,$(EM_WIRES_BAD)) \
	  > $(EM_WIRES_BAD)/scale_low.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^em_wires: FAIL ' $(EM_WIRES_BAD)/scale_low.log \
	  || ! awk -v net="$$1" '$$1 == "em_wires:" && $$2 == "worst" && $$4 == "net" && $$5 == net && $$7 > 1.049 && $$7 < 1.051 { found = 1 } \
	    END { exit !found }' $(EM_WIRES_BAD)/scale_low.log; then \
	  tail -5 $(EM_WIRES_BAD)/scale_low.log; echo "em-wires-bad: $$1 was not refused at EM_LIMIT_SCALE $$low (exit $$status)"; exit 1; fi; \
	echo "em-wires-bad: all nets passed at EM_LIMIT_SCALE $$high, and $$1 was refused at $$low"
