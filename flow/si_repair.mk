# CROSSTALK REPAIR
# The routed base is extracted with every coupling kept, bounded as the crosstalk analysis does
# in functional mode at each corner, and repaired against those bounds before finishing. The
# same steps on the repaired layout give the check.
SI_REASONS := flow/crosstalk_reasons.txt
SI_SESSIONS := func_slow_1p08V_125C func_typ_1p20V_25C func_fast_1p32V_m40C

# The extraction runs in the open tool, as the sign-off's does, because the router's own
# extraction finds about twice the coupling. The rounds run at the flow's thread count; the
# check of the result is analysis and takes four threads.
$(SI_DIR)/check/%: override THREADS = 4

.PHONY: si-repair si-check si-check-bad clean-si

# The rounds' own steps follow the analysis scripts by content, as the stages do, so that a new
# checkout or a copied build folder doesn't repeat them.
$(eval $(call content_stamp,si_scripts,flow/si_repair.py flow/crosstalk_extract.tcl flow/crosstalk.tcl $(FUNC_SDC) $(SI_REASONS),))

# $(call si_bound,DIR,LAYOUT_BASE)
define si_bound
$(1)/inputs/signoff.json: $(2).def $(STAMPS)/si_scripts.sha
	@mkdir -p $$(dir $$@)
	$(PYTHON) flow/si_repair.py inputs --layout $(2) --dir $(1)

$(1)/parasitics.spef: $(1)/inputs/signoff.json
	INPUTS=$(1)/inputs/extract.tcl OUT_SPEF=$$@ \
	  $$(CROSSTALK_EXTRACT) flow/crosstalk_extract.tcl > $(1)/extract.log 2>&1 \
	  || { tail -20 $(1)/extract.log; exit 1; }

$(1)/nominal.done: $(1)/parasitics.spef
	$(PYTHON) flow/si_repair.py corners --dir $(1)
	touch $$@

$(1)/%/nominal_summary.tsv: $(1)/nominal.done
	@mkdir -p $$(dir $$@)
	STEP=nominal INPUTS=$(1)/inputs/$$*.tcl OUT_DIR=$$(dir $$@) ROOT=$$(CURDIR) \
	  SPEF=$(1)/nominal_$$(subst func_,,$$*).spef \
	  $$(LAYOUT) flow/crosstalk.tcl > $$(dir $$@)nominal.log 2>&1 || { tail -20 $$(dir $$@)nominal.log; exit 1; }

$(1)/factors_first.txt: $(foreach session,$(SI_SESSIONS),$(1)/$(session)/nominal_summary.tsv)
	$(PYTHON) flow/si_repair.py factors --step first --dir $(1) --reasons $(SI_REASONS)

$(1)/%/first_summary.tsv: $(1)/factors_first.txt
	STEP=first INPUTS=$(1)/inputs/$$*.tcl OUT_DIR=$$(dir $$@) ROOT=$$(CURDIR) \
	  SPEF=$(1)/nominal_$$(subst func_,,$$*).spef \
	  SETUP_SPEF=$$(dir $$@)setup_first.spef HOLD_SPEF=$$(dir $$@)hold_first.spef \
	  $$(LAYOUT) flow/crosstalk.tcl > $$(dir $$@)first.log 2>&1 || { tail -20 $$(dir $$@)first.log; exit 1; }

$(1)/factors_final.txt: $(foreach session,$(SI_SESSIONS),$(1)/$(session)/first_summary.tsv)
	$(PYTHON) flow/si_repair.py factors --step final --dir $(1) --reasons $(SI_REASONS)

$(1)/%/bound_summary.tsv: $(1)/factors_final.txt
	STEP=bound INPUTS=$(1)/inputs/$$*.tcl OUT_DIR=$$(dir $$@) ROOT=$$(CURDIR) \
	  SPEF=$(1)/nominal_$$(subst func_,,$$*).spef \
	  SETUP_SPEF=$$(dir $$@)setup.spef HOLD_SPEF=$$(dir $$@)hold.spef \
	  $$(LAYOUT) flow/crosstalk.tcl > $$(dir $$@)bound.log 2>&1 || { tail -20 $$(dir $$@)bound.log; exit 1; }

$(1)/summary.txt: $(foreach session,$(SI_SESSIONS),$(1)/$(session)/bound_summary.tsv)
	$(PYTHON) flow/si_repair.py summary --dir $(1) --label $(2) --out $$@
endef

# Four rounds, each bounded on the layout that the round before wrote. A round times the nets
# that it adds on estimates without their coupling, which the next round then sees.
$(eval $(call content_stamp,si,$(ROUTED_DEF) flow/si_repair.tcl flow/reset_bypass.tcl flow/si_repair.py flow/crosstalk.py flow/crosstalk.tcl \
  flow/crosstalk_extract.tcl flow/spare_check.tcl flow/spare_mix.tcl flow/outline.tcl flow/compact_routing.tcl flow/bank_cells.tcl $(SI_REASONS) $(FUNC_SDC) $(LAYOUT_SETTINGS),THREADS=$(THREADS) SI_SPACING_COUNT=$(SI_SPACING_COUNT) SI_SPACING_ROUNDS=$(SI_SPACING_ROUNDS)))

# $(call si_round,STAMP,DIR,ROUND,INPUT_BASE,OUTPUT_BASE)
define si_round
$(eval $(call si_bound,$(2)/round$(3),$(4)))
$(5).def: export BOUND_DIR := $(2)/round$(3)
$(5).def: export SI_ROUND := $(3)
$(5).def: $(STAMPS)/$(1).sha $(2)/round$(3)/factors_final.txt
	$$(call layout_stage,flow/si_repair.tcl,$(4),$(5))
	grep -h '^si_repair: ' $(5).log
endef

# $(call si_stage,STAMP,DIR,INPUT_BASE,OUTPUT_BASE)
define si_stage
$(eval $(call si_round,$(1),$(2),1,$(3),$(2)/7_si_round1))
$(eval $(call si_round,$(1),$(2),2,$(2)/7_si_round1,$(2)/7_si_round2))
$(eval $(call si_round,$(1),$(2),3,$(2)/7_si_round2,$(2)/7_si_round3))
$(eval $(call si_round,$(1),$(2),4,$(2)/7_si_round3,$(4)))
$(eval $(call si_bound,$(2)/check,$(4)))
endef

$(eval $(call si_stage,si,$(SI_DIR),$(ROUTE_DIR)/7_route,$(SI_BASE)))

si-repair: $(SI_DEF)

si-check: $(foreach round,1 2 3 4,$(SI_DIR)/round$(round)/summary.txt) $(SI_DIR)/check/summary.txt
	@cat $(SI_DIR)/check/summary.txt

# BAD INPUT
# The check's summaries with the bound's setup line taken out of one session must be refused.
SI_BAD := $(SI_DIR)/bad

si-check-bad: $(SI_DIR)/check/summary.txt
	rm -rf $(SI_BAD)
	mkdir -p $(SI_BAD)
	for session in $(SI_SESSIONS); do mkdir -p $(SI_BAD)/$$session; cp $(SI_DIR)/check/$$session/bound_summary.tsv $(SI_BAD)/$$session/; done
	grep -v '^bound	wns	max' $(SI_DIR)/check/func_slow_1p08V_125C/bound_summary.tsv > $(SI_BAD)/func_slow_1p08V_125C/bound_summary.tsv
	@status=0; $(PYTHON) flow/si_repair.py summary --dir $(SI_BAD) --label bad --out $(SI_BAD)/summary.txt \
	  > $(SI_BAD)/summary.log 2>&1 || status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q 'has no bound wns max line' $(SI_BAD)/summary.log; then \
	  cat $(SI_BAD)/summary.log; echo "si-check-bad: the incomplete summary was not refused (exit $$status)"; exit 1; fi; \
	echo "si-check-bad: the incomplete summary was refused"

clean: clean-si

clean-si:
	rm -rf $(SI_DIR) $(STAMPS)/si.sha
