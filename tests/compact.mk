# Compact block checks

.PHONY: check-compact-patches check-bench-compact check-edge-pin-cases

# Apply the compact block's patches exactly, on top of the ID register's, and see a patch fail on
# the released sources
check-compact-patches:
	$(MAKE) --no-print-directory TOP=render_engine_compact compact-sources
	python3 -m pytest -q tests/compact

# Run the compact bench in the four-state simulator, every entry of its design file, with the
# models of the metal revision's tie cells
check-bench-compact: compact-sources
	python3 tests/bench/run_four_state_level.py designs/render_engine_compact.json build/tb/four_state_compact \
	    --models 'eco/sim/*.v'

# Run the edge pin comparison and the IR drop by region on small layouts and on bad copies of them
check-edge-pin-cases:
	python3 -m pytest -q tests/boundary/test_compare_edge_pins.py tests/ir
