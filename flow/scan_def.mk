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

.PHONY: views-scan

views-scan: $(VIEWS_SCAN_DEF)
