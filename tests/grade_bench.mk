# Release 1.6 speed grade bench checks

.PHONY: check-bench-1100

# Run the grade's patched bench in the four-state simulator, every entry of its design file, with
# the models of the metal revision's tie cells
check-bench-1100: grade-sources
	python3 tests/bench/run_four_state_level.py designs/render_engine_1100.json build/tb/four_state_1100 \
	    --models 'eco/sim/*.v'
