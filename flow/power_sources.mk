# FEED POINTS
# Each outline's [power] file is written again from that outline's routed DEF and must match the
# committed one, comments aside. The targets read the DEFs as they are and never rebuild them.
POWER_SOURCES_DIR := build/reports/power_sources
POWER_SOURCES     := signoff/$(TOP).power.toml:build/finish/8_finish.def \
  signoff/$(TOP)_compact.power.toml:build/compact/finish/8_finish.def

.PHONY: power-sources power-sources-bad

power-sources:
	@status=0; for pair in $(POWER_SOURCES); do \
	  $(PYTHON) flow/power_sources.py $${pair#*:} --check $${pair%%:*} || status=1; \
	done; exit $$status

# The base outline's file checked against the derivative's DEF must be refused.
power-sources-bad:
	@mkdir -p $(POWER_SOURCES_DIR)
	@status=0; $(PYTHON) flow/power_sources.py build/compact/finish/8_finish.def --check signoff/$(TOP).power.toml \
	  > $(POWER_SOURCES_DIR)/bad.txt 2>&1 || status=$$?; cat $(POWER_SOURCES_DIR)/bad.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^power_sources: FAIL signoff/$(TOP).power.toml differs from the straps of ' \
	  $(POWER_SOURCES_DIR)/bad.txt; then \
	  echo "power-sources-bad: the base's feed points were not refused on the derivative's DEF (exit $$status)"; exit 1; fi; \
	echo "power-sources-bad: the base's feed points were refused on the derivative's DEF"
