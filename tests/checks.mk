# Project checks

include tests/dft.mk
include tests/mutants.mk

.PHONY: check check-model check-unit check-four-state check-function

CHECK_STEPS := check-model check-unit check-mutant-proofs check-four-state check-function ci-flow ci-equiv ci-floorplan ci-early

# Run every step, count passes and failures, and fail if any step failed
check:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

check-model:
	python3 -m pytest -q tests/model

check-unit:
	sh tests/unit/fft/run.sh
	sh tests/unit/ahb/run.sh
	sh tests/unit/core/run.sh

check-four-state:
	sh tb/run_four_state.sh

check-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/ci/function
