# Equivalence proofs

PROOF_WORK := $(BUILD)/proofs
PROOFS := $(basename $(notdir $(wildcard tests/proofs/*.sh)))
PROOF_CASES := $(basename $(notdir $(wildcard tests/cases/proofs/*.sh)))

.PHONY: proofs proofs-test $(addprefix proof-,$(PROOFS)) $(addprefix proof-test-,$(PROOF_CASES))

# Prove each surviving mutant equivalent to the RTL, the averager's queue property and its update
proofs: $(addprefix proof-,$(PROOFS))
	@echo "proofs: PASS all $(words $(PROOFS))"

$(addprefix proof-,$(PROOFS)): proof-%:
	@mkdir -p $(PROOF_WORK)
	@bash scripts/proof.sh tests/proofs/$*.sh $(PROOF_WORK)/$*

# Show that each proof fails on a mutant that changes a port or the update, or on a signal that rises
proofs-test: $(addprefix proof-test-,$(PROOF_CASES))
	@echo "proofs-test: PASS all $(words $(PROOF_CASES)) bad inputs were caught"

$(addprefix proof-test-,$(PROOF_CASES)): proof-test-%:
	@mkdir -p $(PROOF_WORK)
	@if bash scripts/proof.sh tests/cases/proofs/$*.sh $(PROOF_WORK)/bad_$* | tee $(PROOF_WORK)/bad_$*.log; then \
	  echo "proofs-test: $* not caught"; exit 1; fi
	@grep -qE "^proof $*: FAIL (the mutant changes a port|.* rises|.* differs from the reference|[0-9]+ of [0-9]+ points unproven)$$" $(PROOF_WORK)/bad_$*.log || \
	  { echo "proofs-test: $* failed for another reason"; exit 1; }
