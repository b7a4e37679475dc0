# Mutant survivor checks

MUTANT_BUILD_DIR ?= build/mutants

.PHONY: check-mutant-proofs

check-mutant-proofs:
	MUTANT_BUILD_DIR=$(MUTANT_BUILD_DIR) sh tests/mutants/run.sh
