# Release 1.6 speed grade checks

.PHONY: check-grade-output-stage

# Compare the grade's output stage with the released one cycle by cycle, and see each bad copy fail
check-grade-output-stage: grade-rtl
	sh tests/grade/output_stage_equivalence.sh
