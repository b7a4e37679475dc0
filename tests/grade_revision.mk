# Release 1.6 metal revision step of the speed grade

REVISION_NETLIST ?= build/spares_1100/final.v
REVISION_DEF ?= $(REVISION_NETLIST:.v=.def)
REVISION_BIT ?= 0
REVISION_WRAPPER ?= u_metal_revision
REVISION_DIR ?= build/revision_step
REVISION_BENCH ?= $(GRADE_SOURCE_DIR)/tb/tb_render_engine.sv
REVISION_TEST := +test=registers +seed=6
REVISION_RUN = python3 scripts/netlist_bench.py --bench $(REVISION_BENCH) --results $(REVISION_DIR)/results.txt

.PHONY: grade-revision-step

# Set one revision bit on a copy of the grade's hand-off netlist, and read ID on both netlists
# The copy must read the new revision and fail on the old one, and the hand-off netlist must read 0.
# The layout and bench are not prerequisites, so that the step never rebuilds them.
grade-revision-step: scripts/revision_step.py scripts/netlist_bench.py scripts/gate_netlist.py
	@test -f $(REVISION_BENCH) || { echo "$(REVISION_BENCH) is missing: run make TOP=render_engine_1100 grade-bench"; exit 1; }
	@mkdir -p $(REVISION_DIR) && rm -f $(REVISION_DIR)/results.txt
	python3 scripts/revision_step.py --netlist $(REVISION_NETLIST) --def $(REVISION_DEF) --bit $(REVISION_BIT) --wrapper $(REVISION_WRAPPER) \
	    --out $(REVISION_DIR)/stepped.v
	@value=$$((1 << $(REVISION_BIT))); failed=0; \
	$(REVISION_RUN) --netlist $(REVISION_NETLIST) --build $(REVISION_DIR)/handoff --label "hand-off, revision 0" \
	    $(REVISION_TEST) +id_revision=0 || failed=1; \
	$(REVISION_RUN) --netlist $(REVISION_DIR)/stepped.v --build $(REVISION_DIR)/stepped --label "step, revision $$value" \
	    $(REVISION_TEST) +id_revision=$$value || failed=1; \
	$(REVISION_RUN) --netlist $(REVISION_DIR)/stepped.v --build $(REVISION_DIR)/stepped_old --label "step, revision 0" \
	    --expect fail --failure "ID metal revision is $$value .*expected 0$$" $(REVISION_TEST) +id_revision=0 || failed=1; \
	cat $(REVISION_DIR)/results.txt; \
	test $$failed -eq 0
