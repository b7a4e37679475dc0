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

# Path table of the grade: the released two-lane layout timed at the grade's clock at SS, on the
# extraction of a sign-off run of that layout, every clk endpoint under 150 ps grouped by unit
GRADE_PATHS_LAYOUT ?= build/id
GRADE_PATHS_SPEF ?= build/signoff/render_engine_id/parasitics/SS.spef
GRADE_PATHS_DIR ?= build/grade_paths
.PHONY: grade-paths
grade-paths: flow/grade_paths.tcl scripts/grade_paths.py constraints/render_engine_1100/func.sdc
	@for file in $(GRADE_PATHS_LAYOUT)/final.odb $(GRADE_PATHS_SPEF); do \
	    test -f $$file || { echo "$$file is missing: build the released layout and run its sign-off first"; exit 1; }; done
	mkdir -p $(GRADE_PATHS_DIR) && FLOW_DIR=$(GRADE_PATHS_LAYOUT) CORNERS=slow SDC=constraints/render_engine_1100/func.sdc \
	    PATHS_STAGE=final PATHS_SPEF=$(GRADE_PATHS_SPEF) PATHS_BOUND=150 PATHS_OUT=$(GRADE_PATHS_DIR)/endpoints.tsv \
	    PATHS_FULL=$(GRADE_PATHS_DIR)/worst_paths.txt \
	    $(PNR_RUN) -log $(GRADE_PATHS_DIR)/grade_paths.log flow/grade_paths.tcl > /dev/null || { tail -20 $(GRADE_PATHS_DIR)/grade_paths.log; exit 1; }
	python3 scripts/grade_paths.py $(GRADE_PATHS_DIR)/endpoints.tsv --out $(GRADE_PATHS_DIR)/table.rst
