# ECO REVISION CASES
# The scenarios run with the ECO rule in the model and write eco_<scenario> beside the base's
# cases, which stay as they are.
ifndef CASES
$(error eco/eco_cases.mk must be included after the list of cases)
endif

.PHONY: cases-eco

cases-eco:
	for name in $(CASES); do $(PYTHON) tests/gen/$$name.py --lanes $(LANES) --eco || exit 1; done
