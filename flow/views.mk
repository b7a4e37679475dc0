# Hand-off views

VIEW_DIR := $(FLOW_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEWS := $(addprefix $(VIEW_DIR)/$(TOP), .gds .lef .v $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc))
views: $(VIEWS)
corner_of = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
view_run = mkdir -p $(LOG_DIR) $(VIEW_DIR) && VIEW_DIR=$(VIEW_DIR) $(2) $(PNR_RUN) -log $(LOG_DIR)/views_$(1).log \
    flow/views.tcl > /dev/null || { tail -30 $(LOG_DIR)/views_$(1).log; exit 1; }

$(VIEW_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEW_DIR)/$(TOP).v: $(FLOW_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final.v $@
$(VIEW_DIR)/$(TOP)_%.spef: $(FLOW_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final.spef $@

# The timing views take the constraints without set_driving_cell, which would count the clock
# port's driver into every arc.
$(FLOW_DIR)/undriven.sdc: $(SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@
$(VIEW_DIR)/$(TOP)_%.lib: $(FLOW_DIR)/final.odb $(FLOW_DIR)/undriven.sdc flow/views.tcl
	$(call view_run,$*,CORNERS=$(call corner_of,$*) SDC=$(FLOW_DIR)/undriven.sdc VIEW_CORNER=$*)
$(VIEW_DIR)/$(TOP)_%.sdc: $(FLOW_DIR)/final.odb constraints/%.sdc flow/views.tcl
	$(call view_run,$*,CORNERS=slow SDC=constraints/$*.sdc VIEW_MODE=$*)
$(VIEW_DIR)/$(TOP).lef: $(FLOW_DIR)/final.odb flow/views.tcl flow/open_stripes.py
	$(call view_run,abstract,CORNERS=slow VIEW_ABSTRACT=$(FLOW_DIR)/abstract.lef)
	python3 flow/open_stripes.py --lef $(FLOW_DIR)/abstract.lef --def $(FLOW_DIR)/final.def --out $@
