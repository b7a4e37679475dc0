# Hand-off views

VIEW_DIR := $(LAYOUT_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEWS := $(addprefix $(VIEW_DIR)/$(TOP), .gds .lef .v .pg.v .spef $(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc))
ARC_DIR := $(LAYOUT_DIR)/arcs
ARC_CORNERS := SS FF
ARC_TABLE := $(VIEW_DIR)/$(TOP)_arcs.txt
.PHONY: views views-self-test integration-tables unit-picture

views: $(VIEWS) $(ARC_TABLE)

corner_of = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
view_run = mkdir -p $(LAYOUT_LOG_DIR) $(VIEW_DIR) && FLOW_DIR=$(LAYOUT_DIR) VIEW_DIR=$(VIEW_DIR) $(2) $(PNR_RUN) -log $(LAYOUT_LOG_DIR)/views_$(1).log \
    flow/views.tcl > /dev/null || { tail -30 $(LAYOUT_LOG_DIR)/views_$(1).log; exit 1; }

$(VIEW_DIR)/$(TOP).gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so one SPEF serves every corner.
$(VIEW_DIR)/$(TOP).spef: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/final.spef $@

# The netlist is the one that sign-off exports from the final DEF for its equivalence and LVS
# checks. OpenROAD writes it, because the router orders the macros' pins differently, and the
# copy is then equal to sign-off's byte for byte.
NETLIST_RUN = openroad -no_splash -exit -threads $(THREADS)
$(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).pg.v &: $(LAYOUT_DIR)/final.odb flow/view_netlist.tcl
	@mkdir -p $(LAYOUT_LOG_DIR) $(VIEW_DIR)
	FLOW_DIR=$(LAYOUT_DIR) VIEW_DIR=$(VIEW_DIR) $(NETLIST_RUN) -log $(LAYOUT_LOG_DIR)/views_netlist.log flow/view_netlist.tcl > /dev/null \
	    || { tail -30 $(LAYOUT_LOG_DIR)/views_netlist.log; exit 1; }

# The timing views take the constraints without set_driving_cell, which would count the clock
# port's driver into every arc.
$(LAYOUT_DIR)/undriven.sdc: $(SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@
$(VIEW_DIR)/$(TOP)_%.lib: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/undriven.sdc flow/views.tcl
	$(call view_run,$*,CORNERS=$(call corner_of,$*) SDC=$(LAYOUT_DIR)/undriven.sdc VIEW_CORNER=$*)
# Each mode's constraints lie beside the level's functional ones.
CONSTRAINT_DIR := $(dir $(SDC))
$(VIEW_DIR)/$(TOP)_%.sdc: $(LAYOUT_DIR)/final.odb $(CONSTRAINT_DIR)%.sdc flow/views.tcl
	$(call view_run,$*,CORNERS=slow SDC=$(CONSTRAINT_DIR)$*.sdc VIEW_MODE=$*)

# The abstract keeps the reserved M7 stripes open and must agree with the GDS.
$(VIEW_DIR)/$(TOP).lef: $(LAYOUT_DIR)/final.odb $(VIEW_DIR)/$(TOP).gds flow/views.tcl flow/open_stripes.py flow/check_abstract.py
	$(call view_run,abstract,CORNERS=slow VIEW_ABSTRACT=$(LAYOUT_DIR)/abstract.lef)
	python3 flow/open_stripes.py --lef $(LAYOUT_DIR)/abstract.lef --def $(LAYOUT_DIR)/final.def --out $@
	python3 flow/check_abstract.py --lef $@ --gds $(VIEW_DIR)/$(TOP).gds --top $(MODULE)

# Boundary arcs, one session for each corner and source
arc_run = mkdir -p $(LAYOUT_LOG_DIR) $(ARC_DIR) && FLOW_DIR=$(LAYOUT_DIR) ARC_CORNER=$(1) ARC_SOURCE=$(2) ARC_OUT=$(3) SDC=$(LAYOUT_DIR)/undriven.sdc $(4) \
    $(PNR_RUN) -log $(LAYOUT_LOG_DIR)/arcs_$(2)_$(1).log flow/view_arcs.tcl > /dev/null || { tail -30 $(LAYOUT_LOG_DIR)/arcs_$(2)_$(1).log; exit 1; }
$(ARC_DIR)/layout_%.txt: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/undriven.sdc flow/setup.tcl flow/view_arcs.tcl
	$(call arc_run,$*,layout,$@,CORNERS=$(call corner_of,$*))
$(ARC_DIR)/liberty_%.txt: $(VIEW_DIR)/$(TOP)_%.lib $(VIEW_DIR)/$(TOP).lef $(LAYOUT_DIR)/undriven.sdc flow/view_arcs.tcl
	$(call arc_run,$*,liberty,$@,ARC_LIBERTY=$< ARC_LEF=$(VIEW_DIR)/$(TOP).lef)

# A Liberty arc may differ from the routed layout's by 5 ps, below the 8 ps of hold uncertainty.
ARC_TOLERANCE := 5
$(ARC_TABLE): $(ARC_CORNERS:%=$(ARC_DIR)/layout_%.txt) $(ARC_CORNERS:%=$(ARC_DIR)/liberty_%.txt) flow/compare_arcs.py
	python3 flow/compare_arcs.py --layout $(ARC_CORNERS:%=$(ARC_DIR)/layout_%.txt) \
	    --liberty $(ARC_CORNERS:%=$(ARC_DIR)/liberty_%.txt) --tolerance $(ARC_TOLERANCE) --out $@

# Each view check on a bad input of its own, which it must fail
views-self-test: $(VIEWS) $(ARC_DIR)/layout_FF.txt
	FLOW_DIR=$(LAYOUT_DIR) VIEW_DIR=$(VIEW_DIR) ARC_TOLERANCE=$(ARC_TOLERANCE) PNR_RUN="$(PNR_RUN)" bash flow/views_self_test.sh

# Tables of the integration notes, from the hand-off layout
# RECORD names the run record that the layout belongs to, which the tables cite.
RECORD ?= signoff_final
TABLE_DIR := $(LAYOUT_DIR)/tables
$(TABLE_DIR)/clock_%.txt: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/undriven.sdc flow/setup.tcl flow/clock_insertion.tcl
	@mkdir -p $(LAYOUT_LOG_DIR) $(@D)
	FLOW_DIR=$(LAYOUT_DIR) CORNERS=$(call corner_of,$*) CLOCK_CORNER=$* CLOCK_OUT=$@ SDC=$(LAYOUT_DIR)/undriven.sdc \
	    $(PNR_RUN) -log $(LAYOUT_LOG_DIR)/clock_$*.log flow/clock_insertion.tcl > /dev/null || { tail -30 $(LAYOUT_LOG_DIR)/clock_$*.log; exit 1; }
integration-tables: $(LAYOUT_DIR)/final.def $(ARC_CORNERS:%=$(TABLE_DIR)/clock_%.txt) $(ARC_CORNERS:%=$(VIEW_DIR)/$(TOP)_%.lib) $(ARC_TABLE)
	python3 scripts/pin_table.py --def $(LAYOUT_DIR)/final.def --record $(RECORD) --out doc/pins$(DOC_SUFFIX).rst
	python3 scripts/layout_figures.py --def $(LAYOUT_DIR)/final.def --clock $(ARC_CORNERS:%=$(TABLE_DIR)/clock_%.txt) \
	    --liberty $(foreach corner,$(ARC_CORNERS),$(corner)=$(VIEW_DIR)/$(TOP)_$(corner).lib) \
	    --arcs $(ARC_TABLE) --record $(RECORD) --out doc/layout_figures$(DOC_SUFFIX).rst

# Layout picture with the cells coloured by unit
unit-picture: $(LAYOUT_DIR)/units.png
$(LAYOUT_DIR)/units.png: $(LAYOUT_DIR)/final.def scripts/unit_picture.py
	python3 scripts/unit_picture.py --def $< --lef $(CELL_LEFS) $(MACRO_LEFS) --out $@

# Boundary of the hand-off views against the level's layout of the last release, which a checkout of
# that release builds (make views there) into RELEASED_BUILD: release 1.5's ID layout for the 1.0 GHz
# levels, 1.6's for the grade and 1.7's for the compact block
# Outline, pins, pin order, supply pins and straps must be equal; obstructions may change.
RELEASED_BUILD ?=
ifeq ($(TOP),render_engine)
RELEASED_LAYOUT := id
else ifeq ($(TOP),render_engine_l3)
RELEASED_LAYOUT := id_l3
else
RELEASED_LAYOUT := $(notdir $(SPARE_DIR))
endif
RELEASED_DIR := $(RELEASED_BUILD)/$(RELEASED_LAYOUT)
.PHONY: check-boundary
check-boundary: $(VIEW_DIR)/$(TOP).lef $(LAYOUT_DIR)/final.def scripts/compare_boundary.py
	@for file in $(RELEASED_DIR)/final.def $(RELEASED_DIR)/views/$(TOP).lef; do \
	    test -f $$file || { echo "$$file is missing: set RELEASED_BUILD to the build folder of the last release"; exit 1; }; done
	python3 scripts/compare_boundary.py --lef $(RELEASED_DIR)/views/$(TOP).lef $(VIEW_DIR)/$(TOP).lef \
	    --def $(RELEASED_DIR)/final.def $(LAYOUT_DIR)/final.def

# The grade's and the compact block's boundary arcs against the two-lane block's, at every corner and
# port group
# The last group takes the clocks, resets, scan and test ports.
.PHONY: grade-arcs compact-arcs
ARC_COMPARE_CORNERS := SS TT FF
grade-arcs compact-arcs: $(ARC_COMPARE_CORNERS:%=$(VIEW_DIR)/$(TOP)_%.lib) scripts/compare_liberty_arcs.py
	$(MAKE) --no-print-directory TOP=render_engine $(ARC_COMPARE_CORNERS:%=build/spares/views/render_engine_%.lib)
	python3 scripts/compare_liberty_arcs.py --before $(ARC_COMPARE_CORNERS:%=build/spares/views/render_engine_%.lib) \
	    --after $(ARC_COMPARE_CORNERS:%=$(VIEW_DIR)/$(TOP)_%.lib) --pins 'tile_in_*' --out $(VIEW_DIR)/$(TOP)_arcs_tile_in.txt
	python3 scripts/compare_liberty_arcs.py --before $(ARC_COMPARE_CORNERS:%=build/spares/views/render_engine_%.lib) \
	    --after $(ARC_COMPARE_CORNERS:%=$(VIEW_DIR)/$(TOP)_%.lib) --pins 'image_out_*' --out $(VIEW_DIR)/$(TOP)_arcs_image_out.txt
	python3 scripts/compare_liberty_arcs.py --before $(ARC_COMPARE_CORNERS:%=build/spares/views/render_engine_%.lib) \
	    --after $(ARC_COMPARE_CORNERS:%=$(VIEW_DIR)/$(TOP)_%.lib) --pins 'ahb_*' --out $(VIEW_DIR)/$(TOP)_arcs_ahb.txt
	python3 scripts/compare_liberty_arcs.py --before $(ARC_COMPARE_CORNERS:%=build/spares/views/render_engine_%.lib) \
	    --after $(ARC_COMPARE_CORNERS:%=$(VIEW_DIR)/$(TOP)_%.lib) --pins clk hclk rst_n hresetn 'scan_*' test_mode \
	    --out $(VIEW_DIR)/$(TOP)_arcs_other.txt

# Pins of the hand-off layout against the Integration notes' pin table, which the released layout
# wrote: every pin's edge, layer, shape and place, and the die
.PHONY: check-pin-table
check-pin-table: $(LAYOUT_DIR)/final.def scripts/pin_table.py scripts/compare_pin_tables.py
	python3 scripts/pin_table.py --def $(LAYOUT_DIR)/final.def --record check --out $(LAYOUT_DIR)/pins_check.rst
	python3 scripts/compare_pin_tables.py doc/pins$(DOC_SUFFIX).rst $(LAYOUT_DIR)/pins_check.rst
