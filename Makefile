# Render engine build

# Level: the two-lane render_engine, the three-lane derivative render_engine_l3 (make TOP=render_engine_l3), or
# the two-lane block's 1.1 GHz speed grade render_engine_1100, whose module keeps the two-lane block's name,
# so that it replaces that block in place
# The level's folders and sources are set, not defaulted, so that a make of one level called from a
# make of the other takes its own, and only the command line overrides them.
TOP ?= render_engine
ifeq ($(TOP),render_engine)
MODULE := render_engine
LANES := 2
TOP_PARAMETERS := LANES=2
DESIGN := designs/render_engine_id.json
FLOW_DIR := build/flow
HOLD_BUFFER_MAX ?= 400
DOC_SUFFIX :=
SDC := constraints/func.sdc
LEVEL_FLOORPLAN_INPUTS :=
SYNTH_EFFORT := medium
else ifeq ($(TOP),render_engine_l3)
MODULE := render_engine_l3
LANES := 3
TOP_PARAMETERS :=
DESIGN := designs/render_engine_l3_id.json
FLOW_DIR := build/flow_l3
HOLD_BUFFER_MAX ?= 600
DOC_SUFFIX := _l3
SDC := constraints/func.sdc
LEVEL_FLOORPLAN_INPUTS :=
SYNTH_EFFORT := medium
else ifeq ($(TOP),render_engine_1100)
MODULE := render_engine
LANES := 2
TOP_PARAMETERS := LANES=2
DESIGN := designs/render_engine_1100.json
FLOW_DIR := build/flow_1100
HOLD_BUFFER_MAX ?= 400
DOC_SUFFIX := _1100
SDC := constraints/render_engine_1100/func.sdc
LEVEL_FLOORPLAN_INPUTS := flow/render_engine_1100_pins.tcl
SYNTH_EFFORT := high
# The grade's layouts were judged at 4 threads, and a run repeats exactly only at its thread count
THREADS := 4
else ifeq ($(TOP),render_engine_compact)
MODULE := render_engine_compact
LANES := 2
TOP_PARAMETERS :=
DESIGN := designs/render_engine_compact.json
FLOW_DIR := build/flow_compact
HOLD_BUFFER_MAX ?= 400
DOC_SUFFIX := _compact
SDC := constraints/render_engine_compact/func.sdc
LEVEL_FLOORPLAN_INPUTS := flow/render_engine_compact_pins.tcl
SYNTH_EFFORT := medium
# The compact layouts are judged at 4 threads, two or three side by side
THREADS := 4
else
$(error TOP is $(TOP), and the levels are render_engine, render_engine_l3, render_engine_1100 and render_engine_compact)
endif
LEVELS := render_engine render_engine_l3
THREADS ?= 8
SYNTH_DIR = $(FLOW_DIR)/synth
EQUIV_DIR = $(FLOW_DIR)/equiv
EARLY_DIR = $(FLOW_DIR)/early
LOG_DIR = $(FLOW_DIR)/logs
SUM_DIR = $(FLOW_DIR)/sums

empty :=
space := $(empty) $(empty)
comma := ,

# Kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
VT := LVT SLVT
corner_libs = $(foreach vt,$(VT),\
    $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)
SLOW_DRIVER_LIB := $(KIT_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
FAST_DRIVER_LIB := $(KIT_LIB)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
TYPICAL_DRIVER_LIB := $(KIT_LIB)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACROS := fakeram7_256x32 fakeram_256x128
MACRO_LEFS := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
MACRO_LIB_DIR := build/flow/lib
MACRO_LIBS := $(MACROS:%=$(MACRO_LIB_DIR)/%.lib)

# Design sources, from the design description
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
# A trial layout may take another level's netlist (TRIAL_NETLIST), which it never synthesizes
NETLIST := $(or $(TRIAL_NETLIST),$(SYNTH_DIR)/synth.v)

export TOP MODULE TOP_PARAMETERS LANES THREADS SYNTH_EFFORT FLOW_DIR SYNTH_DIR PLATFORM_DIR SLOW_LIBS FAST_LIBS TYPICAL_LIBS
export SLOW_DRIVER_LIB FAST_DRIVER_LIB TYPICAL_DRIVER_LIB
export TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS RTL_FILES SDC NETLIST

include tools/tools.mk

.PHONY: all synth floorplan power scan global place cts stitch grt route eco hold_fast hold_slow final gds views pictures
.PHONY: check-place check-final check-hold-buffers signoff signoff-timing macro-libs clean-flow versions
.PHONY: ci-flow ci-results ci-equiv ci-early ci-floorplan equiv equiv-final probe cell-breakdown power-table power-window
.DELETE_ON_ERROR:

all: gds

# Write a checksum of a stage's inputs, touching the file only when it changes
define sum_inputs
	@mkdir -p $(@D)
	@{ echo "$(TOP) $(LANES) $(SYNTH_EFFORT) $(VT)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

FORCE:

# Macro Liberty without internal power and leakage, for the sign-off power count
macro-libs: $(MACRO_LIBS)
$(MACRO_LIB_DIR)/%.lib: $(KIT_LIB)/%.lib flow/strip_power.py
	@mkdir -p $(@D)
	python3 flow/strip_power.py $< $@

# Synthesis
synth: $(NETLIST)
$(SUM_DIR)/synth.sum: $(RTL_FILES) $(SDC) tools/synth.tcl $(MACRO_LIBS) FORCE
	$(sum_inputs)
ifeq ($(TRIAL_NETLIST),)
$(NETLIST): $(SUM_DIR)/synth.sum
	@mkdir -p $(LOG_DIR) $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_RUN) > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(LOG_DIR)/synth.log
endif

# Layout stages, each from the database of the one before
# The grade's and the compact block's settings start from the two-lane block's.
LEVEL_FILES := $(sort flow/level_$(TOP).tcl $(if $(filter render_engine_1100 render_engine_compact,$(TOP)),flow/level_render_engine.tcl))
# A stage fails on any constraint that names an object the design lacks, or selects nothing.
UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|does nothing)
run_stage = mkdir -p $(LOG_DIR) && $(PNR_RUN) -log $(LOG_DIR)/$(1).log flow/$(or $(2),$(1)).tcl > /dev/null || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }; \
    if grep -E '$(UNMATCHED)' $(LOG_DIR)/$(1).log; then echo "constraints match nothing in the $(1) stage"; exit 1; fi

floorplan: $(FLOW_DIR)/floorplan.odb
$(SUM_DIR)/floorplan.sum: flow/setup.tcl flow/floorplan.tcl $(LEVEL_FILES) $(LEVEL_FLOORPLAN_INPUTS) $(SDC) $(NETLIST) FORCE
	$(sum_inputs)
$(FLOW_DIR)/floorplan.odb: $(SUM_DIR)/floorplan.sum
	$(call run_stage,floorplan)

power: $(FLOW_DIR)/power.odb
$(SUM_DIR)/power.sum: flow/setup.tcl flow/power.tcl $(FLOW_DIR)/floorplan.def FORCE
	$(sum_inputs)
$(FLOW_DIR)/power.odb: $(SUM_DIR)/power.sum
	$(call run_stage,power)

scan: $(FLOW_DIR)/scan.odb
$(SUM_DIR)/scan.sum: flow/setup.tcl flow/scan.tcl $(FLOW_DIR)/power.def FORCE
	$(sum_inputs)
$(FLOW_DIR)/scan.odb: $(SUM_DIR)/scan.sum
	$(call run_stage,scan)

global: $(FLOW_DIR)/global.odb
$(SUM_DIR)/global.sum: flow/setup.tcl flow/global.tcl $(SDC) $(FLOW_DIR)/scan.def FORCE
	$(sum_inputs)
$(FLOW_DIR)/global.odb: $(SUM_DIR)/global.sum
	$(call run_stage,global)

place: $(FLOW_DIR)/place.odb
$(SUM_DIR)/place.sum: flow/setup.tcl flow/place.tcl $(SDC) $(FLOW_DIR)/global.def FORCE
	$(sum_inputs)
$(FLOW_DIR)/place.odb: $(SUM_DIR)/place.sum
	$(call run_stage,place)

cts: $(FLOW_DIR)/cts.odb
$(SUM_DIR)/cts.sum: flow/setup.tcl flow/cts.tcl $(HOLD_REPAIR) $(LEVEL_FILES) $(SDC) $(FLOW_DIR)/place.def FORCE
	$(sum_inputs)
$(FLOW_DIR)/cts.odb: export CORNERS = slow fast
$(FLOW_DIR)/cts.odb: $(SUM_DIR)/cts.sum
	$(call run_stage,cts)

# The chains are stitched once the tree is built, leaf by leaf
stitch: $(FLOW_DIR)/stitch.odb
$(SUM_DIR)/stitch.sum: flow/setup.tcl flow/stitch.tcl $(FLOW_DIR)/cts.def FORCE
	$(sum_inputs)
$(FLOW_DIR)/stitch.odb: $(SUM_DIR)/stitch.sum
	$(call run_stage,stitch)

grt: $(FLOW_DIR)/grt.odb
$(SUM_DIR)/grt.sum: flow/setup.tcl flow/checks.tcl flow/grt.tcl $(HOLD_REPAIR) $(LEVEL_FILES) $(SDC) $(FLOW_DIR)/stitch.def FORCE
	$(sum_inputs)
$(FLOW_DIR)/grt.odb: export CORNERS = slow fast
$(FLOW_DIR)/grt.odb: $(SUM_DIR)/grt.sum
	$(call run_stage,grt)

route: $(FLOW_DIR)/route.odb
$(SUM_DIR)/route.sum: flow/setup.tcl flow/checks.tcl flow/route.tcl $(FLOW_DIR)/grt.def FORCE
	$(sum_inputs)
$(FLOW_DIR)/route.odb: export CORNERS = slow fast
$(FLOW_DIR)/route.odb: $(SUM_DIR)/route.sum
	$(call run_stage,route)

eco: $(FLOW_DIR)/eco.odb
$(SUM_DIR)/eco.sum: flow/setup.tcl flow/checks.tcl flow/eco.tcl $(HOLD_REPAIR) flow/reset_gate.tcl $(LEVEL_FILES) $(SDC) $(FLOW_DIR)/route.def FORCE
	$(sum_inputs)
$(FLOW_DIR)/eco.odb: export CORNERS = slow fast
$(FLOW_DIR)/eco.odb: export ECO_STAGE = eco
$(FLOW_DIR)/eco.odb: export ECO_FROM = route
$(FLOW_DIR)/eco.odb: export ECO_REPAIR = setup hold
$(FLOW_DIR)/eco.odb: $(SUM_DIR)/eco.sum
	$(call run_stage,eco)

# The last hold repairs, one corner a session as sign-off times them
hold_fast: $(FLOW_DIR)/hold_fast.odb
$(SUM_DIR)/hold_fast.sum: flow/setup.tcl flow/checks.tcl flow/eco.tcl $(HOLD_REPAIR) $(LEVEL_FILES) $(SDC) $(FLOW_DIR)/eco.def FORCE
	$(sum_inputs)
$(FLOW_DIR)/hold_fast.odb: export CORNERS = fast
$(FLOW_DIR)/hold_fast.odb: export ECO_STAGE = hold_fast
$(FLOW_DIR)/hold_fast.odb: export ECO_FROM = eco
$(FLOW_DIR)/hold_fast.odb: export ECO_REPAIR = hold
$(FLOW_DIR)/hold_fast.odb: $(SUM_DIR)/hold_fast.sum
	$(call run_stage,hold_fast,eco)

hold_slow: $(FLOW_DIR)/hold_slow.odb
$(SUM_DIR)/hold_slow.sum: flow/setup.tcl flow/checks.tcl flow/eco.tcl $(HOLD_REPAIR) $(LEVEL_FILES) $(SDC) $(FLOW_DIR)/hold_fast.def FORCE
	$(sum_inputs)
$(FLOW_DIR)/hold_slow.odb: export CORNERS = slow
$(FLOW_DIR)/hold_slow.odb: export ECO_STAGE = hold_slow
$(FLOW_DIR)/hold_slow.odb: export ECO_FROM = hold_fast
$(FLOW_DIR)/hold_slow.odb: export ECO_REPAIR = hold
$(FLOW_DIR)/hold_slow.odb: $(SUM_DIR)/hold_slow.sum
	$(call run_stage,hold_slow,eco)

final: $(FLOW_DIR)/final.odb
$(SUM_DIR)/final.sum: flow/setup.tcl flow/checks.tcl flow/final.tcl $(SDC) $(FLOW_DIR)/hold_slow.def FORCE
	$(sum_inputs)
$(FLOW_DIR)/final.odb: export CORNERS = slow fast
$(FLOW_DIR)/final.odb: $(SUM_DIR)/final.sum
	$(call run_stage,final)

$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;

# GDS with the kit's cell layouts
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
gds: $(FLOW_DIR)/final.gds
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds.py
	python3 flow/gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --cells $(GDS_CELLS) --out $@

# Spare cells laid into the flow's routed layout by an ECO, in a build folder of its own: the hand-off
# layout of every level, signed off by the level's own configuration
SPARE_DIR := $(subst flow,spares,$(FLOW_DIR))
SPARE_LEFS := $(CELL_LEFS) $(MACRO_LEFS)
LAYOUT_DIR := $(SPARE_DIR)
SIGNOFF_CONFIG := $(TOP)
LAYOUT_LOG_DIR = $(LAYOUT_DIR)/logs

.PHONY: spares spare-plan check-spares ci-spares

spare-plan: $(SPARE_DIR)/plan.tcl
$(SPARE_DIR)/sums/plan.sum: $(FLOW_DIR)/final.def scripts/spare_plan.py flow/spares.toml FORCE
	$(sum_inputs)
$(SPARE_DIR)/plan.tcl: $(SPARE_DIR)/sums/plan.sum
	python3 scripts/spare_plan.py --def $(FLOW_DIR)/final.def --lef $(SPARE_LEFS) --settings flow/spares.toml \
	    --level $(TOP) --tcl $@ --report $(SPARE_DIR)/plan.txt

spares: $(SPARE_DIR)/final.odb
$(SPARE_DIR)/sums/spares.sum: flow/setup.tcl flow/spares.tcl $(SDC) $(SPARE_DIR)/plan.tcl $(FLOW_DIR)/final.def FORCE
	$(sum_inputs)
$(SPARE_DIR)/final.odb: export CORNERS = slow fast
$(SPARE_DIR)/final.odb: $(SPARE_DIR)/sums/spares.sum
	mkdir -p $(SPARE_DIR)/logs && SPARE_DIR=$(SPARE_DIR) SPARE_PLAN=$(SPARE_DIR)/plan.tcl \
	    $(PNR_RUN) -log $(SPARE_DIR)/logs/spares.log flow/spares.tcl > /dev/null || { tail -30 $(SPARE_DIR)/logs/spares.log; exit 1; }
$(SPARE_DIR)/final.def $(SPARE_DIR)/final.v $(SPARE_DIR)/final.spef: $(SPARE_DIR)/final.odb ;
$(SPARE_DIR)/final.gds: $(SPARE_DIR)/final.def flow/gds.py
	python3 flow/gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --cells $(GDS_CELLS) --out $@

# Spares of the ECO layout by module and type, their places, ties and open outputs, the SLVT share and
# the coverage. The layouts are not prerequisites, so that the check never rebuilds them.
check-spares: scripts/check_spares.py
	python3 scripts/check_spares.py --def $(SPARE_DIR)/final.def \
	    --lef $(SPARE_LEFS) --settings flow/spares.toml --level $(TOP) --chains $(FLOW_DIR)/scan_chains.txt

# The spare check and the boundary comparison on their small cases and on bad copies of them
ci-spares:
	python3 -m pytest -q tests/spares tests/boundary tests/id/test_compare_liberty_arcs.py


# Patched sources of the ID register, the grade and the compact block, copies in the build folder
include eco/eco.mk
include eco/grade.mk
include eco/compact.mk
ifeq ($(TOP),render_engine_1100)
LEVEL_SOURCES := grade-sources
else ifeq ($(TOP),render_engine_compact)
LEVEL_SOURCES := compact-sources
else
LEVEL_SOURCES := eco-sources
endif

# Placed-cell breakdown of the final layout for the Implementation document
RECORD ?= signoff_final
cell-breakdown: $(LAYOUT_DIR)/final.def scripts/cell_breakdown.py
	python3 scripts/cell_breakdown.py --def $(LAYOUT_DIR)/final.def --record $(RECORD) --out doc/cell_breakdown$(DOC_SUFFIX).rst

# Power tables from sign-off's power reports, each run given as NAME=FOLDER
# The folder is a sign-off output folder of a whole run or of --only power, such as
# build/signoff/render_engine.
POWER_RUNS ?= release_1_0=build/release_1_0/signoff/render_engine $(RECORD)=build/signoff/$(SIGNOFF_CONFIG)
POWER_OUT ?= doc/power_tables$(DOC_SUFFIX).rst
power-table: scripts/power_table.py
	python3 scripts/power_table.py --limits signoff/$(TOP).limits.toml $(addprefix --run ,$(POWER_RUNS)) --out $(POWER_OUT)

# Power over tiles 2 to 5 of the sustained run, from a netlist run and an extraction of its own,
# against sign-off's power over the bench's steady window
# POWER_SIGNOFF is a sign-off output folder of a whole run or of --only power. The sign-off folder is
# checked first, so that a run that did not measure the window fails before the simulation. The
# layout is not a prerequisite, so that the check never rebuilds it.
POWER_SIGNOFF ?= build/signoff/$(SIGNOFF_CONFIG)
POWER_WINDOW_DIR := $(LAYOUT_DIR)/power_window
POWER_WINDOW_TOLERANCE ?= 0.03
power-window:
	python3 scripts/power_window.py signoff --signoff $(POWER_SIGNOFF) --layout $(LAYOUT_DIR)/final.def
	$(MAKE) --no-print-directory $(POWER_WINDOW_DIR)/power.txt
	python3 scripts/power_window.py compare --build $(POWER_WINDOW_DIR) --signoff $(POWER_SIGNOFF) --layout $(LAYOUT_DIR)/final.def \
	    --limits signoff/$(TOP).limits.toml --tolerance $(POWER_WINDOW_TOLERANCE)

$(POWER_WINDOW_DIR)/window.json: $(LAYOUT_DIR)/final.v $(DESIGN) $(RTL_FILES) $(wildcard rtl/sim/*.v tb/*.sv) \
    scripts/power_window.py scripts/gate_netlist.py tools/gate_activity.sh tools/simulate.sh
	python3 scripts/power_window.py activity --design $(DESIGN) --netlist $(LAYOUT_DIR)/final.v --build $(POWER_WINDOW_DIR)

$(POWER_WINDOW_DIR)/power.txt: $(POWER_WINDOW_DIR)/window.json flow/power_window.tcl flow/setup.tcl $(LAYOUT_DIR)/final.spef \
    $(MACRO_LIBS)
	mkdir -p $(LAYOUT_LOG_DIR) && CORNERS=typical WINDOW_DIR=$(POWER_WINDOW_DIR) FLOW_DIR=$(LAYOUT_DIR) \
	    $(PNR_RUN) -log $(LAYOUT_LOG_DIR)/power_window.log flow/power_window.tcl > /dev/null || \
	    { tail -20 $(LAYOUT_LOG_DIR)/power_window.log; exit 1; }
	@grep -E "^(Total|Sequential|Combinational|Clock|Macro)" $@

# Run a probe script in the flow's setting, on the stages of FLOW_DIR
probe:
	mkdir -p $(LOG_DIR) && $(PNR_RUN) -log $(LOG_DIR)/probe_$(notdir $(basename $(SCRIPT))).log $(SCRIPT) > /dev/null

# Hold buffers by the class of their endpoints, at the fast corner
# The routed stages read their extracted parasitics, the earlier ones the placement estimate.
$(FLOW_DIR)/%_hold_classes.txt: $(FLOW_DIR)/%.odb flow/hold_report.tcl
	mkdir -p $(LOG_DIR) && CORNERS=fast HOLD_STAGE=$* HOLD_OUT=$@ \
	    $(if $(wildcard $(FLOW_DIR)/$*.spef),HOLD_SPEF=$(FLOW_DIR)/$*.spef) \
	    $(PNR_RUN) -log $(LOG_DIR)/hold_$*.log flow/hold_report.tcl > /dev/null || { tail -20 $(LOG_DIR)/hold_$*.log; exit 1; }
	cat $@

# Worst setup endpoints at SS, and the clock gates of the SRAM wrappers' write data at FF or SS
# (final_clock_gates_FF.txt), on the final layout and sign-off's extraction of that corner, which a
# sign-off run of the same layout must have written
# The layout is not a prerequisite, so that a report on another build's folder never rebuilds it.
REPORT_SPEF_DIR ?= build/signoff/$(TOP)/parasitics
$(FLOW_DIR)/final_setup_paths.txt: flow/setup_paths.tcl
	mkdir -p $(LOG_DIR) && CORNERS=slow PATHS_STAGE=final PATHS_SPEF=$(REPORT_SPEF_DIR)/SS.spef PATHS_OUT=$@ \
	    $(PNR_RUN) -log $(LOG_DIR)/setup_paths.log flow/setup_paths.tcl > /dev/null || { tail -20 $(LOG_DIR)/setup_paths.log; exit 1; }
	cat $@
$(FLOW_DIR)/final_clock_gates_%.txt: flow/clock_gates.tcl
	mkdir -p $(LOG_DIR) && CORNERS=$(if $(filter FF,$*),fast,slow) GATE_STAGE=final GATE_SPEF=$(REPORT_SPEF_DIR)/$*.spef \
	    GATE_OUT=$@ $(PNR_RUN) -log $(LOG_DIR)/clock_gates_$*.log flow/clock_gates.tcl > /dev/null || \
	    { tail -20 $(LOG_DIR)/clock_gates_$*.log; exit 1; }
	cat $@

# Hold buffers in the routed layout, at most the level's target
check-hold-buffers: $(LAYOUT_DIR)/final.def scripts/check_hold_buffers.py
	python3 scripts/check_hold_buffers.py --def $(LAYOUT_DIR)/final.def --max $(HOLD_BUFFER_MAX)

# Floorplan and scan targets on the stitched and on the final layout
check-place: $(FLOW_DIR)/stitch.def
	python3 scripts/check_floorplan.py --level $(TOP) --stage placed --def $<
check-final: $(LAYOUT_DIR)/final.def
	python3 scripts/check_floorplan.py --level $(TOP) --stage placed --def $<

# Layout picture of a stage, and of the routed block with its wires
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ $(IMAGE_RUN) flow/image.tcl
pictures: $(LAYOUT_DIR)/final.png $(FLOW_DIR)/grt_congestion.png
$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_SMALL=$(LAYOUT_DIR)/final_small.png IMAGE_LAYERS="M2 M3 M4 M5 M6 M7" \
	    $(IMAGE_RUN) flow/image.tcl
$(FLOW_DIR)/grt_congestion.png: $(FLOW_DIR)/grt.def flow/congestion.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_CSV=$(FLOW_DIR)/grt_congestion.csv IMAGE_SMALL=$(FLOW_DIR)/grt_congestion_small.png \
	    $(IMAGE_RUN) flow/congestion.tcl

# Sign-off of the hand-off layout from its sources, with the project's own checks
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv. The boundary is checked with the
# views (make check-boundary).
SIGNOFF_EXTRA := scan-sim reset-sim equiv-final check-hold-buffers check-spares check-pin-table
SIGNOFF_ARGS ?=
# Every step runs, and the target fails if any of them failed.
signoff: $(MACRO_LIBS) $(LEVEL_SOURCES) $(LAYOUT_DIR)/final.gds
	@status=0; \
	signoff run signoff/$(SIGNOFF_CONFIG).toml $(SIGNOFF_ARGS) || status=1; \
	python3 scripts/check_floorplan.py --level $(TOP) --stage placed --def $(LAYOUT_DIR)/final.def || status=1; \
	for target in $(SIGNOFF_EXTRA); do \
	    if $(MAKE) -n $$target > /dev/null 2>&1; then $(MAKE) --no-print-directory $$target || status=1; \
	    else echo "NOT RUN: make has no target $$target"; status=1; fi; \
	done; \
	exit $$status

# Timing and limits only, between layouts
signoff-timing: $(MACRO_LIBS) $(LAYOUT_DIR)/final.gds
	signoff run signoff/$(SIGNOFF_CONFIG).toml --only slack,electrical --out build/signoff_timing/$(SIGNOFF_CONFIG)

# Spare cells of the hand-off layout with their area and power at TT and SS, one corner a session
# Their inputs are tied and their outputs open, so leakage is all that they draw.
.PHONY: spare-power
SPARE_POWER_CORNERS := TT SS
spare-power: $(SPARE_POWER_CORNERS:%=$(LAYOUT_DIR)/spare_power_%.txt)
	@head -4 -q $^
$(LAYOUT_DIR)/spare_power_%.txt: $(LAYOUT_DIR)/final.odb flow/setup.tcl flow/spare_power.tcl
	mkdir -p $(LAYOUT_LOG_DIR) && FLOW_DIR=$(LAYOUT_DIR) CORNERS=$(call corner_of,$*) SPARE_CORNER=$* SPARE_POWER_OUT=$@ \
	    $(PNR_RUN) -log $(LAYOUT_LOG_DIR)/spare_power_$*.log flow/spare_power.tcl > /dev/null || \
	    { tail -20 $(LAYOUT_LOG_DIR)/spare_power_$*.log; exit 1; }

clean-flow:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/sums $(FLOW_DIR)/logs $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def \
	    $(FLOW_DIR)/*.gds $(FLOW_DIR)/*.spef $(VIEW_DIR)

versions:
	@$(TOOL_VERSIONS)

# Continuous integration: the flow through global placement from a clean build
CI_DIR := $(FLOW_DIR)/ci
ci-flow:
	rm -rf $(CI_DIR)
	$(MAKE) FLOW_DIR=$(CI_DIR) global

# The other CI steps judge that flow's results
ci-results:
	@for file in $(CI_DIR)/global.def $(CI_DIR)/global.v; do \
	    test -f $$file || { echo "$$file is missing: run make ci-flow first"; exit 1; }; done

# Equivalence of the last netlist of that flow with the RTL
ci-equiv: ci-results
	$(MAKE) FLOW_DIR=$(CI_DIR) equiv

equiv: EQUIV_NETLIST = $(FLOW_DIR)/global.v
equiv: $(FLOW_DIR)/global.odb
	$(EQUIV_RUN)

# Early sign-off of the constraints and taps on the placed DEF
ci-early: $(MACRO_LIBS) ci-results
	signoff run signoff/$(TOP).toml --early $(CI_DIR)/global.def --out $(CI_DIR)/early

# Floorplan and scan targets on the placed DEF, and the check's own bad input
ci-floorplan: ci-results
	python3 scripts/check_floorplan.py --level $(TOP) --stage global --def $(CI_DIR)/global.def
	python3 -m pytest -q tests/floorplan

include flow/views.mk
include flow/compact.mk
include tests/reset_forms.mk

# Equivalence of the hand-off netlist, written from the final DEF as sign-off reads it, with the RTL
equiv-final: EQUIV_NETLIST = $(VIEW_DIR)/$(TOP).v
equiv-final: EQUIV_DIR = $(LAYOUT_DIR)/equiv_final
equiv-final: $(VIEW_DIR)/$(TOP).v
	$(EQUIV_RUN)

include tests/checks.mk
include tests/area.mk
include tests/grade_bench.mk
