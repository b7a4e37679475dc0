# Mutant survivor checks

MUTANT_BUILD_DIR ?= build/mutants

.PHONY: check-mutant-proofs check-mutant-98-proof check-mutant-100-proof check-command-capture-proof

# Run the unit kills and the proofs, and fail if any fails
check-mutant-proofs:
	@status=0; \
	MUTANT_BUILD_DIR=$(MUTANT_BUILD_DIR) sh tests/mutants/run.sh || status=1; \
	$(MAKE) --no-print-directory check-mutant-98-proof || status=1; \
	$(MAKE) --no-print-directory check-mutant-100-proof || status=1; \
	$(MAKE) --no-print-directory check-command-capture-proof || status=1; \
	exit $$status

# About ten seconds
check-mutant-98-proof:
	MUTANT_BUILD_DIR=$(MUTANT_BUILD_DIR) sh tests/mutants/corner_turn_proof.sh

# About half a minute
check-mutant-100-proof:
	MUTANT_BUILD_DIR=$(MUTANT_BUILD_DIR) sh tests/mutants/kernel_lane_proof.sh

# About five seconds
check-command-capture-proof:
	MUTANT_BUILD_DIR=$(MUTANT_BUILD_DIR) sh tests/mutants/command_capture_proof.sh
