# Release 1.6: the 1.1 GHz speed grade's sources, copies in the build folder
# The grade's RTL is the ID register's patched copy with the grade's patch on top, and its bench is the
# ID register's patched two-lane bench with the grade's own patch. Each patch applies exactly or the
# step fails and writes nothing, as for the ID register.

GRADE_SOURCE_DIR := build/eco_1100

.PHONY: grade-sources grade-rtl grade-bench
grade-sources: grade-rtl grade-bench

# The grade's RTL patch, on the ID register's copies and the released output stage
grade-rtl: eco-rtl
	@python3 scripts/apply_patch.py eco/rtl_1100.patch --out $(GRADE_SOURCE_DIR) \
	    --source rtl/ahb_registers.sv=$(ECO_DIR)/rtl/ahb_registers.sv \
	    --source rtl/render_engine.sv=$(ECO_DIR)/rtl/render_engine.sv

# The grade's bench patch, on the ID register's copy of the two-lane bench
grade-bench: eco-bench
	@python3 scripts/apply_patch.py eco/tb_render_engine_1100.patch --out $(GRADE_SOURCE_DIR) \
	    --source tb/tb_render_engine.sv=$(ECO_DIR)/tb/tb_render_engine.sv

# The copies that the grade's design file names, for the rules that read them
GRADE_RTL_COPIES := $(addprefix $(GRADE_SOURCE_DIR)/rtl/,ahb_registers.sv output_stage.sv render_engine.sv)
GRADE_BENCH_COPIES := $(GRADE_SOURCE_DIR)/tb/tb_render_engine.sv
$(GRADE_RTL_COPIES): grade-rtl ;
$(GRADE_BENCH_COPIES): grade-bench ;
