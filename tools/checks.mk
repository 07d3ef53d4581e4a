# SIMULATION CHECKS
# Included by the Makefile after the placement rules, whose netlist and chain report these use.
# The ECO revision runs the same targets with SIM_NETLIST, SIM_RTL, CHAIN_REPORT and CHECK_DIR
# set to its own.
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
scan-shift: $(SIM_NETLIST)
	@mkdir -p $(CHECK_DIR)/scan_shift
	$(CHAIN_TOOL) lengths $(CHAIN_REPORT) > $(CHECK_DIR)/scan_shift/lengths.f
	$(call sim_pass,$(CHECK_DIR)/scan_shift/scan_shift.log,SCAN SHIFT,\
	  $(SIMULATE) --top scan_shift_tb $(SCAN_BENCH) $(SIM_NETLIST) $(KIT_MODELS) -f $(CHECK_DIR)/scan_shift/lengths.f)

# Chain 3 is given one flop too many, and a copy of the netlist has the scan inputs of two flops
# in chains 2 and 5 crossed, which keeps both lengths.
scan-shift-bad: $(SIM_NETLIST)
	@mkdir -p $(CHECK_DIR)/scan_shift
	$(CHAIN_TOOL) lengths $(CHAIN_REPORT) --offset 3 1 > $(CHECK_DIR)/scan_shift/lengths_off_by_one.f
	$(call sim_fail,$(CHECK_DIR)/scan_shift/off_by_one.log,SCAN SHIFT,\
	  $(SIMULATE) --top scan_shift_tb $(SCAN_BENCH) $(SIM_NETLIST) $(KIT_MODELS) -f $(CHECK_DIR)/scan_shift/lengths_off_by_one.f)
	$(CHAIN_TOOL) lengths $(CHAIN_REPORT) > $(CHECK_DIR)/scan_shift/lengths.f
	$(CHAIN_TOOL) swap $(CHAIN_REPORT) $(SIM_NETLIST) $(CHECK_DIR)/scan_shift/crossed.v --first 2 500 --second 5 500
	$(call sim_fail,$(CHECK_DIR)/scan_shift/crossed.log,SCAN SHIFT,\
	  $(SIMULATE) --top scan_shift_tb $(SCAN_BENCH) $(CHECK_DIR)/scan_shift/crossed.v $(KIT_MODELS) -f $(CHECK_DIR)/scan_shift/lengths.f)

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
