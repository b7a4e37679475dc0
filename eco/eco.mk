# Release 1.5: the ID register's patches, applied to copies in the build folder
# The released RTL and benches stay as they are. Each patch must apply exactly (no offset, no fuzz),
# or the step fails and writes nothing. The copies are rewritten only when their content changes.

ECO_DIR := build/eco
ECO_RTL := $(ECO_DIR)/rtl/ahb_registers.sv $(ECO_DIR)/rtl/render_engine.sv
ECO_BENCH := $(ECO_DIR)/tb/tb_render_engine.sv $(ECO_DIR)/tb/tb_render_engine_l3.sv

.PHONY: eco-sources eco-rtl eco-bench
eco-sources: eco-rtl eco-bench

# The RTL patch: register interface and top
eco-rtl:
	@python3 scripts/apply_patch.py eco/rtl.patch --out $(ECO_DIR)

# The two-lane bench patch on a copy of the released bench, and the derivative's bench derived from
# the patched copy by the released derivation, then given its own patch
eco-bench:
	@python3 scripts/apply_patch.py eco/tb_render_engine.patch --out $(ECO_DIR)
	@mkdir -p $(ECO_DIR)/derived/tb
	@python3 scripts/derive_bench.py --source $(ECO_DIR)/tb/tb_render_engine.sv \
	    --target $(ECO_DIR)/derived/tb/tb_render_engine_l3.sv > /dev/null
	@python3 scripts/apply_patch.py eco/tb_render_engine_l3.patch \
	    --source tb/tb_render_engine_l3.sv=$(ECO_DIR)/derived/tb/tb_render_engine_l3.sv --out $(ECO_DIR)
