# hresetn reach of register load enables

# Designs by label, each checked whole with the macros, clock gate and tie cells as black boxes
RESET_ENABLES_DIR := build/reset_enables
RESET_ENABLES_DESIGNS := render_engine=design.json render_engine_l3=designs/render_engine_l3.json \
    render_engine_id=designs/render_engine_id.json render_engine_l3_id=designs/render_engine_l3_id.json \
    render_engine_1100=designs/render_engine_1100.json render_engine_compact=designs/render_engine_compact.json
RESET_ENABLES_MODELS := $(wildcard rtl/sim/*.v eco/sim/*.v)
RESET_ENABLES_CHECK = python3 scripts/check_reset_enables.py $(addprefix --lib ,$(RESET_ENABLES_MODELS))

# The register interface before the repair, whose request and command loads took hresetn
RESET_ENABLES_BEFORE := a6dcb88
RESET_ENABLES_OLD_DIR := $(RESET_ENABLES_DIR)/before_repair

.PHONY: check-reset-enables check-reset-enables-before-repair

# Run the cases, then every level's copy, and fail if any copy fails
check-reset-enables: eco-rtl grade-rtl compact-rtl
	python3 -m pytest -q tests/reset/test_check_reset_enables.py
	@test -n "$(RESET_ENABLES_MODELS)" || { echo "no cell models in rtl/sim or eco/sim"; exit 1; }
	@failed=0; for entry in $(RESET_ENABLES_DESIGNS); do \
	    name=$${entry%%=*}; design=$${entry#*=}; \
	    echo "=== $$name ($$design)"; \
	    $(RESET_ENABLES_CHECK) --design $$design --build $(RESET_ENABLES_DIR)/$$name || failed=$$((failed + 1)); \
	done; \
	echo "reset enables: $$failed of $(words $(RESET_ENABLES_DESIGNS)) designs failed"; \
	test $$failed -eq 0

# Check the pre-repair register interface, released and patched, which must fail on the request and command
check-reset-enables-before-repair: eco-rtl
	@mkdir -p $(RESET_ENABLES_OLD_DIR)/rtl
	git show $(RESET_ENABLES_BEFORE):rtl/ahb_registers.sv > $(RESET_ENABLES_OLD_DIR)/rtl/ahb_registers.sv
	python3 scripts/apply_patch.py eco/rtl.patch --source rtl/ahb_registers.sv=$(RESET_ENABLES_OLD_DIR)/rtl/ahb_registers.sv \
	    --out $(RESET_ENABLES_OLD_DIR)/eco
	@for run in "design.json rtl/ahb_registers.sv=$(RESET_ENABLES_OLD_DIR)/rtl/ahb_registers.sv released" \
	    "designs/render_engine_id.json $(ECO_DIR)/rtl/ahb_registers.sv=$(RESET_ENABLES_OLD_DIR)/eco/rtl/ahb_registers.sv id"; do \
	    set -- $$run; \
	    echo "=== pre-repair $$3 copy"; \
	    $(RESET_ENABLES_CHECK) --design $$1 --source $$2 --build $(RESET_ENABLES_OLD_DIR)/$$3 > $(RESET_ENABLES_OLD_DIR)/$$3.log; \
	    code=$$?; cat $(RESET_ENABLES_OLD_DIR)/$$3.log; \
	    test $$code -eq 1 || { echo "the pre-repair $$3 copy gave exit code $$code, 1 expected"; exit 1; }; \
	    for register in kernel_request kernel_write kernel_index kernel_bin kernel_write_data; do \
	        grep -q "^offender: $$register " $(RESET_ENABLES_OLD_DIR)/$$3.log || \
	            { echo "the pre-repair $$3 copy does not name $$register"; exit 1; }; \
	    done; \
	done
	@echo "reset enables: both pre-repair copies fail on the request and the 40 command bits"
