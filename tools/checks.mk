# SIMULATION CHECKS
# Included by the Makefile after the placement rules, whose netlist and chain report these use.
# Each revision's final netlist runs the same targets with SIM_NETLIST, SCAN_DEF, SIM_RTL,
# CHAIN_REPORT and CHECK_DIR set to its own.
# Every run is four-state. Netlists start from X with the kit's cell models and no timing, and
# the SRAM views take the kit's behavioural model (FUNCTIONAL), whose words start unknown.
ifndef PLACED_NETLIST
$(error tools/checks.mk must be included after PLACED_NETLIST is set)
endif

CHECK_DIR     ?= build/checks
SIM_NETLIST   ?= $(PLACED_NETLIST)
SIM_RTL       ?= $(RTL_FILES)
SIM_TIME_OUT  := 600
SIMULATE       = timeout $(SIM_TIME_OUT) poppy sim -nospecify +define+FUNCTIONAL --threads 4 --build-threads 4 --seed 1

KIT_LIBS      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS    := $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                 $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                 $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

CHAIN_REPORT  ?= $(PLACE_DIR)/reports/scan_chains.rpt
CHAIN_TOOL    := $(PYTHON) tests/scan/chain_report.py
SCAN_DEF      ?= $(CHECK_DIR)/scan_shift/$(TOP)_scan.def
SCAN_PROBE    := $(PYTHON) tests/scan/scan_probe.py
SCAN_STATES   := $(CHECK_DIR)/scan_shift/chain_states.sv
SCAN_BAD      := $(CHECK_DIR)/scan_shift/bad
SCAN_BENCH    := tests/scan/scan_shift_tb.sv
FOUR_BENCH    := tests/four_state/four_state_tb.sv
EARLY_FULL    := tests/four_state/early_full_fault.sv

# A run passes on exit status 0 with its pass line. A bad-input run passes when the bench
# exits non-zero with its fail line, and the simulator did not stop on its own time-out.
# $(call sim_pass,LOG,WORD,COMMAND)
define sim_pass
	$(3) > $(1) 2>&1 || { tail -25 $(1); echo "$(2) FAIL: see $(1)"; exit 1; }
	grep -q '^$(2) PASS' $(1) || { tail -25 $(1); echo "$(2) FAIL: no pass line in $(1)"; exit 1; }
	grep '^$(2) PASS' $(1)
endef

# $(call sim_fail,LOG,WORD,COMMAND)
define sim_fail
	$(3) > $(1) 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q '^$(2) FAIL' $(1); then \
	    tail -25 $(1); echo "bad input not caught (exit $$status): see $(1)"; exit 1; fi
	grep '^$(2) FAIL' $(1)
endef

.PHONY: sim-checks scan-shift scan-shift-bad four-state four-state-gates four-state-bad

sim-checks: scan-shift scan-shift-bad four-state four-state-gates four-state-bad

# SCAN SHIFT
# A netlist without a delivered chain description gets one traced by the views' script, which
# must also follow the stitching report.
$(CHECK_DIR)/scan_shift/$(TOP)_scan.def: $(SIM_NETLIST) flow/scan_def.py
	@mkdir -p $(dir $@)
	$(PYTHON) flow/scan_def.py --netlist $(SIM_NETLIST) --out $@

scan-shift: $(SIM_NETLIST) $(SCAN_DEF)
	@mkdir -p $(CHECK_DIR)/scan_shift
	$(SCAN_PROBE) probe $(SCAN_DEF) --report $(CHAIN_REPORT) --out $(SCAN_STATES)
	$(call sim_pass,$(CHECK_DIR)/scan_shift/scan_shift.log,SCAN SHIFT,\
	  $(SIMULATE) --top scan_shift_tb $(SCAN_BENCH) $(SCAN_STATES) $(SIM_NETLIST) $(KIT_MODELS))

# The description is copied with positions 400 and 401 of chain 0 swapped, which the stitching
# report and the shift must both refuse. A copy of the netlist has the scan inputs of two flops
# in chains 2 and 5 crossed, which keeps every length.
scan-shift-bad: $(SIM_NETLIST) $(SCAN_DEF)
	@mkdir -p $(SCAN_BAD)
	$(SCAN_PROBE) swap $(SCAN_DEF) --chain 0 --positions 400 401 --out $(SCAN_BAD)/swapped.def
	@status=0; $(SCAN_PROBE) probe $(SCAN_BAD)/swapped.def --report $(CHAIN_REPORT) --out $(SCAN_BAD)/refused.sv \
	  > $(SCAN_BAD)/report.txt 2>&1 || status=$$?; cat $(SCAN_BAD)/report.txt; \
	if [ $$status -eq 0 ] || ! grep -q '^scan_probe: chain 0 position 400 is .*, the stitching report has' $(SCAN_BAD)/report.txt; then \
	  echo "the swapped description passed the stitching report (exit $$status)"; exit 1; fi
	$(SCAN_PROBE) probe $(SCAN_BAD)/swapped.def --out $(SCAN_BAD)/swapped_states.sv
	$(call sim_fail,$(SCAN_BAD)/swapped.log,SCAN SHIFT,\
	  $(SIMULATE) --top scan_shift_tb $(SCAN_BENCH) $(SCAN_BAD)/swapped_states.sv $(SIM_NETLIST) $(KIT_MODELS))
	grep 'chain 0 position 40[01] ' $(SCAN_BAD)/swapped.log || { echo "the swapped flops were not named"; exit 1; }
	$(SCAN_PROBE) probe $(SCAN_DEF) --out $(SCAN_STATES)
	$(CHAIN_TOOL) swap $(CHAIN_REPORT) $(SIM_NETLIST) $(SCAN_BAD)/crossed.v --first 2 500 --second 5 500
	$(call sim_fail,$(SCAN_BAD)/crossed.log,SCAN SHIFT,\
	  $(SIMULATE) --top scan_shift_tb $(SCAN_BENCH) $(SCAN_STATES) $(SCAN_BAD)/crossed.v $(KIT_MODELS))

# FOUR-STATE
four-state: $(SIM_RTL) $(FOUR_BENCH)
	@mkdir -p $(CHECK_DIR)/four_state
	$(call sim_pass,$(CHECK_DIR)/four_state/rtl.log,FOUR-STATE,\
	  $(SIMULATE) --top four_state_tb $(FOUR_BENCH) $(SIM_RTL) $(KIT_MODELS))
	$(call sim_pass,$(CHECK_DIR)/four_state/rtl_window_700.log,FOUR-STATE,\
	  $(SIMULATE) --top four_state_tb $(FOUR_BENCH) $(SIM_RTL) $(KIT_MODELS) +window_first=700)

four-state-gates: $(SIM_NETLIST) $(FOUR_BENCH)
	@mkdir -p $(CHECK_DIR)/four_state
	$(call sim_pass,$(CHECK_DIR)/four_state/netlist.log,FOUR-STATE,\
	  $(SIMULATE) --top four_state_tb $(FOUR_BENCH) $(SIM_NETLIST) $(KIT_MODELS))

four-state-bad: $(SIM_RTL) $(FOUR_BENCH) $(EARLY_FULL) $(SIM_NETLIST)
	@mkdir -p $(CHECK_DIR)/four_state
	$(call sim_fail,$(CHECK_DIR)/four_state/rtl_tap_x.log,FOUR-STATE,\
	  $(SIMULATE) --top four_state_tb $(FOUR_BENCH) $(SIM_RTL) $(KIT_MODELS) +bad=tap_x)
	$(call sim_fail,$(CHECK_DIR)/four_state/rtl_early_full.log,FOUR-STATE,\
	  $(SIMULATE) --top four_state_tb $(FOUR_BENCH) $(EARLY_FULL) $(SIM_RTL) $(KIT_MODELS) +window_first=700)
	$(call sim_fail,$(CHECK_DIR)/four_state/netlist_tap_x.log,FOUR-STATE,\
	  $(SIMULATE) --top four_state_tb $(FOUR_BENCH) $(SIM_NETLIST) $(KIT_MODELS) +bad=tap_x)
