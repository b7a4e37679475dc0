# Release 1.7: the compact block's sources, copies in the build folder
# The compact block's RTL is the ID register's patched copy with the compact block's ID patch on top,
# and its bench is the ID register's patched two-lane bench with the compact block's own patch. Each
# patch applies exactly or the step fails and writes nothing, as for the ID register.

COMPACT_SOURCE_DIR := build/eco_compact

.PHONY: compact-sources compact-rtl compact-bench
compact-sources: compact-rtl compact-bench

# The compact block's ID patch, on the ID register's copies
compact-rtl: eco-rtl
	@python3 scripts/apply_patch.py eco/rtl_compact.patch --out $(COMPACT_SOURCE_DIR) \
	    --source rtl/ahb_registers.sv=$(ECO_DIR)/rtl/ahb_registers.sv \
	    --source rtl/render_engine.sv=$(ECO_DIR)/rtl/render_engine.sv

# The compact block's bench patch, on the ID register's copy of the two-lane bench
compact-bench: eco-bench
	@python3 scripts/apply_patch.py eco/tb_render_engine_compact.patch --out $(COMPACT_SOURCE_DIR) \
	    --source tb/tb_render_engine.sv=$(ECO_DIR)/tb/tb_render_engine.sv

# The copies that the compact block's design file names, for the rules that read them
COMPACT_RTL_COPIES := $(addprefix $(COMPACT_SOURCE_DIR)/rtl/,ahb_registers.sv render_engine.sv)
COMPACT_BENCH_COPIES := $(COMPACT_SOURCE_DIR)/tb/tb_render_engine.sv
$(COMPACT_RTL_COPIES): compact-rtl ;
$(COMPACT_BENCH_COPIES): compact-bench ;
