# Equivalence proofs of the surviving mutants

.PHONY: mutant-proofs

# Prove the top's surviving mutants equivalent, and their controls different
# MUTANT_PROOF picks 94 or 110, and MUTANT_PATCH then takes the place of that mutant's patch.
mutant-proofs:
	scripts/mutant_proofs.sh $(MUTANT_PROOF) $(MUTANT_PATCH)
