# MUTANT PROOFS
# Each patch in tests/mutants is a mutant that no bench run can catch. It goes onto a copy of
# rtl/, and the smallest set of units that shows why it can't be seen is proved equal to the
# unchanged units from a reset, inside a harness that drives them as the top does.
ifndef RTL_FILES
$(error tools/mutants.mk must be included after RTL_FILES is set)
endif

MUTANT_DIR     := build/mutproof
MUTANT_PATCHES := $(wildcard tests/mutants/*.patch)
MUTANT_BAD     := tests/mutants/bad/held_load_in_wait.patch
MUTANT_PROOF    = RTL_FILES="$(RTL_FILES)" LANES=$(LANES) THREADS=4 PROOF_WALL_S=1200 tools/mutant_proof.sh

harness_m7_held_load      := tests/mutants/bridge_harness.sv
harness_m107_winner_power := tests/mutants/profile_harness.sv
harness_held_load_in_wait := tests/mutants/bridge_harness.sv

.PHONY: mutant-proofs mutant-proofs-bad

# Every patch is tried, and the target fails when any of them ends without a proof or has no
# harness.
MUTANT_LIST = $(foreach patch,$(MUTANT_PATCHES),$(patch):$(harness_$(basename $(notdir $(patch)))))

mutant-proofs:
	@failed=; \
	if [ -z "$(MUTANT_PATCHES)" ]; then echo "mutant-proofs: tests/mutants holds no patch"; exit 1; fi; \
	for entry in $(MUTANT_LIST); do \
	  patch=$${entry%%:*}; \
	  harness=$${entry#*:}; \
	  name=$$(basename $$patch .patch); \
	  echo "mutant $$name in $$harness"; \
	  if [ ! -f "$$harness" ]; then echo "mutant-proofs: no harness for $$name"; failed="$$failed $$name"; continue; fi; \
	  $(MUTANT_PROOF) $$patch $$harness $(MUTANT_DIR)/$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant-proofs: no proof for$$failed"; exit 1; fi; \
	echo "mutant-proofs: $(words $(MUTANT_PATCHES)) mutants proved equal"

# The bad input loads the held request in WAIT instead of IDLE, so a launch can take the
# request before it. Only a found difference of the mutated RTL (exit 1) counts here, not a
# failed set-up or a failed proof of the unchanged RTL (exit 6).
mutant-proofs-bad:
	@status=0; \
	$(MUTANT_PROOF) $(MUTANT_BAD) $(harness_held_load_in_wait) $(MUTANT_DIR)/bad || status=$$?; \
	if [ $$status -ne 1 ]; then echo "mutant-proofs-bad: a changed design was not refuted (exit $$status)"; exit 1; fi; \
	echo "mutant-proofs-bad: the changed design was refuted"

# PROFILE ALONE
# A second harness for m107_winner_power holds the profile unit alone, with its pass inputs driven
# to the specified pass timing. Its job has not ended with a proof, so mutant-proofs keeps the
# harness over the ingress, correlator and profile, and the two targets below are run by hand.
# The bad input stops winner_power from ever loading, which the harness must show at its ports.
MUTANT_ALONE_DIR     := build/mutproof-m107c
MUTANT_ALONE_HARNESS := tests/mutants/profile_pass_harness.sv
MUTANT_ALONE_BAD     := tests/mutants/bad/winner_power_never_loads.patch
MUTANT_ALONE_PROOF    = RTL_FILES="$(RTL_FILES)" LANES=$(LANES) THREADS=4 PROOF_WALL_S=1800 tools/mutant_proof.sh

.PHONY: mutant-proof-profile-alone mutant-proof-profile-alone-bad

mutant-proof-profile-alone:
	@$(MUTANT_ALONE_PROOF) tests/mutants/m107_winner_power.patch $(MUTANT_ALONE_HARNESS) $(MUTANT_ALONE_DIR)/m107 \
	  || { echo "mutant-proof-profile-alone: no proof for m107_winner_power"; exit 1; }
	@echo "mutant-proof-profile-alone: m107_winner_power proved equal"

mutant-proof-profile-alone-bad:
	@status=0; \
	$(MUTANT_ALONE_PROOF) $(MUTANT_ALONE_BAD) $(MUTANT_ALONE_HARNESS) $(MUTANT_ALONE_DIR)/bad || status=$$?; \
	if [ $$status -ne 1 ]; then echo "mutant-proof-profile-alone-bad: a changed design was not refuted (exit $$status)"; exit 1; fi; \
	echo "mutant-proof-profile-alone-bad: the changed design was refuted"
