# Surviving mutants that change no port, proved by induction on a miter of
# the unit against its mutated copy. A proof that fails or stays undecided
# stops make, and so does a control mutant that proves.

PROOF_DIR ?= build/proofs
PROOF_TIMEOUT ?= 300

.PHONY: mutant-proofs

mutant-proofs:
	python3 tests/proofs/mutant_proofs.py --build $(PROOF_DIR) --timeout $(PROOF_TIMEOUT)
