# Three-lane bench checks

.PHONY: check-bench-derivation check-four-state-l3

# About one second
check-bench-derivation:
	python3 scripts/derive_bench.py --check
	python3 -m pytest -q tests/bench

# About half a minute
check-four-state-l3:
	python3 tests/bench/run_four_state_level.py designs/render_engine_l3.json build/tb/four_state_l3
