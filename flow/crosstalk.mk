# CROSSTALK BOUNDS
# Setup and hold of each signed-off revision with every coupling scaled against the victim,
# read from the sign-off's run folders and never written into them. The router cannot read the
# sign-off's database, so the extraction runs in the open tool that wrote it, on that database.
CROSSTALK_DIR     := build/crosstalk
CROSSTALK_REPORTS := build/reports/crosstalk
CROSSTALK_REASONS := flow/crosstalk_reasons.txt
CROSSTALK_NAMES   := mandevilla_lqm mandevilla_lqm-eco mandevilla_lqm-eco-metal mandevilla_lqm-compact
CROSSTALK_EXTRACT  = openroad -no_init -no_splash -threads $(THREADS) -exit
CROSSTALK_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(mode)_$(corner)))
CROSSTALK_BASE_RUN := build/signoff/full

crosstalk_run_mandevilla_lqm           := build/signoff/full
crosstalk_run_mandevilla_lqm-eco       := build/signoff/eco
crosstalk_run_mandevilla_lqm-eco-metal := build/signoff/eco_metal
crosstalk_run_mandevilla_lqm-compact   := build/signoff/compact

# The report marks the cells that a revision adds to its base. The derivative is laid out from its
# own synthesis, so it is its own base.
crosstalk_base_mandevilla_lqm-compact  := build/signoff/compact

# Every run of this analysis takes four threads, whatever the rest of the flow uses.
$(CROSSTALK_DIR)/%: override THREADS = 4
$(CROSSTALK_REPORTS)/%: override THREADS = 4

.PHONY: crosstalk crosstalk-bad $(addprefix crosstalk-,$(CROSSTALK_NAMES)) clean-crosstalk

# $(call crosstalk_revision,NAME)
define crosstalk_revision
$(CROSSTALK_DIR)/$(1)/inputs/signoff.json: flow/crosstalk.py $(addprefix $(crosstalk_run_$(1))/,report.json layout/final.odb \
  layout/final.def $(foreach session,$(CROSSTALK_SESSIONS),timing/$(firstword $(subst _, ,$(session)))/$(subst $(firstword $(subst _, ,$(session)))_,,$(session))/sta.tsv))
	@mkdir -p $$(dir $$@)
	$(PYTHON) flow/crosstalk.py prepare --run $(crosstalk_run_$(1)) --dir $(CROSSTALK_DIR)/$(1)

$(CROSSTALK_DIR)/$(1)/parasitics.spef: $(CROSSTALK_DIR)/$(1)/inputs/signoff.json flow/crosstalk_extract.tcl
	INPUTS=$(CROSSTALK_DIR)/$(1)/inputs/extract.tcl OUT_SPEF=$$@ \
	  $$(CROSSTALK_EXTRACT) flow/crosstalk_extract.tcl > $(CROSSTALK_DIR)/$(1)/extract.log 2>&1 \
	  || { tail -20 $(CROSSTALK_DIR)/$(1)/extract.log; exit 1; }

$(CROSSTALK_DIR)/$(1)/extraction.json: $(CROSSTALK_DIR)/$(1)/parasitics.spef flow/crosstalk.py
	$(PYTHON) flow/crosstalk.py corners --dir $(CROSSTALK_DIR)/$(1)

$(CROSSTALK_DIR)/$(1)/%/nominal_summary.tsv: $(CROSSTALK_DIR)/$(1)/extraction.json flow/crosstalk.tcl \
  constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc
	@mkdir -p $$(dir $$@)
	STEP=nominal INPUTS=$(CROSSTALK_DIR)/$(1)/inputs/$$*.tcl OUT_DIR=$$(dir $$@) ROOT=$$(CURDIR) \
	  SPEF=$(CROSSTALK_DIR)/$(1)/nominal_$$(subst $$(firstword $$(subst _, ,$$*))_,,$$*).spef \
	  $$(LAYOUT) flow/crosstalk.tcl > $$(dir $$@)nominal.log 2>&1 || { tail -20 $$(dir $$@)nominal.log; exit 1; }

$(CROSSTALK_DIR)/$(1)/factors_first.txt: $(foreach session,$(CROSSTALK_SESSIONS),$(CROSSTALK_DIR)/$(1)/$(session)/nominal_summary.tsv) \
  $(CROSSTALK_REASONS)
	$(PYTHON) flow/crosstalk.py factors --step first --dir $(CROSSTALK_DIR)/$(1) --reasons $(CROSSTALK_REASONS)

$(CROSSTALK_DIR)/$(1)/%/first_summary.tsv: $(CROSSTALK_DIR)/$(1)/factors_first.txt
	STEP=first INPUTS=$(CROSSTALK_DIR)/$(1)/inputs/$$*.tcl OUT_DIR=$$(dir $$@) ROOT=$$(CURDIR) \
	  SPEF=$(CROSSTALK_DIR)/$(1)/nominal_$$(subst $$(firstword $$(subst _, ,$$*))_,,$$*).spef \
	  SETUP_SPEF=$$(dir $$@)setup_first.spef HOLD_SPEF=$$(dir $$@)hold_first.spef \
	  $$(LAYOUT) flow/crosstalk.tcl > $$(dir $$@)first.log 2>&1 || { tail -20 $$(dir $$@)first.log; exit 1; }

$(CROSSTALK_DIR)/$(1)/factors_final.txt: $(foreach session,$(CROSSTALK_SESSIONS),$(CROSSTALK_DIR)/$(1)/$(session)/first_summary.tsv)
	$(PYTHON) flow/crosstalk.py factors --step final --dir $(CROSSTALK_DIR)/$(1) --reasons $(CROSSTALK_REASONS)

$(CROSSTALK_DIR)/$(1)/%/bound_summary.tsv: $(CROSSTALK_DIR)/$(1)/factors_final.txt
	STEP=bound INPUTS=$(CROSSTALK_DIR)/$(1)/inputs/$$*.tcl OUT_DIR=$$(dir $$@) ROOT=$$(CURDIR) \
	  SPEF=$(CROSSTALK_DIR)/$(1)/nominal_$$(subst $$(firstword $$(subst _, ,$$*))_,,$$*).spef \
	  SETUP_SPEF=$$(dir $$@)setup.spef HOLD_SPEF=$$(dir $$@)hold.spef \
	  $$(LAYOUT) flow/crosstalk.tcl > $$(dir $$@)bound.log 2>&1 || { tail -20 $$(dir $$@)bound.log; exit 1; }

# The report is kept when the analysis fails, so that all three revisions are reported.
# Only a verdict of PASS passes the revision's target.
$(CROSSTALK_REPORTS)/$(1).txt: $(foreach session,$(CROSSTALK_SESSIONS),$(CROSSTALK_DIR)/$(1)/$(session)/bound_summary.tsv) \
  $(CROSSTALK_REASONS) flow/crosstalk.py
	@mkdir -p $$(dir $$@)
	@status=0; $(PYTHON) flow/crosstalk.py report --dir $(CROSSTALK_DIR)/$(1) --name $(1) \
	  --base $(or $(crosstalk_base_$(1)),$(CROSSTALK_BASE_RUN)) --reasons $(CROSSTALK_REASONS) --out $$@ || status=$$$$?; \
	if [ $$$$status -gt 1 ]; then rm -f $$@; exit $$$$status; fi

crosstalk-$(1): $(CROSSTALK_REPORTS)/$(1).txt
	@grep -h '^crosstalk: ' $$< | head -12
	@grep -q '^crosstalk: PASS' $$<
endef

$(foreach name,$(CROSSTALK_NAMES),$(eval $(call crosstalk_revision,$(name))))

crosstalk: $(foreach name,$(CROSSTALK_NAMES),$(CROSSTALK_REPORTS)/$(name).txt)
	@grep -h '^crosstalk: \(PASS\|FAIL\) mandevilla' $^
	@! grep -q '^crosstalk: FAIL' $^

# BAD INPUTS
# Two inputs that the analysis must refuse, on the base's nominal runs at the slow corner in
# functional mode: bound parasitics written with every factor at 1, which must show as a bound
# that did not take effect, and a list that calls a switching net constant.
CROSSTALK_BAD     := $(CROSSTALK_DIR)/bad
CROSSTALK_BAD_RUN := func_slow_1p08V_125C

crosstalk-bad: override THREADS = 4

crosstalk-bad: $(CROSSTALK_DIR)/mandevilla_lqm/factors_final.txt
	rm -rf $(CROSSTALK_BAD)
	mkdir -p $(CROSSTALK_BAD)/$(CROSSTALK_BAD_RUN)
	cp -r $(CROSSTALK_DIR)/mandevilla_lqm/inputs $(CROSSTALK_DIR)/mandevilla_lqm/extract.log \
	  $(CROSSTALK_DIR)/mandevilla_lqm/extraction.json $(CROSSTALK_DIR)/mandevilla_lqm/factors_first.txt $(CROSSTALK_BAD)/
	ln -s ../mandevilla_lqm/parasitics.spef $(CROSSTALK_BAD)/parasitics.spef
	cp $(CROSSTALK_DIR)/mandevilla_lqm/$(CROSSTALK_BAD_RUN)/nominal_* $(CROSSTALK_DIR)/mandevilla_lqm/$(CROSSTALK_BAD_RUN)/first_* \
	  $(CROSSTALK_BAD)/$(CROSSTALK_BAD_RUN)/
	$(PYTHON) flow/crosstalk.py factors --step final --dir $(CROSSTALK_BAD) --reasons $(CROSSTALK_REASONS) \
	  --sessions $(CROSSTALK_BAD_RUN) --unscaled > $(CROSSTALK_BAD)/factors.log 2>&1 || { cat $(CROSSTALK_BAD)/factors.log; exit 1; }
	STEP=bound INPUTS=$(CROSSTALK_BAD)/inputs/$(CROSSTALK_BAD_RUN).tcl OUT_DIR=$(CROSSTALK_BAD)/$(CROSSTALK_BAD_RUN) ROOT=$(CURDIR) \
	  SPEF=$(CROSSTALK_DIR)/mandevilla_lqm/nominal_slow_1p08V_125C.spef \
	  SETUP_SPEF=$(CROSSTALK_BAD)/$(CROSSTALK_BAD_RUN)/setup.spef HOLD_SPEF=$(CROSSTALK_BAD)/$(CROSSTALK_BAD_RUN)/hold.spef \
	  $(LAYOUT) flow/crosstalk.tcl > $(CROSSTALK_BAD)/bound.log 2>&1 || { tail -20 $(CROSSTALK_BAD)/bound.log; exit 1; }
	@status=0; $(PYTHON) flow/crosstalk.py report --dir $(CROSSTALK_BAD) --name mandevilla_lqm --base $(CROSSTALK_BASE_RUN) \
	  --reasons $(CROSSTALK_REASONS) --sessions $(CROSSTALK_BAD_RUN) --out $(CROSSTALK_BAD)/unscaled.txt \
	  > $(CROSSTALK_BAD)/unscaled.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^crosstalk: FAIL $(CROSSTALK_BAD_RUN): the setup bound did not take effect' $(CROSSTALK_BAD)/unscaled.txt; then \
	  cat $(CROSSTALK_BAD)/unscaled.log; echo "crosstalk-bad: the unscaled bound was not refused (exit $$status)"; exit 1; fi; \
	grep -h 'did not take effect' $(CROSSTALK_BAD)/unscaled.txt; echo "crosstalk-bad: the unscaled bound was refused"
	{ cat $(CROSSTALK_REASONS); echo 'func u_backoff.env[0] constant The envelope register is taken for a constant.'; } \
	  > $(CROSSTALK_BAD)/reasons.txt
	@status=0; $(PYTHON) flow/crosstalk.py factors --step final --dir $(CROSSTALK_BAD) --reasons $(CROSSTALK_BAD)/reasons.txt \
	  --sessions $(CROSSTALK_BAD_RUN) > $(CROSSTALK_BAD)/constant.log 2>&1 || status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q 'is listed as constant, but the timer finds it switching in func' $(CROSSTALK_BAD)/constant.log; then \
	  cat $(CROSSTALK_BAD)/constant.log; echo "crosstalk-bad: the false constant was not refused (exit $$status)"; exit 1; fi; \
	grep -h 'listed as constant' $(CROSSTALK_BAD)/constant.log; echo "crosstalk-bad: the false constant was refused"

clean: clean-crosstalk

clean-crosstalk:
	rm -rf $(CROSSTALK_DIR) $(CROSSTALK_REPORTS)
