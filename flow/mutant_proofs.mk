# Formal proofs of the block's surviving mutants (runs/mutant_proofs.rst)
.PHONY: mutant-proofs mutant-proofs-fault

MUTANT_PROOF_JOBS ?= 4

mutant-proofs:
	python3 formal/mutants/run_proofs.py --jobs $(MUTANT_PROOF_JOBS)

# The same driver on mutant 0, which the bench catches, must fail with a counterexample
mutant-proofs-fault:
	@mkdir -p build
	@if python3 formal/mutants/run_proofs.py --fault --out build/mutant_proofs_fault > build/mutant_proofs_fault.log 2>&1; then \
	  cat build/mutant_proofs_fault.log; echo "mutant-proofs-fault: the proofs passed on mutant 0"; exit 1; \
	fi; \
	cat build/mutant_proofs_fault.log; \
	if ! grep -q '^MUTANT 0 COUNTEREXAMPLE' build/mutant_proofs_fault.log || ! grep -q '^mutant proofs: counterexample of m0' build/mutant_proofs_fault.log; then \
	  echo "mutant-proofs-fault: the run on mutant 0 failed without a counterexample"; exit 1; \
	fi; \
	echo "mutant-proofs-fault: mutant 0 fails the proofs with its counterexample, as it must"
