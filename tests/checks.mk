# Project checks

include tests/dft.mk
include tests/mutants.mk
include tests/mutants_l3.mk
include tests/mutants_compact.mk
include tests/bench.mk
include tests/eco.mk
include tests/grade.mk
include tests/grade_revision.mk
include tests/compact.mk
include tests/reset_enables.mk

.PHONY: check check-steps check-model check-unit check-four-state check-function

# Steps that do not depend on the level, and each level's function and layout steps
COMMON_STEPS := check-model check-bench-derivation check-unit check-mutant-proofs check-mutant-proofs-l3 ci-spares \
    check-eco-patches check-area-breakdown check-reset-enables
FUNCTION_STEPS := check-four-state check-function check-bench-id
LAYOUT_STEPS := ci-flow ci-equiv ci-floorplan ci-early
# The 1.1 GHz grade: its patches and output stage, its bench in the four-state simulator, and its
# flow through global placement with the early sign-off
GRADE := render_engine_1100
GRADE_FUNCTION_STEPS := check-grade-patches check-grade-output-stage check-bench-1100
GRADE_LAYOUT_STEPS := ci-flow ci-floorplan ci-early
# The compact block: its patches, its bench in the four-state simulator, the edge pin and IR region
# checks, the proof of its draw's survivor 105, and its flow through global placement with the
# floorplan check and the early sign-off
COMPACT := render_engine_compact
COMPACT_FUNCTION_STEPS := check-compact-patches check-bench-compact check-edge-pin-cases check-survivor-105-proof-compact
COMPACT_LAYOUT_STEPS := ci-flow ci-floorplan ci-early
CHECK_DIR := build/check
CHECK_STREAMS := common $(foreach level,$(LEVELS) $(GRADE) $(COMPACT),$(level)-function $(level)-layout)

# Run the common steps and each level's function and layout steps side by side, count passes and
# failures, and fail if any step failed
check:
	@rm -rf $(CHECK_DIR) && mkdir -p $(CHECK_DIR)
	@$(MAKE) --no-print-directory macro-libs
	@$(MAKE) --no-print-directory eco-sources
	@$(MAKE) --no-print-directory TOP=$(GRADE) grade-sources
	@$(MAKE) --no-print-directory TOP=$(COMPACT) compact-sources
	@( $(MAKE) --no-print-directory check-steps STEPS="$(COMMON_STEPS)" CHECK_NAME=common 2>&1 | sed -u 's/^/[common] /' ) & \
	for level in $(LEVELS); do \
	    ( $(MAKE) --no-print-directory check-steps TOP=$$level STEPS="$(FUNCTION_STEPS)" CHECK_NAME=$$level-function 2>&1 \
	        | sed -u "s/^/[$$level function] /" ) & \
	    ( $(MAKE) --no-print-directory check-steps TOP=$$level STEPS="$(LAYOUT_STEPS)" CHECK_NAME=$$level-layout 2>&1 \
	        | sed -u "s/^/[$$level layout] /" ) & \
	done; \
	( $(MAKE) --no-print-directory check-steps TOP=$(GRADE) STEPS="$(GRADE_FUNCTION_STEPS)" CHECK_NAME=$(GRADE)-function 2>&1 \
	    | sed -u "s/^/[$(GRADE) function] /" ) & \
	( $(MAKE) --no-print-directory check-steps TOP=$(GRADE) STEPS="$(GRADE_LAYOUT_STEPS)" CHECK_NAME=$(GRADE)-layout 2>&1 \
	    | sed -u "s/^/[$(GRADE) layout] /" ) & \
	( $(MAKE) --no-print-directory check-steps TOP=$(COMPACT) STEPS="$(COMPACT_FUNCTION_STEPS)" CHECK_NAME=$(COMPACT)-function 2>&1 \
	    | sed -u "s/^/[$(COMPACT) function] /" ) & \
	( $(MAKE) --no-print-directory check-steps TOP=$(COMPACT) STEPS="$(COMPACT_LAYOUT_STEPS)" CHECK_NAME=$(COMPACT)-layout 2>&1 \
	    | sed -u "s/^/[$(COMPACT) layout] /" ) & \
	wait
	@passed=0; failed=0; \
	for name in $(CHECK_STREAMS); do \
	    if [ -f $(CHECK_DIR)/$$name.count ]; then read step_passed step_failed < $(CHECK_DIR)/$$name.count; \
	    else echo "=== $$name left no count"; step_passed=0; step_failed=1; fi; \
	    echo "=== $$name: $$step_passed passed, $$step_failed failed"; \
	    passed=$$((passed + step_passed)); failed=$$((failed + step_failed)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Run a list of steps in order, and write the counts
check-steps:
	@passed=0; failed=0; \
	for step in $(STEPS); do \
	    echo "=== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step passed in $$(($$(date +%s) - start)) s"; \
	    else failed=$$((failed + 1)); echo "=== $$step failed in $$(($$(date +%s) - start)) s"; fi; \
	done; \
	echo "$$passed $$failed" > $(CHECK_DIR)/$(CHECK_NAME).count

check-model:
	python3 -m pytest -q tests/model

check-unit:
	sh tests/unit/fft/run.sh
	sh tests/unit/ahb/run.sh
	sh tests/unit/core/run.sh

# The two-lane bench runs through its locked script, the three-lane bench through the project's own
check-four-state:
ifeq ($(TOP),render_engine)
	sh tb/run_four_state.sh build/tb/four_state
else
	$(MAKE) --no-print-directory check-four-state-l3
endif

check-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/ci/$(TOP)/function
