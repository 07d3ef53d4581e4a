# CLOCK TREE, ROUTING AND FINISHING
# Each stage reads the database of the one before. Its reports go to a
# reports folder beside its outputs.
CTS_DIR    ?= build/cts
ROUTE_DIR  ?= build/route
SI_DIR     ?= build/si
VIAS_DIR   ?= build/vias
FINISH_DIR ?= build/finish

CTS_DEF    := $(CTS_DIR)/6_cts.def
ROUTED_DEF := $(ROUTE_DIR)/7_route.def
SI_BASE    := $(SI_DIR)/7_si
SI_DEF     := $(SI_BASE).def
VIAS_BASE  := $(VIAS_DIR)/7_vias
FINAL_DEF  := $(FINISH_DIR)/8_finish.def
FINAL_GDS  := $(FINISH_DIR)/$(TOP).gds
FINAL_PNG  := $(FINISH_DIR)/$(TOP).png

# KLayout's Python module and an OpenROAD build with its viewer are needed
# for the layout stream and the picture.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE    ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

.PHONY: cts route finish gds picture clean-layout

# The skew check reads the clock arrivals that the tree stage writes.
$(eval $(call content_stamp,cts,$(PLACED_DEF) flow/cts.tcl flow/spare_check.tcl flow/spare_mix.tcl flow/outline.tcl flow/bank_cells.tcl flow/clock_balance.tcl flow/check_skew.py $(FUNC_SDC) $(RESERVE_SDC) design.json $(LAYOUT_SETTINGS),))
$(CTS_DEF): $(STAMPS)/cts.sha
	$(call layout_stage,flow/cts.tcl,$(PLACED_BASE),$(CTS_DIR)/6_cts)
	$(PYTHON) flow/check_skew.py $(CTS_DIR)/reports/cts_latency.tsv design.json > $(CTS_DIR)/reports/check_skew.txt \
	  || { cat $(CTS_DIR)/reports/check_skew.txt; exit 1; }
	tail -1 $(CTS_DIR)/reports/check_skew.txt

$(eval $(call content_stamp,route,$(CTS_DEF) flow/route.tcl flow/reset_bypass.tcl flow/spare_check.tcl flow/spare_mix.tcl flow/outline.tcl flow/compact_routing.tcl flow/bank_cells.tcl $(FUNC_SDC) $(RESERVE_SDC) $(LAYOUT_SETTINGS),))
$(ROUTED_DEF): $(STAMPS)/route.sha
	$(call layout_stage,flow/route.tcl,$(CTS_DIR)/6_cts,$(ROUTE_DIR)/7_route)

$(FINAL_DEF): export OUT_NETLIST := $(FINISH_DIR)/$(TOP).v
$(FINAL_DEF): export OUT_SPEF := $(FINISH_DIR)/$(TOP).spef
# The finishing stage takes the routed base after its crosstalk repair (flow/si_repair.mk) and
# its two-cut clock vias (flow/clock_vias.mk).
$(eval $(call content_stamp,finish,$(VIAS_BASE).def flow/finish.tcl,))
$(FINAL_DEF): $(STAMPS)/finish.sha
	$(call layout_stage,flow/finish.tcl,$(VIAS_BASE),$(FINISH_DIR)/8_finish)

$(eval $(call content_stamp,gds,$(FINAL_DEF) flow/gds.py,))
$(FINAL_GDS): $(STAMPS)/gds.sha
	IN_DEF=$(FINAL_DEF) OUT_GDS=$@ $(GDS_PYTHON) flow/gds.py > $(FINISH_DIR)/gds.log 2>&1 || { tail -20 $(FINISH_DIR)/gds.log; exit 1; }
	tail -1 $(FINISH_DIR)/gds.log

$(eval $(call content_stamp,picture,$(FINAL_DEF) flow/picture.tcl,))
$(FINAL_PNG): $(STAMPS)/picture.sha
	IN_DEF=$(FINAL_DEF) OUT_PNG=$@ $(PICTURE) flow/picture.tcl > $(FINISH_DIR)/picture.log 2>&1 || { tail -20 $(FINISH_DIR)/picture.log; exit 1; }
	test -s $@

cts: $(CTS_DEF)

route: $(ROUTED_DEF)

finish: $(FINAL_DEF)

gds: $(FINAL_GDS)

picture: $(FINAL_PNG)

clean: clean-layout

clean-layout:
	rm -rf $(CTS_DIR) $(ROUTE_DIR) $(SI_DIR) $(FINISH_DIR) $(STAMPS)/cts.sha $(STAMPS)/route.sha $(STAMPS)/si.sha $(STAMPS)/finish.sha \
	  $(STAMPS)/gds.sha $(STAMPS)/picture.sha

# POWER
# power-split gives the sign-off power table by kind of cell. power-estimate gives a quick
# figure for a layout trial: a stage's DEF (POWER_DEF, the tree stage's by default) with the
# pin activities of a sign-off run's power check (POWER_ACTIVITY), placement parasitics and the
# typical corner. It reads above the sign-off figure by about 2% at the tree stage.
POWER_TABLE    ?= build/signoff/full/power/instances.tsv
POWER_DEF      ?= $(CTS_DEF)
POWER_ACTIVITY ?= build/signoff/full/activity/activity.tcl
POWER_DIR      ?= build/power
POWER_ESTIMATE ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

.PHONY: power-split power-estimate

power-split:
	$(PYTHON) flow/power_split.py $(POWER_TABLE)

power-estimate: $(POWER_DEF)
	@mkdir -p $(POWER_DIR)
	IN_DEF=$(POWER_DEF) SDC=$(FUNC_SDC) ACTIVITY=$(POWER_ACTIVITY) OUT_TSV=$(POWER_DIR)/estimate.tsv \
	  $(POWER_ESTIMATE) flow/power_estimate.tcl > $(POWER_DIR)/estimate.log 2>&1 || { tail -20 $(POWER_DIR)/estimate.log; exit 1; }
	$(PYTHON) flow/power_split.py $(POWER_DIR)/estimate.tsv --label "estimate of $(POWER_DEF)"
