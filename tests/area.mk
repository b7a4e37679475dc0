# Area breakdown of the hand-off layout

AREA_DEF ?= $(LAYOUT_DIR)/final.def
AREA_DIR ?= build/area_breakdown$(DOC_SUFFIX)
AREA_RECORD ?= area_breakdown

.PHONY: area-breakdown check-area-breakdown

# Break the layout's area down by part and its empty rows by region, and draw the regions
# The layout is not a prerequisite, so that the breakdown never rebuilds a released database.
area-breakdown: scripts/area_breakdown.py
	@test -f $(AREA_DEF) || { echo "$(AREA_DEF) is missing: build or copy the hand-off layout first"; exit 1; }
	@mkdir -p $(AREA_DIR)
	python3 scripts/area_breakdown.py --def $(AREA_DEF) --lef $(CELL_LEFS) $(MACRO_LEFS) --record $(AREA_RECORD) \
	    --table $(AREA_DIR)/table.rst --picture $(AREA_DIR)/regions.png

# Run the breakdown on its small layout and on bad copies of it
check-area-breakdown:
	python3 -m pytest -q tests/area
