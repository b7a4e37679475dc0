# Release 1.7: the compact block's trial layout and its pins

# Trial of the compact outline: the two-lane block's synthesized netlist placed and globally routed
# in the compact core with the compact block's macro places, pins and constraints, in a build folder
# of its own. Its congestion map, overflow and worst paths set the channel widths.
COMPACT_TRIAL_DIR ?= build/flow_compact_trial
.PHONY: compact-trial compact-pins
compact-trial:
	$(MAKE) --no-print-directory TOP=render_engine synth
	$(MAKE) --no-print-directory TOP=render_engine_compact MODULE=render_engine TRIAL_NETLIST=build/flow/synth/synth.v \
	    FLOW_DIR=$(COMPACT_TRIAL_DIR) grt $(COMPACT_TRIAL_DIR)/grt_congestion.png $(COMPACT_TRIAL_DIR)/grt.png

$(COMPACT_TRIAL_DIR)/grt.png: $(COMPACT_TRIAL_DIR)/grt.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_SMALL=$(COMPACT_TRIAL_DIR)/grt_small.png IMAGE_LAYERS="M2 M3 M4 M5 M6 M7" \
	    $(IMAGE_RUN) flow/image.tcl

# Pins of the compact block from release 1.5's two-lane DEF: west and east pins at their y, the south
# group moved whole onto the middle channel's centre (the gap between the kernel banks at 53.760 um
# and the corner turns at 94.760 um)
COMPACT_PINS_DEF ?= build/id/final.def
COMPACT_SOUTH_CENTRE ?= 74.26
compact-pins:
	python3 scripts/pins_from_def.py --def $(COMPACT_PINS_DEF) \
	    --name "the compact block, from the two-lane block of release 1.5 (the ID register's layout)" \
	    --die-width 159.732 --south-centre $(COMPACT_SOUTH_CENTRE) --out flow/render_engine_compact_pins.tcl

# Power and hold cells of the first clock tree, before routing: the bench's window run on the tree's
# netlist, and the power at TT on the placement's wire estimates
TREE_POWER_DIR = $(FLOW_DIR)/tree_power
.PHONY: tree-power
tree-power: $(FLOW_DIR)/cts.odb $(MACRO_LIBS)
	python3 scripts/power_window.py activity --design $(DESIGN) --netlist $(FLOW_DIR)/cts.v --build $(TREE_POWER_DIR)
	mkdir -p $(LOG_DIR) && CORNERS=typical POWER_STAGE=cts WINDOW_DIR=$(TREE_POWER_DIR) FLOW_DIR=$(FLOW_DIR) \
	    $(PNR_RUN) -log $(LOG_DIR)/tree_power.log flow/power_window.tcl > /dev/null || \
	    { tail -20 $(LOG_DIR)/tree_power.log; exit 1; }
	@grep -E "^(Total|Sequential|Combinational|Clock|Macro)" $(TREE_POWER_DIR)/power.txt
	python3 scripts/check_hold_buffers.py --def $(FLOW_DIR)/cts.def --max $(HOLD_BUFFER_MAX)

# Worst static IR drop at the accumulator, the macro farthest from a VDD bump column, from the
# voltage tables of the level's sign-off run
IR_SIGNOFF_DIR ?= build/signoff/$(SIGNOFF_CONFIG)/ir
.PHONY: ir-accumulator
ir-accumulator: scripts/ir_region.py
	python3 scripts/ir_region.py --def $(LAYOUT_DIR)/final.def --lef $(MACRO_LEFS) --macro u_detect_accumulate \
	    --supply 0.7 --power $(IR_SIGNOFF_DIR)/VDD.voltage.csv --ground $(IR_SIGNOFF_DIR)/VSS.voltage.csv
