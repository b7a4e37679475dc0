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

# Layout picture with the cells coloured by unit, and on the ID layout the spares that its plan uses
UNIT_PLAN := $(if $(filter id,$(HANDOFF)),$(ID_DIR)/plan.json)
unit-picture: $(LAYOUT_DIR)/units.png
$(LAYOUT_DIR)/units.png: $(LAYOUT_DIR)/final.def $(UNIT_PLAN) scripts/unit_picture.py
	python3 scripts/unit_picture.py --def $< --lef $(CELL_LEFS) $(MACRO_LEFS) $(if $(UNIT_PLAN),--plan $(UNIT_PLAN)) --out $@

# Routed close-up of the ID register's spares and rewired pins at the register interface
# It fails on a layout that lacks the plan's nets, such as the spare ECO's.
.PHONY: id-closeup
id-closeup: $(LAYOUT_DIR)/id_closeup.png
$(LAYOUT_DIR)/id_closeup.png: $(LAYOUT_DIR)/final.def $(ID_DIR)/plan.json flow/id_closeup.tcl
	CLOSEUP_DEF=$< CLOSEUP_PLAN=$(ID_DIR)/plan.json CLOSEUP_PNG=$@ $(IMAGE_RUN) flow/id_closeup.tcl

# Boundary of the hand-off views against the layout before the last change: the ID layout against the
# spare ECO's (release 1.4), and the spare ECO's against the released flow's (release 1.3), whose
# abstracts are built with their own HANDOFF
# Outline, pins, pin order, supply pins and straps must be equal; obstructions may change.
# The 1.1 GHz grade is held to the two-lane block of release 1.5, the ID layout.
ifeq ($(HANDOFF),grade)
BASE_ARGS := TOP=render_engine HANDOFF=id
BASE_DIR := build/id
RELEASED_LEF := $(BASE_DIR)/views/render_engine.lef
else
BASE_ARGS := HANDOFF=$(if $(filter id,$(HANDOFF)),spares,released)
BASE_DIR := $(if $(filter id,$(HANDOFF)),$(SPARE_DIR),$(FLOW_DIR))
RELEASED_LEF := $(BASE_DIR)/views/$(TOP).lef
endif
.PHONY: check-boundary id-arcs
ifeq ($(HANDOFF),compact)
# The compact block is held to the two-lane block of release 1.5 at its edges: the west pins in
# place, the east pins at their y and edge distance, the south group in order and pitch.
check-boundary: $(LAYOUT_DIR)/final.def scripts/compare_edge_pins.py
	$(MAKE) --no-print-directory TOP=render_engine HANDOFF=id build/id/final.def
	python3 scripts/compare_edge_pins.py --released build/id/final.def --new $(LAYOUT_DIR)/final.def
else
check-boundary: $(VIEW_DIR)/$(TOP).lef $(LAYOUT_DIR)/final.def scripts/compare_boundary.py
	$(MAKE) --no-print-directory $(BASE_ARGS) $(RELEASED_LEF)
	python3 scripts/compare_boundary.py --lef $(RELEASED_LEF) $(VIEW_DIR)/$(TOP).lef --def $(BASE_DIR)/final.def $(LAYOUT_DIR)/final.def
endif

# The bus interface's arcs in the ID layout's Liberty views against the spare ECO's, at every corner
ID_ARC_CORNERS := SS TT FF
id-arcs: $(ID_ARC_CORNERS:%=$(VIEW_DIR)/$(TOP)_%.lib) scripts/compare_liberty_arcs.py
	$(MAKE) --no-print-directory HANDOFF=spares $(ID_ARC_CORNERS:%=$(SPARE_DIR)/views/$(TOP)_%.lib)
	python3 scripts/compare_liberty_arcs.py --before $(ID_ARC_CORNERS:%=$(SPARE_DIR)/views/$(TOP)_%.lib) \
	    --after $(ID_ARC_CORNERS:%=$(VIEW_DIR)/$(TOP)_%.lib) --pins 'ahb_*' --out $(VIEW_DIR)/$(TOP)_ahb_arcs.txt

# The grade's and the compact block's boundary arcs against the two-lane block of release 1.5, at
# every corner and port group
# The last group takes the clocks, resets, scan and test ports.
.PHONY: grade-arcs compact-arcs
grade-arcs compact-arcs: $(ID_ARC_CORNERS:%=$(VIEW_DIR)/$(TOP)_%.lib) scripts/compare_liberty_arcs.py
	$(MAKE) --no-print-directory TOP=render_engine HANDOFF=id $(ID_ARC_CORNERS:%=build/id/views/render_engine_%.lib)
	python3 scripts/compare_liberty_arcs.py --before $(ID_ARC_CORNERS:%=build/id/views/render_engine_%.lib) \
	    --after $(ID_ARC_CORNERS:%=$(VIEW_DIR)/$(TOP)_%.lib) --pins 'tile_in_*' --out $(VIEW_DIR)/$(TOP)_arcs_tile_in.txt
	python3 scripts/compare_liberty_arcs.py --before $(ID_ARC_CORNERS:%=build/id/views/render_engine_%.lib) \
	    --after $(ID_ARC_CORNERS:%=$(VIEW_DIR)/$(TOP)_%.lib) --pins 'image_out_*' --out $(VIEW_DIR)/$(TOP)_arcs_image_out.txt
	python3 scripts/compare_liberty_arcs.py --before $(ID_ARC_CORNERS:%=build/id/views/render_engine_%.lib) \
	    --after $(ID_ARC_CORNERS:%=$(VIEW_DIR)/$(TOP)_%.lib) --pins 'ahb_*' --out $(VIEW_DIR)/$(TOP)_arcs_ahb.txt
	python3 scripts/compare_liberty_arcs.py --before $(ID_ARC_CORNERS:%=build/id/views/render_engine_%.lib) \
	    --after $(ID_ARC_CORNERS:%=$(VIEW_DIR)/$(TOP)_%.lib) --pins clk hclk rst_n hresetn 'scan_*' test_mode \
	    --out $(VIEW_DIR)/$(TOP)_arcs_other.txt
