# HAND-OFF VIEWS
# The views are written from the outputs of the finishing stage. VIEWS_FROM can
# name another folder that holds the same files (8_finish.odb, 8_finish.def and
# the GDS), which is then taken as it is. VIEWS_TAG keeps the stamps of such a
# second set apart from the base's.
VIEWS_DIR     ?= build/views
VIEWS_TAG     ?=
VIEWS_FROM    ?= $(FINISH_DIR)
VIEWS_CORNERS ?= slow fast typ
VIEWS_SDC     := constraints/$(TOP)_views.sdc
SHIFT_SDC     := constraints/$(TOP)_shift.sdc
VIEWS_REPORTS := $(VIEWS_DIR)/reports

VIEWS_DB  := $(VIEWS_FROM)/8_finish.odb
VIEWS_DEF := $(VIEWS_FROM)/8_finish.def
VIEWS_GDS := $(VIEWS_FROM)/$(TOP).gds

TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
STA      ?= sta -no_init -no_splash -exit

# The sign-off extracts once with the kit's rules and writes the slow and fast
# corners with the capacitance scaled by these factors. The views follow it.
VIEWS_CAP_SCALE_slow := 1.12
VIEWS_CAP_SCALE_typ  := 1.0
VIEWS_CAP_SCALE_fast := 0.88
VIEWS_CAP_SCALES     := $(foreach corner,$(VIEWS_CORNERS),$(corner) $(VIEWS_CAP_SCALE_$(corner)))

VIEWS_LIBS  := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_SDCS  := $(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).sdc))
VIEWS_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_LIBS) $(VIEWS_DIR)/$(TOP).v \
  $(VIEWS_SPEFS) $(VIEWS_SDCS)

.PHONY: views clean-views

# The finishing stage writes the database together with its DEF.
$(VIEWS_DB): $(VIEWS_DEF)
	@test -s $@

# NETLIST AND PARASITICS
# The router's session writes the netlist and a DEF with the same net names, and
# the open tool extracts that DEF once, as the sign-off does, for every corner's
# SPEF. A single SPEF left by an earlier version of these rules is removed, so
# that no nominal extraction is handed off beside the corners.
$(eval $(call content_stamp,views_$(VIEWS_TAG)netlist,$(VIEWS_DB) flow/views.tcl flow/views_sdc.py flow/views_sdc_extract.tcl,VIEWS_FROM=$(VIEWS_FROM) CAP_SCALES=$(VIEWS_CAP_SCALES)))
$(VIEWS_DIR)/$(TOP).v: $(STAMPS)/views_$(VIEWS_TAG)netlist.sha
	@mkdir -p $(VIEWS_REPORTS)
	rm -f $(VIEWS_DIR)/$(TOP).spef $(VIEWS_REPORTS)/check_spef.txt $(VIEWS_REPORTS)/check_spef.log
	VIEW=netlist IN_DB=$(VIEWS_DB) OUT_NETLIST=$@ OUT_DEF=$(VIEWS_REPORTS)/netlist.def \
	  $(LAYOUT) flow/views.tcl > $(VIEWS_REPORTS)/netlist.log 2>&1 || { tail -20 $(VIEWS_REPORTS)/netlist.log; exit 1; }
	$(PYTHON) flow/views_sdc.py spef --def $(VIEWS_REPORTS)/netlist.def --out $(VIEWS_DIR) --work $(VIEWS_REPORTS)/spef \
	  --tool "$(VIEWS_SDC_TOOL)" --jobs $(THREADS) $(foreach corner,$(VIEWS_CORNERS),--scale $(corner)=$(VIEWS_CAP_SCALE_$(corner))) \
	  > $(VIEWS_REPORTS)/spef.log 2>&1 || { tail -20 $(VIEWS_REPORTS)/spef.log; exit 1; }

$(VIEWS_SPEFS): $(VIEWS_DIR)/$(TOP).v
	@test -s $@

# ABSTRACT
$(eval $(call content_stamp,views_$(VIEWS_TAG)lef,$(VIEWS_DB) flow/views.tcl,VIEWS_FROM=$(VIEWS_FROM)))
$(VIEWS_DIR)/$(TOP).lef: $(STAMPS)/views_$(VIEWS_TAG)lef.sha
	@mkdir -p $(VIEWS_REPORTS)
	VIEW=lef IN_DB=$(VIEWS_DB) OUT_LEF=$@ \
	  $(LAYOUT) flow/views.tcl > $(VIEWS_REPORTS)/lef.log 2>&1 || { tail -20 $(VIEWS_REPORTS)/lef.log; exit 1; }

# TIMING MODELS
# One session for each corner, with that corner's SPEF, writes the model and
# the block's leakage into reports/written, apart from the hand-off files. The
# hand-off model is that one corrected by flow/views_model.py: the writer takes
# the capturing clock's latency off the reset pins' setup arcs, which the
# constraints bound with -ignore_clock_latency, so the step adds the model's
# own maximum insertion of that clock back.
VIEWS_WRITTEN := $(VIEWS_REPORTS)/written

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call content_stamp,views_$(VIEWS_TAG)lib_$(corner),$(VIEWS_DB) \
  $(VIEWS_DIR)/$(TOP)_$(corner).spef flow/views.tcl flow/views_model.py design.json $(VIEWS_SDC) $(FUNC_SDC),VIEWS_FROM=$(VIEWS_FROM) CORNER=$(corner))))
$(VIEWS_DIR)/$(TOP)_%.lib: $(STAMPS)/views_$(VIEWS_TAG)lib_%.sha
	@mkdir -p $(VIEWS_REPORTS) $(VIEWS_WRITTEN)
	VIEW=lib CORNER=$* IN_DB=$(VIEWS_DB) IN_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef SDC=$(VIEWS_SDC) \
	  OUT_LIB=$(VIEWS_WRITTEN)/$(TOP)_$*.lib OUT_LEAKAGE=$(VIEWS_WRITTEN)/$(TOP)_$*.leakage \
	  $(LAYOUT) flow/views.tcl > $(VIEWS_REPORTS)/lib_$*.log 2>&1 || { tail -20 $(VIEWS_REPORTS)/lib_$*.log; exit 1; }
	$(PYTHON) flow/views_model.py correct --written $(VIEWS_WRITTEN)/$(TOP)_$*.lib --leakage $(VIEWS_WRITTEN)/$(TOP)_$*.leakage \
	  --out $@ > $(VIEWS_REPORTS)/model_$*.log 2>&1 || { cat $(VIEWS_REPORTS)/model_$*.log; exit 1; }
	cat $(VIEWS_REPORTS)/model_$*.log

# LAYOUT AND CONSTRAINTS
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# One SDC for each mode and corner, written from the sign-off SDC as plain SDC.
# Its port budgets name the reference register that the sign-off's helper
# takes at that corner, found in a session of the open timer on the layout
# extracted as the sign-off extracts it. The plain copies of the sign-off SDC
# that earlier views held are removed.
VIEWS_SDC_TOOL ?= openroad -no_init -no_splash -threads 1 -exit
VIEWS_SDC_JOBS ?= $(THREADS)

$(eval $(call content_stamp,views_$(VIEWS_TAG)sdc,$(VIEWS_DEF) $(FUNC_SDC) $(SHIFT_SDC) flow/views_sdc.py \
  flow/views_sdc.tcl flow/views_sdc_extract.tcl,VIEWS_FROM=$(VIEWS_FROM) CORNERS=$(VIEWS_CORNERS) CAP_SCALES=$(VIEWS_CAP_SCALES)))
$(firstword $(VIEWS_SDCS)): $(STAMPS)/views_$(VIEWS_TAG)sdc.sha
	@mkdir -p $(VIEWS_REPORTS)
	rm -f $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc
	$(PYTHON) flow/views_sdc.py write --def $(VIEWS_DEF) --out $(VIEWS_DIR) --work $(VIEWS_REPORTS)/sdc \
	  --tool "$(VIEWS_SDC_TOOL)" --jobs $(VIEWS_SDC_JOBS) --corners "$(VIEWS_CORNERS)" \
	  $(foreach corner,$(VIEWS_CORNERS),--scale $(corner)=$(VIEWS_CAP_SCALE_$(corner))) \
	  > $(VIEWS_REPORTS)/sdc.log 2>&1 || { tail -20 $(VIEWS_REPORTS)/sdc.log; exit 1; }

$(filter-out $(firstword $(VIEWS_SDCS)),$(VIEWS_SDCS)): $(firstword $(VIEWS_SDCS))
	@test -s $@

# CHECKS
# The abstract is read back by the router with the kit's technology LEF. The
# timing models, and the netlist with its SPEF, are read by the open timer.
$(VIEWS_REPORTS)/check_lef.txt: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v flow/check_views.tcl
	CHECK=lef REPORT=$@ NETLIST=$(VIEWS_DIR)/$(TOP).v TECH_LEF=$(TECH_LEF) LEF=$(VIEWS_DIR)/$(TOP).lef \
	  $(LAYOUT) flow/check_views.tcl > $(VIEWS_REPORTS)/check_lef.log 2>&1 || { tail -20 $(VIEWS_REPORTS)/check_lef.log; exit 1; }
	tail -1 $@

$(VIEWS_REPORTS)/check_lib.txt: $(VIEWS_LIBS) $(VIEWS_DIR)/$(TOP).v $(VIEWS_SDC) $(FUNC_SDC) design.json flow/check_views.tcl
	CHECK=lib REPORT=$@ NETLIST=$(VIEWS_DIR)/$(TOP).v SDC=$(VIEWS_SDC) \
	  VIEWS="$(foreach corner,$(VIEWS_CORNERS),$(corner) $(VIEWS_DIR)/$(TOP)_$(corner).lib)" \
	  $(STA) flow/check_views.tcl > $(VIEWS_REPORTS)/check_lib.log 2>&1 || { tail -20 $(VIEWS_REPORTS)/check_lib.log; exit 1; }
	tail -1 $@

# Each corner's SPEF is read with the netlist in a session of its own, and its
# capacitance unit must be the corner's scale.
$(VIEWS_REPORTS)/check_spef_%.txt: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_%.spef design.json flow/check_views.tcl
	CHECK=spef REPORT=$@ NETLIST=$(VIEWS_DIR)/$(TOP).v SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef \
	  CAP_SCALE=$(VIEWS_CAP_SCALE_$*) \
	  $(STA) flow/check_views.tcl > $(VIEWS_REPORTS)/check_spef_$*.log 2>&1 || { tail -20 $(VIEWS_REPORTS)/check_spef_$*.log; exit 1; }
	tail -1 $@

# No file handed off may name a path of the machine that built it.
$(VIEWS_REPORTS)/check_paths.txt: $(VIEWS_FILES) flow/views_sdc.py
	$(PYTHON) flow/views_sdc.py paths --views $(VIEWS_DIR) --report $@ > $(VIEWS_REPORTS)/check_paths.log 2>&1 \
	  || { tail -20 $(VIEWS_REPORTS)/check_paths.log; exit 1; }
	tail -1 $@

views: $(VIEWS_FILES) $(VIEWS_REPORTS)/check_lef.txt $(VIEWS_REPORTS)/check_lib.txt \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_REPORTS)/check_spef_$(corner).txt) $(VIEWS_REPORTS)/check_paths.txt

# The typical SPEF read as the slow corner's must be refused for its unit.
.PHONY: views-spef-bad
views-spef-bad: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_typ.spef
	@mkdir -p $(VIEWS_REPORTS)/bad
	@status=0; CHECK=spef REPORT=$(VIEWS_REPORTS)/bad/check_spef.txt NETLIST=$(VIEWS_DIR)/$(TOP).v \
	  SPEF=$(VIEWS_DIR)/$(TOP)_typ.spef CAP_SCALE=$(VIEWS_CAP_SCALE_slow) \
	  $(STA) flow/check_views.tcl > $(VIEWS_REPORTS)/bad/check_spef.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "^fault: .*_typ.spef has C_UNIT 1.0 PF, not $(VIEWS_CAP_SCALE_slow) PF" $(VIEWS_REPORTS)/bad/check_spef.txt; then \
	  tail -20 $(VIEWS_REPORTS)/bad/check_spef.log; echo "views-spef-bad: the typical SPEF passed as the slow one (exit $$status)"; exit 1; fi; \
	echo "views-spef-bad: the typical SPEF was refused as the slow one"

# The correction must refuse a written model whose reset pin has lost its setup
# arcs, and one whose capturing clock has no insertion, so nothing would change.
.PHONY: views-model-bad
views-model-bad: $(VIEWS_DIR)/$(TOP)_slow.lib
	@rm -rf $(VIEWS_REPORTS)/bad/model && mkdir -p $(VIEWS_REPORTS)/bad/model
	@for case in no-setup:rst_cfg_n:'rst_cfg_n has no setup arc to correct' \
	  zero-insertion:clk_core:'the correction of rst_c[a-z]*_n (clk_core) changed nothing'; do \
	  name=$${case%%:*}; rest=$${case#*:}; pin=$${rest%%:*}; expected=$${rest#*:}; \
	  model=$(VIEWS_REPORTS)/bad/model/$$name.lib; log=$(VIEWS_REPORTS)/bad/model/$$name.log; status=0; \
	  $(PYTHON) flow/views_model.py bad --written $(VIEWS_WRITTEN)/$(TOP)_slow.lib --case $$name --pin $$pin --out $$model \
	    > $$log 2>&1 || { cat $$log; echo "views-model-bad: the $$name input was not written"; exit 1; }; \
	  $(PYTHON) flow/views_model.py correct --written $$model --leakage $(VIEWS_WRITTEN)/$(TOP)_slow.leakage \
	    --out $$model.corrected >> $$log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "^views_model: $$expected" $$log; then \
	    cat $$log; echo "views-model-bad: the $$name model was corrected (exit $$status)"; exit 1; fi; \
	  grep -m1 "^views_model: $$expected" $$log; \
	  echo "views-model-bad: the $$name model was refused"; \
	done

clean: clean-views

clean-views:
	rm -rf $(VIEWS_DIR) $(STAMPS)/views_*.sha
