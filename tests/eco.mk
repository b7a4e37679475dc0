# Release 1.5 ID register checks

.PHONY: check-eco-patches check-function-id check-bench-id

# Apply the ECO patches exactly, and fail on each bad patch
check-eco-patches:
	python3 -m pytest -q tests/eco
	$(MAKE) --no-print-directory eco-sources

# Run sign-off's function checks on the patched copies of the level
check-function-id: eco-sources
	signoff run signoff/$(TOP)_id.toml --only lock,design,bench,coverage,mutants --out build/ci/$(TOP)_id/function -j 4

# Run the patched bench of the level in the four-state simulator, every entry of its design file
check-bench-id: eco-sources
	python3 tests/bench/run_four_state_level.py designs/$(TOP)_id.json build/tb/four_state_$(TOP)_id
