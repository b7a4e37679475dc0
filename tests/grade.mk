# Release 1.6 speed grade checks

.PHONY: check-grade-output-stage check-grade-patches

# Apply the grade's patches exactly, on top of the ID register's, and see a patch that no longer
# matches its source fail
check-grade-patches:
	$(MAKE) --no-print-directory TOP=render_engine_1100 grade-sources
	python3 -m pytest -q tests/grade

# Compare the grade's output stage with the released one cycle by cycle, and see each bad copy fail
check-grade-output-stage: grade-rtl
	sh tests/grade/output_stage_equivalence.sh
