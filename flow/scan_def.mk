# SCAN CHAIN DESCRIPTION
# The views carry the chains as a DEF SCANCHAINS section, traced from the views' netlist from
# each scan input and held to the finished layout's components and pins.
ifndef VIEWS_DIR
$(error flow/scan_def.mk must be included after flow/views.mk)
endif

VIEWS_SCAN_DEF := $(VIEWS_DIR)/$(TOP)_scan.def

$(VIEWS_SCAN_DEF): $(VIEWS_DIR)/$(TOP).v $(VIEWS_DEF) flow/scan_def.py
	@mkdir -p $(VIEWS_REPORTS)
	$(PYTHON) flow/scan_def.py --netlist $(VIEWS_DIR)/$(TOP).v --layout $(VIEWS_DEF) --out $@ \
	  > $(VIEWS_REPORTS)/scan_def.log 2>&1 || { cat $(VIEWS_REPORTS)/scan_def.log; exit 1; }
	cat $(VIEWS_REPORTS)/scan_def.log

views: $(VIEWS_SCAN_DEF)

.PHONY: views-scan views-sim-checks

views-scan: $(VIEWS_SCAN_DEF)

# FINAL NETLIST SIMULATION
# The base's final netlist shifts against its delivered description. Its RTL runs are those of
# sim-checks.
views-sim-checks: $(VIEWS_SCAN_DEF)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift scan-shift-bad four-state-gates \
	  SIM_NETLIST=$(VIEWS_DIR)/$(TOP).v SCAN_DEF=$(VIEWS_SCAN_DEF) CHECK_DIR=build/checks/final

# The trace must refuse a copy of the finished DEF with the first flop of chain 0 renamed, a copy
# of the netlist whose first functional flop takes its scan enable from scan_mode, and one whose
# first functional flop takes it from scan_en through a single inverter.
VIEWS_SCAN_BAD := $(VIEWS_REPORTS)/bad/scan

.PHONY: views-scan-bad

views-scan-bad: $(VIEWS_SCAN_DEF)
	@mkdir -p $(VIEWS_SCAN_BAD)
	flop=$$(awk '/\( IN SCD \)/ { print $$1; exit }' $(VIEWS_SCAN_DEF)); test -n "$$flop" || { echo "views-scan-bad: no flop in $(VIEWS_SCAN_DEF)"; exit 1; }; \
	  awk -v flop="$$flop" '$$1 == "-" && $$2 == flop { $$2 = "renamed_scan_flop" } 1' $(VIEWS_DEF) > $(VIEWS_SCAN_BAD)/renamed.def
	@status=0; $(PYTHON) flow/scan_def.py --netlist $(VIEWS_DIR)/$(TOP).v --layout $(VIEWS_SCAN_BAD)/renamed.def \
	  --out $(VIEWS_SCAN_BAD)/renamed_scan.def > $(VIEWS_SCAN_BAD)/renamed.txt 2>&1 || status=$$?; cat $(VIEWS_SCAN_BAD)/renamed.txt; \
	if [ $$status -eq 0 ] || ! grep -q '^scan_def: .*renamed.def: no component ' $(VIEWS_SCAN_BAD)/renamed.txt; then \
	  echo "views-scan-bad: the renamed flop was not refused (exit $$status)"; exit 1; fi
	awk '!done && /^ sg13g2_sdfrbpq_[12] / && !/ spare_/ { open = 1 } \
	  open && sub(/\.SCE\([^)]*\)/, ".SCE(scan_mode)") { open = 0; done = 1 } 1' $(VIEWS_DIR)/$(TOP).v > $(VIEWS_SCAN_BAD)/enable.v
	@status=0; $(PYTHON) flow/scan_def.py --netlist $(VIEWS_SCAN_BAD)/enable.v --out $(VIEWS_SCAN_BAD)/enable_scan.def \
	  > $(VIEWS_SCAN_BAD)/enable.txt 2>&1 || status=$$?; cat $(VIEWS_SCAN_BAD)/enable.txt; \
	if [ $$status -eq 0 ] || ! grep -q '^scan_def: the scan enable of .* does not come from scan_en' $(VIEWS_SCAN_BAD)/enable.txt; then \
	  echo "views-scan-bad: the scan enable from scan_mode was not refused (exit $$status)"; exit 1; fi
	awk '!done && /^ sg13g2_sdfrbpq_[12] / && !/ spare_/ { open = 1 } \
	  open && sub(/\.SCE\([^)]*\)/, ".SCE(scan_en_inverted)") { open = 0; done = 1 } \
	  /^endmodule/ { print " sg13g2_inv_1 scan_en_inverter (.A(scan_en), .Y(scan_en_inverted));" } 1' \
	  $(VIEWS_DIR)/$(TOP).v > $(VIEWS_SCAN_BAD)/inverted.v
	@status=0; $(PYTHON) flow/scan_def.py --netlist $(VIEWS_SCAN_BAD)/inverted.v --out $(VIEWS_SCAN_BAD)/inverted_scan.def \
	  > $(VIEWS_SCAN_BAD)/inverted.txt 2>&1 || status=$$?; cat $(VIEWS_SCAN_BAD)/inverted.txt; \
	if [ $$status -eq 0 ] || ! grep -q '^scan_def: the scan enable of .* is scan_en inverted' $(VIEWS_SCAN_BAD)/inverted.txt; then \
	  echo "views-scan-bad: the inverted scan enable was not refused (exit $$status)"; exit 1; fi
	@echo "views-scan-bad: the renamed flop and the scan enables from scan_mode and through one inverter were refused"
