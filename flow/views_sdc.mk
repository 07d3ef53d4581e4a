# DELIVERED CONSTRAINTS AGAINST THE SIGN-OFF
# Each revision's delivered SDC of every mode and corner is timed beside the
# sign-off SDC, on the netlist, Liberty and parasitics of that revision's own
# sign-off run. The targets read the views and the run as they are and never
# rebuild either, so a missing file fails the check.
VIEWS_SDC_DIR := build/reports/views-sdc

.PHONY: views-sdc views-sdc-bad views-paths-bad

# $(call views_sdc,NAME,VIEWS,RUN)
define views_sdc
.PHONY: views-sdc-$(1)
views-sdc-$(1):
	@mkdir -p $(VIEWS_SDC_DIR)
	$(PYTHON) flow/views_sdc.py check --name $(1) --views $(2) --run $(3) --work $(VIEWS_SDC_DIR)/$(1) \
	  --report $(VIEWS_SDC_DIR)/$(1).txt --sta "$(STA)" --jobs $(THREADS) > $(VIEWS_SDC_DIR)/$(1).log 2>&1 \
	  || { tail -30 $(VIEWS_SDC_DIR)/$(1).log; exit 1; }
	tail -1 $(VIEWS_SDC_DIR)/$(1).txt

views-sdc: views-sdc-$(1)
endef

$(eval $(call views_sdc,$(TOP),build/views,build/signoff/full))
$(eval $(call views_sdc,$(TOP)-eco,build/eco/views,build/signoff/eco))
$(eval $(call views_sdc,$(TOP)-eco-metal,build/eco_metal/views,build/signoff/eco_metal))
$(eval $(call views_sdc,$(TOP)-compact,build/compact/views,build/signoff/compact))

# BAD INPUTS
# The base's slow functional SDC is checked twice more: with the maximum input
# delay of the DFE inputs raised from 2.9 to 3.0 ns, and with the helper's
# source line of the sign-off SDC put back at its top. The copies are made here
# and never reach the views. The raised delay must show as 100 ps within the
# check's 1 ps, since the check's own session can take another reference
# register than the sign-off's (100.069 ps on the base of release 1.6).
VIEWS_SDC_BAD  := $(VIEWS_SDC_DIR)/bad
VIEWS_SDC_BASE := build/views/$(TOP)_func_slow.sdc

views-sdc-bad:
	@rm -rf $(VIEWS_SDC_BAD)/delayed* $(VIEWS_SDC_BAD)/helper*
	@mkdir -p $(VIEWS_SDC_BAD)
	sed '0,/^\(set_input_delay .* -max \)2\.9 /s//\13.0 /' $(VIEWS_SDC_BASE) > $(VIEWS_SDC_BAD)/delayed.sdc
	@! cmp -s $(VIEWS_SDC_BASE) $(VIEWS_SDC_BAD)/delayed.sdc || { echo "views-sdc-bad: no input delay of 2.9 ns to raise"; exit 1; }
	{ grep -m1 '^source ' $(FUNC_SDC) && cat $(VIEWS_SDC_BASE); } > $(VIEWS_SDC_BAD)/helper.sdc
	@for case in delayed helper; do \
	  status=0; \
	  $(PYTHON) flow/views_sdc.py check --name $(TOP)-$$case --views build/views --run build/signoff/full \
	    --work $(VIEWS_SDC_BAD)/$$case --report $(VIEWS_SDC_BAD)/$$case.txt --sta "$(STA)" --jobs $(THREADS) \
	    --modes func --corners slow --delivered func_slow=$(VIEWS_SDC_BAD)/$$case.sdc > $(VIEWS_SDC_BAD)/$$case.log 2>&1 \
	    || status=$$?; \
	  case $$case in \
	    delayed) expected='slow func: [0-9]* figures differ by more than 1 ps, worst \(99\|100\)\.[0-9]* ps on the setup slack of dfe_'; \
	      also='slow func: the timer holds [0-9]* constraints of the sign-off SDC that the delivered one lacks';; \
	    helper) expected='slow func: helper\.sdc: source is not a plain SDC command'; \
	      also='slow func: the delivered SDC loaded the sign-off helper';; \
	  esac; \
	  if [ $$status -ne 1 ] || ! grep -q "^fault: $$expected" $(VIEWS_SDC_BAD)/$$case.txt \
	    || ! grep -q "^fault: $$also" $(VIEWS_SDC_BAD)/$$case.txt; then \
	    tail -20 $(VIEWS_SDC_BAD)/$$case.log; \
	    echo "views-sdc-bad: the $$case SDC was not refused as expected (exit $$status)"; exit 1; fi; \
	  grep -m1 "^fault: $$expected" $(VIEWS_SDC_BAD)/$$case.txt; \
	  grep -m1 "^fault: $$also" $(VIEWS_SDC_BAD)/$$case.txt; \
	  echo "views-sdc-bad: the $$case SDC was refused"; \
	done

# A views folder that holds the base's slow functional SDC and, beside it, the
# plain copy of the sign-off SDC that earlier views carried must be refused.
views-paths-bad:
	@rm -rf $(VIEWS_SDC_BAD)/paths
	@mkdir -p $(VIEWS_SDC_BAD)/paths/views
	cp $(VIEWS_SDC_BASE) $(FUNC_SDC) $(VIEWS_SDC_BAD)/paths/views/
	@status=0; $(PYTHON) flow/views_sdc.py paths --views $(VIEWS_SDC_BAD)/paths/views --report $(VIEWS_SDC_BAD)/paths/check_paths.txt \
	  > $(VIEWS_SDC_BAD)/paths/check_paths.log 2>&1 || status=$$?; \
	expected="^fault: $(notdir $(FUNC_SDC)) names [0-9]* machine paths\{0,1\}, first /"; \
	if [ $$status -ne 1 ] || ! grep -q "$$expected" $(VIEWS_SDC_BAD)/paths/check_paths.txt \
	  || grep -q "^fault: $(notdir $(VIEWS_SDC_BASE))" $(VIEWS_SDC_BAD)/paths/check_paths.txt; then \
	  cat $(VIEWS_SDC_BAD)/paths/check_paths.log; echo "views-paths-bad: the copy of the sign-off SDC was not refused as expected (exit $$status)"; exit 1; fi; \
	grep -m1 "$$expected" $(VIEWS_SDC_BAD)/paths/check_paths.txt; \
	echo "views-paths-bad: the copy of the sign-off SDC was refused"
