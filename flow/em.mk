# ELECTROMIGRATION
# Each revision's check reads that revision's sign-off run and writes one report.
EM_DIR       := build/em
EM_REPORTS   := build/reports/em
EM_JOBS      := 2
EM_TECH_LEF  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
EM_SRAM_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
EM_CONFIG    := signoff/mandevilla_lqm.power.toml  # [power] sources of the base outline

# The power sessions run in OpenROAD itself. The layout tool can't read the run's
# database, and on the same pins and activity it gave 30.3 mW against the sign-off's
# 36.8 mW, nearly all of it in the flops' internal power.
EM_OPENROAD  := openroad -no_init -no_splash -threads 1 -exit

EM_REVISIONS := mandevilla_lqm mandevilla_lqm-eco mandevilla_lqm-eco-metal mandevilla_lqm-compact
EM_TARGETS   := $(addprefix em-,$(EM_REVISIONS))

em-mandevilla_lqm: EM_RUN := build/signoff/full
em-mandevilla_lqm-eco: EM_RUN := build/signoff/eco
em-mandevilla_lqm-eco-metal: EM_RUN := build/signoff/eco_metal
em-mandevilla_lqm-compact: EM_RUN := build/signoff/compact

# The feed points follow the outline, and the derivative has its own.
em-mandevilla_lqm-compact: EM_CONFIG := signoff/mandevilla_lqm_compact.power.toml

EM_SELF = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: em em-bad em-wires-section $(EM_TARGETS)

# Every revision runs even when an earlier one fails.
em:
	@status=0; for name in $(EM_REVISIONS); do $(EM_SELF) em-$$name || status=1; done; exit $$status

# GRID, WIRES, REPORT
$(EM_TARGETS): em-%:
	@rm -rf $(EM_DIR)/$* && mkdir -p $(EM_DIR)/$*/wires $(EM_REPORTS)
	@echo "em: $* from $(EM_RUN)"
	@status=0; \
	$(PYTHON) flow/em_grid.py power --run $(EM_RUN) --top $(TOP) --sdc-dir constraints --tool "$(EM_OPENROAD)" \
	  --script flow/em_power.tcl --jobs $(EM_JOBS) --out-dir $(EM_DIR)/$*/power > $(EM_DIR)/$*/power.log 2>&1 || status=1; \
	$(PYTHON) flow/em_grid.py grid --run $(EM_RUN) --name $* --config $(EM_CONFIG) --tech-lef $(EM_TECH_LEF) \
	  --sram-lef-dir $(EM_SRAM_LEFS) --power-dir $(EM_DIR)/$*/power --out $(EM_DIR)/$*/grid.txt \
	  > $(EM_DIR)/$*/grid.log 2>&1 || status=1; \
	echo $$status > $(EM_DIR)/$*/grid.status; tail -1 $(EM_DIR)/$*/grid.txt || true
	@status=0; \
	$(EM_SELF) em-wires-section EM_RUN=$(EM_RUN) EM_NAME=$* EM_SECTION=$(EM_DIR)/$*/wires.txt \
	  EM_WORK=$(EM_DIR)/$*/wires > $(EM_DIR)/$*/wires.log 2>&1 || status=1; \
	test -s $(EM_DIR)/$*/wires.txt || { echo "em: the wire part wrote no section" >> $(EM_DIR)/$*/wires.log; status=1; }; \
	echo $$status > $(EM_DIR)/$*/wires.status; tail -4 $(EM_DIR)/$*/wires.log || true
	@$(PYTHON) flow/em_grid.py report --run $(EM_RUN) --name $* --tech-lef $(EM_TECH_LEF) \
	  --grid $(EM_DIR)/$*/grid.txt --grid-status $$(cat $(EM_DIR)/$*/grid.status) \
	  --wires $(EM_DIR)/$*/wires.txt --wires-status $$(cat $(EM_DIR)/$*/wires.status) \
	  --out $(EM_REPORTS)/$*.txt

# The wire part runs in a make of its own, so that its macro may span several recipe lines
# and its failure still leaves the report to be written.
em-wires-section:
	@$(if $(value em_wires),:,echo "em: em_wires is not defined"; exit 1)
	@rm -f $(EM_SECTION)
	$(call em_wires,$(EM_RUN),$(EM_NAME),$(EM_SECTION),$(EM_WORK))

# BAD INPUT
# The base run's power sessions give the scale, then each case must fail with its own message.
EM_BAD := $(EM_DIR)/bad

em-bad: em-wires-bad
	@rm -rf $(EM_BAD) && mkdir -p $(EM_BAD)
	@$(PYTHON) flow/em_grid.py power --run build/signoff/full --top $(TOP) --sdc-dir constraints --tool "$(EM_OPENROAD)" \
	  --script flow/em_power.tcl --jobs $(EM_JOBS) --out-dir $(EM_BAD)/power > $(EM_BAD)/power.log 2>&1 \
	  || { cat $(EM_BAD)/power.log; echo "em-bad: the power sessions did not run"; exit 1; }
	@$(PYTHON) flow/em_grid.py bad --run build/signoff/full --name mandevilla_lqm --config $(EM_CONFIG) \
	  --tech-lef $(EM_TECH_LEF) --sram-lef-dir $(EM_SRAM_LEFS) --power-dir $(EM_BAD)/power --work $(EM_BAD)
