# TWO-CUT CLOCK VIAS
# Each revision's last routed layout has every single-cut via of its clock nets replaced by a
# two-cut via of the technology LEF wherever one fits the rules against every shape nearby.
# Cells and wires stay as they are. The stage runs after a revision's last routing and before
# its finishing, whose rule check then covers the new vias.
CLOCK_VIAS_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CLOCK_VIAS_ARGS := --tech-lef $(CLOCK_VIAS_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
  --cell-lef $(CLOCK_VIAS_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach macro,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,$(CLOCK_VIAS_KIT)/sg13g2_sram/lef/$(macro).lef)

# $(call clock_vias_stage,STAMP,INPUT_BASE,OUTPUT_BASE,LABEL,KEEP_METAL1_DEF)
# With KEEP_METAL1_DEF a via may only take a Metal1 shape that lies inside the pins and the
# Metal1 of that layout.
define clock_vias_stage
$(eval $(call content_stamp,$(1),$(2).def $(5) flow/clock_vias.py flow/clock_vias.tcl,LABEL=$(4)))
$(3).def: export VIA_PLAN := $(dir $(3))reports/clock_vias_plan.tsv
$(3).def: export VIA_KEPT := $(dir $(3))reports/clock_vias_kept.tsv
$(3).def: $(STAMPS)/$(1).sha $(5)
	@mkdir -p $(dir $(3))reports
	$(PYTHON) flow/clock_vias.py plan --def-in $(2).def $(CLOCK_VIAS_ARGS) $(if $(5),--keep-metal1 $(5)) \
	  --plan $(dir $(3))reports/clock_vias_plan.tsv --kept $(dir $(3))reports/clock_vias_kept.tsv \
	  > $(3)_plan.log 2>&1 || { tail -5 $(3)_plan.log; exit 1; }
	$$(call layout_stage,flow/clock_vias.tcl,$(2),$(3))
	$(PYTHON) flow/clock_vias.py report --def-in $(2).def --def-out $(3).def $(CLOCK_VIAS_ARGS) \
	  --plan $(dir $(3))reports/clock_vias_plan.tsv --kept $(dir $(3))reports/clock_vias_kept.tsv --label $(4) \
	  --out $(dir $(3))reports/clock_vias.rpt > $(3)_report.log 2>&1 || { cat $(3)_report.log; rm -f $(3).def; exit 1; }
	grep -h '^clock_vias: ' $(3)_plan.log $(3).log
	sed -n '3,9p' $(dir $(3))reports/clock_vias.rpt
endef

# BASE
$(eval $(call clock_vias_stage,clock_vias,$(SI_BASE),$(VIAS_BASE),$(TOP)))

.PHONY: clock-vias clock-vias-bad clean-clock-vias

clock-vias: $(VIAS_BASE).def

# BAD INPUTS
# A via that took its first candidate is ringed on its lower layer by a wire of a net of the
# bad input's own, 0.7 um from its centre, which every two-cut via reaches. The stage must keep
# it single and name that net. The plan with the input's own Metal1 as the limit must refuse
# the Via1 candidates that leave the pins and that Metal1.
CLOCK_VIAS_BAD := $(VIAS_DIR)/bad

clock-vias-bad: $(VIAS_BASE).def
	rm -rf $(CLOCK_VIAS_BAD) && mkdir -p $(CLOCK_VIAS_BAD)
	set -- $$(awk -F'\t' '$$2 == "Via2" && $$7 == 1 { print $$1, $$3, $$4; exit }' $(VIAS_DIR)/reports/clock_vias_plan.tsv); \
	  test $$# -eq 3 || { echo "clock-vias-bad: no Via2 took its first candidate"; exit 1; }; \
	  echo "$$1 $$2 $$3" > $(CLOCK_VIAS_BAD)/target.txt; \
	  awk -v x=$$2 -v y=$$3 '/^END NETS/ { \
	    printf "    - clock_vias_bad_ring + ROUTED Metal2 ( %d %d ) ( %d * ) NEW Metal2 ( %d %d ) ( %d * )", x - 800, y - 800, x + 800, x - 800, y + 800, x + 800; \
	    printf " NEW Metal2 ( %d %d ) ( * %d ) NEW Metal2 ( %d %d ) ( * %d ) ;\n", x - 800, y - 800, y + 800, x + 800, y - 800, y + 800 } 1' \
	  $(SI_DEF) > $(CLOCK_VIAS_BAD)/ringed.def
	@set -- $$(cat $(CLOCK_VIAS_BAD)/target.txt); status=0; \
	$(PYTHON) flow/clock_vias.py plan --def-in $(CLOCK_VIAS_BAD)/ringed.def $(CLOCK_VIAS_ARGS) \
	  --plan $(CLOCK_VIAS_BAD)/ringed_plan.tsv --kept $(CLOCK_VIAS_BAD)/ringed_kept.tsv > $(CLOCK_VIAS_BAD)/ringed.log 2>&1 || status=$$?; \
	line=$$(awk -F'\t' -v net=$$1 -v x=$$2 -v y=$$3 '$$1 == net && $$3 == x && $$4 == y' $(CLOCK_VIAS_BAD)/ringed_kept.tsv); \
	if [ $$status -ne 0 ] || ! echo "$$line" | grep -q 'to net clock_vias_bad_ring'; then \
	  tail -5 $(CLOCK_VIAS_BAD)/ringed.log; echo "clock-vias-bad: the ringed via of $$1 was not kept single (exit $$status)"; exit 1; fi; \
	echo "$$line"; echo "clock-vias-bad: the ringed via of $$1 was kept single"
	@status=0; \
	$(PYTHON) flow/clock_vias.py plan --def-in $(SI_DEF) $(CLOCK_VIAS_ARGS) --keep-metal1 $(SI_DEF) \
	  --plan $(CLOCK_VIAS_BAD)/metal1_plan.tsv --kept $(CLOCK_VIAS_BAD)/metal1_kept.tsv > $(CLOCK_VIAS_BAD)/metal1.log 2>&1 || status=$$?; \
	count=$$(grep -c "Metal1 outside the pin and the base's Metal1" $(CLOCK_VIAS_BAD)/metal1_kept.tsv); \
	if [ $$status -ne 0 ] || [ "$$count" -eq 0 ]; then \
	  tail -5 $(CLOCK_VIAS_BAD)/metal1.log; echo "clock-vias-bad: no Via1 was refused for leaving Metal1 (exit $$status)"; exit 1; fi; \
	grep -m 1 "Metal1 outside" $(CLOCK_VIAS_BAD)/metal1_kept.tsv; \
	echo "clock-vias-bad: $$count Via1 vias were kept single for leaving Metal1"

clean: clean-clock-vias

clean-clock-vias:
	rm -rf $(VIAS_DIR) $(STAMPS)/clock_vias.sha
