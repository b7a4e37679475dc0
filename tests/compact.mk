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

# Read every ID field, outline variant included, on the compact block's hand-off netlist at gate
# level, and set one revision bit on a copy of it: the copy must read revision 1 and fail where
# revision 0 is expected. The steps are the grade's revision step on the compact netlist and bench,
# and, as there, the layout and bench are not prerequisites, so that the step never rebuilds them.
.PHONY: compact-netlist-id
compact-netlist-id:
	@test -f $(COMPACT_SOURCE_DIR)/tb/tb_render_engine.sv || \
	    { echo "$(COMPACT_SOURCE_DIR)/tb/tb_render_engine.sv is missing: run make TOP=render_engine_compact compact-sources"; exit 1; }
	$(MAKE) --no-print-directory grade-revision-step REVISION_NETLIST=build/spares_compact/final.v \
	    REVISION_BENCH=$(COMPACT_SOURCE_DIR)/tb/tb_render_engine.sv REVISION_DIR=build/revision_step_compact \
	    REVISION_WRAPPER=u_render_engine.u_metal_revision
