# rst_n bound forms on the released layouts

# Layouts by label and build folder, each timed on its own extraction
RESET_FORMS_DIR := build/reset_forms
RESET_FORMS_LAYOUTS := id id_l3
RESET_FORMS_LABELS := --layout "two lanes=id" --layout "three lanes=id_l3"
RESET_FORMS_EDGE_SDC := $(RESET_FORMS_DIR)/func_port_edge.sdc

.PHONY: reset-forms reset-forms-sdc reset-forms-runs

# Write the port-edge copy of the functional constraints
reset-forms-sdc: scripts/reset_forms.py constraints/func.sdc
	@mkdir -p $(RESET_FORMS_DIR)
	python3 scripts/reset_forms.py sdc constraints/func.sdc --out $(RESET_FORMS_EDGE_SDC)

# Time rst_n in both forms, one layout, corner and form a session
reset-forms-runs: THREADS = 4
reset-forms-runs: reset-forms-sdc flow/reset_forms.tcl flow/setup.tcl
	@for file in $(MACRO_LIBS) $(foreach layout,$(RESET_FORMS_LAYOUTS),build/$(layout)/final.odb build/$(layout)/final.spef); do \
	    test -f $$file || { echo "$$file is missing: build the released layouts first"; exit 1; }; done
	@mkdir -p $(RESET_FORMS_DIR)/logs
	@for layout in $(RESET_FORMS_LAYOUTS); do for corner in slow fast; do for form in released port_edge; do \
	    sdc=constraints/func.sdc; if [ $$form = port_edge ]; then sdc=$(RESET_FORMS_EDGE_SDC); fi; \
	    run=$${layout}_$${corner}_$$form; \
	    echo "timing rst_n on build/$$layout at the $$corner corner, $$form form"; \
	    rm -f $(RESET_FORMS_DIR)/$$run.tsv; \
	    FLOW_DIR=build/$$layout CORNERS=$$corner SDC=$$sdc RESET_SPEF=build/$$layout/final.spef \
	        RESET_OUT=$(RESET_FORMS_DIR)/$$run.tsv RESET_REPORT=$(RESET_FORMS_DIR)/$$run.txt \
	        $(PNR_RUN) -log $(RESET_FORMS_DIR)/logs/$$run.log flow/reset_forms.tcl > /dev/null || \
	        { tail -20 $(RESET_FORMS_DIR)/logs/$$run.log; exit 1; }; \
	    grep -E "^(reference|[0-9]+ of|check_setup|untimed)" $(RESET_FORMS_DIR)/logs/$$run.log | sed 's/^/    /'; \
	done; done; done

# Tabulate both forms, failing on an untimed end or an offset other than the insertion delay
reset-forms: reset-forms-runs scripts/reset_forms.py
	python3 scripts/reset_forms.py table $(RESET_FORMS_LABELS) --dir $(RESET_FORMS_DIR) --out $(RESET_FORMS_DIR)/table.rst
