# TIMING MODELS AGAINST THE SIGN-OFF
# Each revision's models are timed against its final netlist with the
# parasitics that its own sign-off run extracted, corner by corner. The targets
# read the views and the run as they are and never rebuild either, so a
# missing file fails the check.
CORRELATE_DIR := build/reports/views-correlate
CORRELATE_ENV  = --layout "$(LAYOUT)" --threads $(THREADS) --sdc constraints/$(TOP)_views.sdc --drivers-sdc $(FUNC_SDC)

.PHONY: views-correlate views-correlate-bad

# $(call views_correlate,NAME,VIEWS,RUN)
define views_correlate
.PHONY: views-correlate-$(1)
views-correlate-$(1):
	@mkdir -p $(CORRELATE_DIR)
	$(PYTHON) flow/views_correlate.py check --name $(1) --views $(2) --run $(3) --work $(CORRELATE_DIR)/$(1) \
	  --report $(CORRELATE_DIR)/$(1).txt $(CORRELATE_ENV) > $(CORRELATE_DIR)/$(1).log 2>&1 \
	  || { tail -30 $(CORRELATE_DIR)/$(1).log; exit 1; }
	tail -1 $(CORRELATE_DIR)/$(1).txt

views-correlate: views-correlate-$(1)
endef

$(eval $(call views_correlate,$(TOP),build/views,build/signoff/full))
$(eval $(call views_correlate,$(TOP)-eco,build/eco/views,build/signoff/eco))
$(eval $(call views_correlate,$(TOP)-eco-metal,build/eco_metal/views,build/signoff/eco_metal))
$(eval $(call views_correlate,$(TOP)-compact,build/compact/views,build/signoff/compact))

# BAD INPUTS
# The base's slow corner is timed four more times: with the fast model in place
# of the slow one; with a copy of the slow model whose clock-to-output tables of
# dfe_atten[0] rising are scaled to 85%; with the slow model as written but
# corrected by the fast model's insertion; and with the slow model corrected as
# usual but given the fast leakage. The copies are made here and never reach the
# views. Each must be refused with its message.
CORRELATE_BAD := $(CORRELATE_DIR)/bad
CORRELATE_WRITTEN := build/views/reports/written

views-correlate-bad:
	@rm -rf $(CORRELATE_BAD)
	@mkdir -p $(CORRELATE_BAD)
	$(PYTHON) flow/views_correlate.py scale --liberty build/views/$(TOP)_slow.lib --pin "dfe_atten[0]" --factor 0.85 \
	  --out $(CORRELATE_BAD)/$(TOP)_scaled.lib
	$(PYTHON) flow/views_model.py correct --written $(CORRELATE_WRITTEN)/$(TOP)_slow.lib \
	  --insertion-from $(CORRELATE_WRITTEN)/$(TOP)_fast.lib --leakage $(CORRELATE_WRITTEN)/$(TOP)_slow.leakage \
	  --out $(CORRELATE_BAD)/$(TOP)_fast_correction.lib
	$(PYTHON) flow/views_model.py correct --written $(CORRELATE_WRITTEN)/$(TOP)_slow.lib \
	  --leakage $(CORRELATE_WRITTEN)/$(TOP)_fast.leakage --out $(CORRELATE_BAD)/$(TOP)_fast_leakage.lib
	@for case in swapped:build/views/$(TOP)_fast.lib scaled:$(CORRELATE_BAD)/$(TOP)_scaled.lib \
	  fast-correction:$(CORRELATE_BAD)/$(TOP)_fast_correction.lib fast-leakage:$(CORRELATE_BAD)/$(TOP)_fast_leakage.lib; do \
	  name=$${case%%:*}; model=$${case#*:}; status=0; \
	  $(PYTHON) flow/views_correlate.py check --name $(TOP)-$$name --views build/views --run build/signoff/full \
	    --work $(CORRELATE_BAD)/$$name --report $(CORRELATE_BAD)/$$name.txt $(CORRELATE_ENV) --corners slow \
	    --model slow=$$model > $(CORRELATE_BAD)/$$name.log 2>&1 || status=$$?; \
	  case $$name in \
	    swapped) expected='slow: [0-9]* late arcs optimistic beyond the tolerance';; \
	    scaled) expected='slow: [0-9]* late arcs optimistic beyond the tolerance, worst dfe_atten\[0\] rise late';; \
	    fast-correction) expected='slow: [0-9]* setup arcs optimistic beyond the tolerance, worst rst_c[a-z]*_n ';; \
	    fast-leakage) expected='slow: leakage of the model [0-9.]* uW, flat [0-9.]* uW, [-+][0-9.]*% beyond the tolerance';; \
	  esac; \
	  if [ $$status -ne 1 ] || ! grep -q "^fault: $$expected" $(CORRELATE_BAD)/$$name.txt; then \
	    tail -20 $(CORRELATE_BAD)/$$name.log; \
	    echo "views-correlate-bad: the $$name model was not refused as expected (exit $$status)"; exit 1; fi; \
	  grep -m1 "^fault: $$expected" $(CORRELATE_BAD)/$$name.txt; \
	  echo "views-correlate-bad: the $$name model was refused"; \
	done
