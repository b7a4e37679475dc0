#!/usr/bin/env python3
"""Floorplan and scan check of the placed render engine."""
import argparse
import glob
import os
import re
import sys

# Targets from the specification
MAX_ASPECT = 1.5
OUTLINE_TOLERANCE = 0.0005
MAX_SLVT_SHARE = 0.32
M7_RESERVED_SHARE = 1.0 / 3.0
M7_HALF_WIDTH = 0.04
SIGNAL_LAYERS = ("M2", "M7")
CLOCK_LAYERS = ("M4", "M7")
SUPPLY_LAYERS = ("M8", "M9")
MACRO_HALO = 1.0
PIN_ROOM = 4.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")

# Edge of each port
PORT_SIDES = [
    (re.compile(r"^tile_in_"), "west"),
    (re.compile(r"^image_out_"), "east"),
    (re.compile(r"^(ahb_|clk$|hclk$|rst_n$|hresetn$|scan_|test_mode$)"), "south"),
]

# Macros by role: master, instance pattern and orientation (pins east is FN, pins west is N)
MACRO_ROLES = {
    "ping0": ("fakeram7_256x32", r"u_tile_buffer.*u_ping0", "FN"),
    "ping1": ("fakeram7_256x32", r"u_tile_buffer.*u_ping1", "FN"),
    "spectrum": ("fakeram_256x128", r"u_mask_spectrum", "FN"),
    "accumulator": ("fakeram_256x128", r"u_detect_accumulate", "N"),
}
for lane in range(3):
    MACRO_ROLES[f"bank{lane}"] = ("fakeram_256x128", rf"g_lane\W+{lane}\W.*u_kernel_multiplier", "N")
    MACRO_ROLES[f"turn{lane}"] = ("fakeram_256x128", rf"g_lane\W+{lane}\W.*u_corner_turn", "N")

# Fixed outline and macro places of each level, lower left corners in um
# The two-lane outline is the frozen one of the Implementation document, which the 1.1 GHz grade keeps. The three-lane level
# wraps render_engine in u_render_engine, so its flat names carry that prefix, and lane 2's
# macros stand on the centre line between the north and south macros.
# Utilization ceilings of each level, at the start (the floorplan's stop) and placed
# The released levels start at up to 55%, because the clock tree, repairs and port buffers add about
# 7 points and the layouts routed clean up to 61%. The compact outline starts at 63% with the two-lane
# netlist, so it may start at up to 64%, and stays under the 72% placed ceiling that every level keeps.
RELEASED_UTILIZATION = {"max_start_utilization": 0.55, "max_placed_utilization": 0.72}
COMPACT_UTILIZATION = {"max_start_utilization": 0.64, "max_placed_utilization": 0.72}

LEVELS = {
    "render_engine": {
        **RELEASED_UTILIZATION,
        "prefix": "",
        "lanes": 2,
        "max_die_area": 35700.0,
        "die": (0.0, 0.0, 191.592, 186.30),
        "core": (4.32, 2.16, 187.272, 184.14),
        "places": {
            "ping0": (4.320, 136.080),
            "ping1": (4.320, 8.160),
            "spectrum": (4.320, 51.120),
            "bank0": (46.576, 100.128),
            "bank1": (46.576, 2.160),
            "turn0": (119.010, 100.128),
            "turn1": (119.010, 2.160),
            "accumulator": (170.552, 51.120),
        },
        "centre_line": (),
    },
    "render_engine_1100": {
        **RELEASED_UTILIZATION,
        "prefix": "",
        "lanes": 2,
        "max_die_area": 35700.0,
        "die": (0.0, 0.0, 191.592, 186.30),
        "core": (4.32, 2.16, 187.272, 184.14),
        "places": {
            "ping0": (4.320, 136.080),
            "ping1": (4.320, 8.160),
            "spectrum": (4.320, 51.120),
            "bank0": (46.576, 100.128),
            "bank1": (46.576, 2.160),
            "turn0": (119.010, 100.128),
            "turn1": (119.010, 2.160),
            "accumulator": (170.552, 51.120),
        },
        "centre_line": (),
    },
    "render_engine_l3": {
        **RELEASED_UTILIZATION,
        "prefix": "u_render_engine.",
        "lanes": 3,
        "max_die_area": 48110.0,
        "die": (0.0, 0.0, 221.616, 217.080),
        "core": (4.320, 2.160, 217.296, 214.920),
        "places": {
            "ping0": (4.320, 151.488),
            "ping1": (4.320, 23.568),
            "spectrum": (4.320, 66.528),
            "bank0": (46.576, 130.896),
            "bank1": (46.576, 2.160),
            "turn0": (153.056, 130.896),
            "turn1": (153.056, 2.160),
            "bank2": (71.936, 66.528),
            "turn2": (127.696, 66.528),
            "accumulator": (200.576, 66.528),
        },
        "centre_line": ("spectrum", "bank2", "turn2", "accumulator"),
    },
    # The compact block wraps render_engine in u_render_engine, like the three-lane level, and keeps
    # the two-lane block's height and macro y with narrower channels between the macro columns.
    "render_engine_compact": {
        **COMPACT_UTILIZATION,
        "prefix": "u_render_engine.",
        "lanes": 2,
        "max_die_area": 30340.0,
        "die": (0.0, 0.0, 159.732, 186.30),
        "core": (4.32, 2.16, 155.412, 184.14),
        "places": {
            "ping0": (4.320, 136.080),
            "ping1": (4.320, 8.160),
            "spectrum": (4.320, 51.120),
            "bank0": (37.040, 100.128),
            "bank1": (37.040, 2.160),
            "turn0": (94.760, 100.128),
            "turn1": (94.760, 2.160),
            "accumulator": (138.692, 51.120),
        },
        "centre_line": (),
    },
}


class Report:
    """Collects the outcome of each check and prints it as it runs."""

    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, faults, figure=""):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {figure}".rstrip(": "))
            for fault in faults[:20]:
                print(f"     {fault}")
            if len(faults) > 20:
                print(f"     and {len(faults) - 20} more")
        else:
            self.passed += 1
            print(f"pass {name}: {figure}".rstrip(": "))


def read_lef_sizes(paths):
    """Return {master: (width, height)} in microns from LEF files."""
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[:1] == ["END"] and words[1:2] == [master]:
                    master = None
    return sizes


def sections(text):
    """Split a DEF into its named sections."""
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|VIAS)\s+\d+\s*;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def parse_def(path):
    """Read the parts of a DEF that the checks need."""
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"{path}: no UNITS line")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        sys.exit(f"{path}: no rectangular DIEAREA")
    design["die"] = [int(value) / scale for value in die.groups()]
    design["rows"] = []
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, _, step, _ = row.groups()
        x0, y0 = int(x) / scale, int(y) / scale
        design["rows"].append((x0, y0, x0 + int(count) * int(step) / scale, y0 + 0.27))
    parts = sections(text)
    design["components"] = []
    for entry in parts.get("COMPONENTS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        status, x, y, orient = (place.group(1), int(place.group(2)) / scale, int(place.group(3)) / scale,
                                place.group(4)) if place else ("UNPLACED", 0.0, 0.0, "N")
        design["components"].append({"name": name.replace("\\", ""), "master": master, "status": status,
                                     "x": x, "y": y, "orient": orient})
    design["pins"] = []
    for entry in parts.get("PINS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        design["pins"].append({"name": match.group(1).replace("\\", ""), "special": "+ SPECIAL" in entry,
                               "direction": direction.group(1) if direction else "",
                               "layers": layers, "placed": bool(place),
                               "x": int(place.group(2)) / scale if place else None,
                               "y": int(place.group(3)) / scale if place else None})
    design["layer_blockages"] = []
    design["placement_blockages"] = []
    for entry in parts.get("BLOCKAGES", "").split(";"):
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not rect:
            continue
        box = [int(value) / scale for value in rect.groups()]
        layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
        if layer:
            design["layer_blockages"].append((layer.group(1), box))
        elif "PLACEMENT" in entry:
            design["placement_blockages"].append(box)
    design["via_layers"] = {}
    for entry in parts.get("VIAS", "").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", entry)
        if match and layers:
            design["via_layers"][match.group(1)] = {layers.group(1), layers.group(2)}
    design["special"] = []
    for entry in re.split(r"\n\s*-\s+", parts.get("SPECIALNETS", "")):
        words = entry.split()
        if not words:
            continue
        net = words[0]
        for layer, width, points, via in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)[^(]*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)((?!NEW\b)[^\s;]+)?", entry):
            coordinates = [[int(value) / scale if value != "*" else None for value in pair.split()[:2]]
                           for pair in re.findall(r"\(([^)]*)\)", points)]
            for index in range(1, len(coordinates)):
                for axis in (0, 1):
                    if coordinates[index][axis] is None:
                        coordinates[index][axis] = coordinates[index - 1][axis]
            via_name = via if via and not via.startswith("+") and via != "NEW" else None
            design["special"].append({"net": net, "layer": layer, "width": int(width) / scale,
                                      "points": coordinates, "via": via_name})
    design["nets"] = {}
    for entry in parts.get("NETS", "").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        wires = re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)", match.group(2))
        m7 = [(int(x) / scale, "wire") for x in re.findall(r"(?:ROUTED|NEW)\s+M7\s+\(\s*(-?\d+)\s", match.group(2))]
        m7 += [(int(x) / scale, via) for x, via in
               re.findall(r"\(\s*(-?\d+)\s+-?\d+\s*\)\s+(VIA67\S*|VIA78\S*)", match.group(2))]
        design["nets"][match.group(1).replace("\\", "")] = {
            "pins": [(inst.replace("\\", ""), pin) for inst, pin in connections], "layers": wires, "m7": m7}
    return design


def read_settings(paths):
    """Return the text of the flow's settings files."""
    text = ""
    for path in paths:
        with open(path) as handle:
            text += handle.read() + "\n"
    return text


def box_of(component, sizes):
    width, height = sizes.get(component["master"], (0.0, 0.0))
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_outline(report, design, level):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = max(width, height) / min(width, height)
    faults = []
    if aspect > MAX_ASPECT:
        faults.append(f"aspect ratio {aspect:.3f} is above {MAX_ASPECT}")
    max_area = level["max_die_area"]
    if max_area is not None and width * height > max_area:
        faults.append(f"die area {width * height:.1f} um2 is above {max_area:.0f}")
    die = level["die"]
    if any(abs(a - b) > OUTLINE_TOLERANCE for a, b in zip(design["die"], die)):
        faults.append(f"die ({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f}) is not the fixed outline "
                      f"({die[0]:.3f} {die[1]:.3f}) ({die[2]:.3f} {die[3]:.3f})")
    core = core_of(design)
    if core is None or any(abs(a - b) > OUTLINE_TOLERANCE for a, b in zip(core, level["core"])):
        faults.append(f"core {tuple(round(v, 3) for v in core) if core else None} is not the fixed core {level['core']}")
    report.check("outline", faults, f"{width:.3f} x {height:.3f} um, {width * height:.1f} um2, aspect {aspect:.3f}")


def core_of(design):
    rows = design["rows"]
    if not rows:
        return None
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))


def check_utilization(report, design, sizes, settings, level_settings, level):
    faults = []
    start_ceiling = level["max_start_utilization"]
    placed_ceiling = level["max_placed_utilization"]
    # The level's own stop comes before the floorplan's default
    setting = re.search(r"set max_utilization\s+([\d.]+)", level_settings) or \
        re.search(r"set max_utilization\s+([\d.]+)", settings)
    if not setting or float(setting.group(1)) > start_ceiling + 1e-6:
        faults.append(f"the floorplan does not stop above {start_ceiling:.0%} starting utilization")
    core = core_of(design)
    if core is None:
        report.check("utilization", ["the DEF has no rows"])
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    # Count cells, taps, end caps and macros, and leave fill out, as sign-off's utilization does
    cells = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"]
                if c["master"] in sizes and not FILL.match(c["master"]))
    missing = sorted({c["master"] for c in design["components"] if c["master"] not in sizes})
    if missing:
        faults.append(f"no LEF size for {' '.join(missing[:5])}")
    utilization = cells / core_area
    if utilization >= placed_ceiling:
        faults.append(f"cells and macros fill {utilization:.1%} of the core, not under {placed_ceiling:.0%}")
    report.check("utilization", faults, f"{utilization:.1%} of a {core_area:.0f} um2 core with taps and macros, floorplan stops above "
                 f"{float(setting.group(1)) if setting else float('nan'):.0%} at the start")


def find_macros(design, sizes, level):
    macros = {}
    faults = []
    prefix = level["prefix"]
    blocks = [c for c in design["components"] if c["master"].startswith("fakeram")]
    for role in level["places"]:
        master, pattern, _ = MACRO_ROLES[role]
        found = [c for c in blocks if c["master"] == master and c["name"].startswith(prefix)
                 and re.search(pattern, c["name"][len(prefix):])]
        if len(found) != 1:
            faults.append(f"{len(found)} {master} instances match the {role} pattern {prefix}{pattern}")
        else:
            macros[role] = found[0]
    if len(blocks) != len(level["places"]):
        faults.append(f"{len(blocks)} macros in the design, {len(level['places'])} expected")
    return macros, faults


def check_macros(report, design, sizes, macros, faults, level):
    core = core_of(design)
    boxes = {role: box_of(macro, sizes) for role, macro in macros.items()}
    for role, macro in macros.items():
        expected = MACRO_ROLES[role][2]
        x, y = level["places"][role]
        box = box_of(macro, sizes)
        if abs(box[0] - x) > OUTLINE_TOLERANCE or abs(box[1] - y) > OUTLINE_TOLERANCE:
            faults.append(f"{macro['name']} stands at ({box[0]:.3f} {box[1]:.3f}), not at its fixed "
                          f"({x:.3f} {y:.3f})")
        if macro["orient"] != expected:
            faults.append(f"{macro['name']} stands {macro['orient']}, expected {expected} with its pins "
                          f"facing {'east' if expected == 'FN' else 'west'}")
        if macro["status"] not in ("FIXED", "FIRM", "COVER"):
            faults.append(f"{macro['name']} is {macro['status']}, not fixed")
    if core and len(boxes) == len(level["places"]):
        tolerance = 0.1
        middle = (core[1] + core[3]) / 2
        for role in ("ping0", "spectrum", "ping1"):
            if abs(boxes[role][0] - core[0]) > tolerance:
                faults.append(f"{role} is not on the west edge of the core")
        if not (boxes["ping1"][3] <= boxes["spectrum"][1] + tolerance and
                boxes["spectrum"][3] <= boxes["ping0"][1] + tolerance):
            faults.append("the west stack is not ping1, mask spectrum, ping0 from south to north")
        if abs(boxes["accumulator"][2] - core[2]) > tolerance:
            faults.append("the accumulator is not on the east edge of the core")
        for lane in range(level["lanes"]):
            bank, turn = boxes[f"bank{lane}"], boxes[f"turn{lane}"]
            if not boxes["spectrum"][2] < bank[0] < turn[0] < boxes["accumulator"][0]:
                faults.append(f"lane {lane} does not run west to east: spectrum, bank, corner turn, accumulator")
        for role in ("bank", "turn"):
            north, south = boxes[f"{role}0"], boxes[f"{role}1"]
            if north[1] < middle - tolerance or south[3] > middle + tolerance:
                faults.append(f"{role} of lane 0 is not in the north half or lane 1 not in the south half")
            if abs(north[0] - south[0]) > tolerance or abs((north[1] - middle) - (middle - south[3])) > tolerance:
                faults.append(f"the {role} macros of the two lanes are not mirrored about the centre line")
        for role in level["centre_line"]:
            centre = (boxes[role][1] + boxes[role][3]) / 2
            if abs(centre - middle) > tolerance:
                faults.append(f"{role} centres at y {centre:.3f}, off the centre line at {middle:.3f}")

        # Keep lane 2 clear in x of the north and south macros, so that it needs no band of its own
        for lane in range(2, level["lanes"]):
            for role in (f"bank{lane}", f"turn{lane}"):
                for other in ("bank0", "turn0", "bank1", "turn1"):
                    left = max(boxes[role][0], boxes[other][0])
                    right = min(boxes[role][2], boxes[other][2])
                    if left < right:
                        faults.append(f"{role} shares x {left:.3f} to {right:.3f} with {other}")
        for role, box in boxes.items():
            if box[0] < core[0] - tolerance or box[2] > core[2] + tolerance or \
                    box[1] < core[1] - tolerance or box[3] > core[3] + tolerance:
                faults.append(f"{role} lies outside the core")
            for other, other_box in boxes.items():
                if other < role and overlaps(box, other_box):
                    faults.append(f"{role} overlaps {other}")
    report.check("macro placement and orientation", faults, f"{len(macros)} macros upright and placed by role")


def check_control(report, design, level):
    """Check that the sequencer and register interface sit at the centre of the south edge."""
    core = core_of(design)
    faults = []
    figures = []
    for unit in (level["prefix"] + "u_sequencer", level["prefix"] + "u_ahb_registers"):
        cells = [c for c in design["components"] if c["name"].startswith(unit + ".") and c["status"] != "UNPLACED"]
        if not cells or core is None:
            faults.append(f"no placed cell of {unit}")
            continue
        x = sum(c["x"] for c in cells) / len(cells)
        y = sum(c["y"] for c in cells) / len(cells)
        figures.append(f"{unit} at ({x:.0f}, {y:.0f})")
        width, height = core[2] - core[0], core[3] - core[1]
        if not core[0] + width / 3 <= x <= core[2] - width / 3 or y > core[1] + height / 4:
            faults.append(f"{unit} centres at ({x:.1f}, {y:.1f}) um, outside the middle third of the south quarter")
    report.check("control placement", faults, ", ".join(figures))


def check_keepouts(report, design, sizes, macros, legal):
    """Check halos, pin-edge room and, once cells are legal, that none lies on a macro."""
    faults = []
    cells = [c for c in design["components"] if not c["master"].startswith("fakeram")]
    for role, macro in macros.items():
        box = box_of(macro, sizes)
        halo = (box[0] - MACRO_HALO, box[1] - MACRO_HALO, box[2] + MACRO_HALO, box[3] + MACRO_HALO)
        if macro["orient"] == "FN":
            room = (box[2], box[1], box[2] + PIN_ROOM, box[3])
        else:
            room = (box[0] - PIN_ROOM, box[1], box[0], box[3])
        covered = [b for b in design["placement_blockages"]
                   if b[0] <= room[0] + 0.01 and b[2] >= room[2] - 0.01 and b[1] <= room[1] + 0.01 and b[3] >= room[3] - 0.01]
        if not covered:
            faults.append(f"{macro['name']} has no {PIN_ROOM} um blockage along its pin edge")
        inner = (halo[0] + 0.01, halo[1] + 0.01, halo[2] - 0.01, halo[3] - 0.01)
        for row in design["rows"]:
            if overlaps(row, inner):
                faults.append(f"a row reaches into the halo of {macro['name']}")
                break
        for cell in cells if legal else []:
            if cell["status"] != "UNPLACED" and overlaps(box_of(cell, sizes), box):
                faults.append(f"{cell['name']} lies on {macro['name']}")
                break
    overlap = "no cell on a macro" if legal else "cells are held off the macros once legalized"
    report.check("keep-outs", faults, f"halo {MACRO_HALO} um, pin-edge room {PIN_ROOM} um, {overlap}")


def check_pins(report, design, macros, sizes):
    faults = []
    x0, y0, x1, y1 = design["die"]
    signal_pins = [p for p in design["pins"] if not p["special"]]
    for pin in signal_pins:
        side = next((edge for pattern, edge in PORT_SIDES if pattern.match(pin["name"])), None)
        if side is None:
            faults.append(f"{pin['name']} has no side in the plan")
            continue
        if not pin["placed"]:
            faults.append(f"{pin['name']} is not placed")
            continue
        distance = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0}[side]
        if distance > 0.5:
            actual = min((pin["x"] - x0, "west"), (x1 - pin["x"], "east"), (pin["y"] - y0, "south"),
                         (y1 - pin["y"], "north"))[1]
            faults.append(f"{pin['name']} is on the {actual} edge, not the {side}")
        for layer in pin["layers"]:
            if LAYER_ORDER.index(layer) > LAYER_ORDER.index(SIGNAL_LAYERS[1]):
                faults.append(f"{pin['name']} is on {layer}, above {SIGNAL_LAYERS[1]}")
    if "ping0" in macros and "ping1" in macros and "accumulator" in macros:
        stack = (box_of(macros["ping1"], sizes)[1], box_of(macros["ping0"], sizes)[3])
        accumulator = box_of(macros["accumulator"], sizes)
        for pin in signal_pins:
            if not pin["placed"]:
                continue
            if pin["name"].startswith("tile_in_") and not stack[0] <= pin["y"] <= stack[1]:
                faults.append(f"{pin['name']} is not beside the tile buffers")
            if pin["name"].startswith("image_out_") and not accumulator[1] <= pin["y"] <= accumulator[3]:
                faults.append(f"{pin['name']} is not beside the accumulator")
    report.check("pin sides", faults, f"{len(signal_pins)} signal pins")


def check_layers(report, design, settings):
    faults = []
    signal = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", settings)
    clock = re.search(r"-clock\s+(\S+)-(\S+)", settings)
    if not signal or (signal.group(1), signal.group(2)) != SIGNAL_LAYERS:
        faults.append(f"the flow does not route signals on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
    if not clock or (clock.group(1), clock.group(2)) != CLOCK_LAYERS:
        faults.append(f"the flow does not route clocks on {CLOCK_LAYERS[0]} to {CLOCK_LAYERS[1]}")
    top = LAYER_ORDER.index(SIGNAL_LAYERS[1])
    for name, net in design["nets"].items():
        high = [layer for layer in net["layers"] if LAYER_ORDER.index(layer) > top]
        if high:
            faults.append(f"signal net {name} is routed on {high[0]}")
    for shape in design["special"]:
        if shape["layer"] in SUPPLY_LAYERS and shape["net"] not in ("VDD", "VSS"):
            faults.append(f"{shape['net']} uses {shape['layer']}, which carries only the supplies")
    supply_pins = [p for p in design["pins"] if p["special"]]
    if {p["name"] for p in supply_pins} != {"VDD", "VSS"}:
        faults.append("the supply pins are not exactly VDD and VSS")
    for pin in supply_pins:
        if set(pin["layers"]) != {SUPPLY_LAYERS[1]}:
            faults.append(f"supply pin {pin['name']} is on {' '.join(sorted(set(pin['layers'])))}, not only {SUPPLY_LAYERS[1]}")
    supply_layers = {shape["layer"] for shape in design["special"]}
    for layer in SUPPLY_LAYERS:
        if layer not in supply_layers:
            faults.append(f"the power mesh has no {layer} straps")
    report.check("routing layers", faults, f"signals {'-'.join(SIGNAL_LAYERS)}, supplies up to {SUPPLY_LAYERS[1]}")


def check_m7_reservation(report, design):
    faults = []
    x0, y0, x1, y1 = design["die"]
    stripes = sorted(box for layer, box in design["layer_blockages"] if layer == "M7")
    if len(stripes) < 2:
        report.check("M7 reservation", [f"{len(stripes)} M7 stripes reserved"])
        return
    widths = {round(box[2] - box[0], 3) for box in stripes}
    periods = {round(stripes[i + 1][0] - stripes[i][0], 3) for i in range(len(stripes) - 1)}
    if len(widths) != 1 or len(periods) != 1:
        faults.append(f"the stripes are not evenly spaced: widths {sorted(widths)}, periods {sorted(periods)}")
    for box in stripes:
        if box[1] > y0 + 0.01 or box[3] < y1 - 0.01:
            faults.append(f"the stripe at x {box[0]:.3f} does not span the die")
    width, period = min(widths), min(periods)
    share = width / period
    if abs(share - M7_RESERVED_SHARE) > 0.01:
        faults.append(f"the stripes reserve {share:.1%} of the M7 tracks, not a third")
    west, east = stripes[0][0] - x0, x1 - stripes[-1][2]
    if west > period - width + 0.01 or east > period - width + 0.01:
        faults.append(f"the stripes do not reach both ends of the die: {west:.3f} um free at the west end and "
                      f"{east:.3f} um at the east, wider than the {period - width:.3f} um between stripes")
    for shape in design["special"]:
        layers = {shape["layer"]}
        if shape["via"]:
            layers = design["via_layers"].get(shape["via"], layers)
        if "M7" not in layers:
            continue
        half = shape["width"] / 2 if not shape["via"] else 0.3
        xs = [point[0] for point in shape["points"]]
        left, right = min(xs) - half, max(xs) + half
        for box in stripes:
            if left < box[2] and box[0] < right:
                what = f"via {shape['via']}" if shape["via"] else "strap"
                faults.append(f"{shape['net']} {what} on M7 at x {left:.3f} lies in the reserved stripe at {box[0]:.3f}")
                break
    signal_shapes = 0
    for name, net in design["nets"].items():
        for x, what in net.get("m7", []):
            signal_shapes += 1
            for box in stripes:
                if box[0] - M7_HALF_WIDTH < x < box[2] + M7_HALF_WIDTH:
                    faults.append(f"signal net {name} has a {what} on M7 at x {x:.3f} in the reserved stripe at {box[0]:.3f}")
                    break
    report.check("M7 reservation", faults, f"{len(stripes)} stripes of {width:.3f} um every {period:.3f} um, {share:.1%}, "
                 f"{signal_shapes} signal shapes on M7 outside them")


def check_vt(report, design):
    cells = [c for c in design["components"] if not c["master"].startswith("fakeram") and not PHYSICAL_ONLY.match(c["master"])]
    slvt = sum(1 for c in cells if c["master"].endswith("_ASAP7_75t_SL"))
    other = sorted({c["master"] for c in cells if not re.search(r"_ASAP7_75t_(L|SL)$", c["master"])})
    share = slvt / len(cells) if cells else 1.0
    faults = []
    if share > MAX_SLVT_SHARE:
        faults.append(f"SLVT is {share:.1%} of {len(cells)} cells, over {MAX_SLVT_SHARE:.0%}")
    if other:
        faults.append(f"cells of another threshold: {' '.join(other[:5])}")
    report.check("SLVT share", faults, f"{slvt} of {len(cells)} cells, {share:.1%}")


def check_scan(report, design):
    faults = []
    components = {c["name"]: c for c in design["components"]}
    plain = [c["name"] for c in design["components"] if re.match(r"^DFF[HL]QN", c["master"])]
    if plain:
        faults.append(f"{len(plain)} flops were not swapped for scan flops, such as {plain[0]}")
    scan = [c["name"] for c in design["components"] if c["master"].startswith("SDF")]
    if not scan:
        faults.append("the design holds no scan flops")
    inputs = {pin["name"] for pin in design["pins"] if pin["direction"] == "INPUT"}
    driver = {}
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            master = components.get(inst, {}).get("master", "")
            if (inst == "PIN" and pin in inputs) or (pin in ("Y", "QN", "Q", "GCLK", "CON", "SN") and master):
                driver[name] = (inst, pin, master)
    net_of = {}
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            net_of[(inst, pin)] = name
    bad = []
    for name in scan:
        net = net_of.get((name, "SE"))
        inverted = False
        for _ in range(64):
            source = driver.get(net) if net else None
            if not source or source[0] == "PIN":
                break
            if not re.match(r"^(BUF|INV|CKINV|HB)", source[2]):
                net = None
                break
            inverted ^= "INV" in source[2]
            net = net_of.get((source[0], "A"))
        if net is None or inverted or design["nets"].get(net) is None or \
                ("PIN", "scan_en") not in design["nets"][net]["pins"]:
            bad.append(name)
    if bad:
        faults.append(f"{len(bad)} scan flops do not take scan_en through buffers or inverter pairs, such as {bad[0]}")
    report.check("scan flops", faults, f"{len(scan)} scan flops on scan_en")
    return scan, components, net_of, driver


def clock_port(design, components, net_of, driver, inst):
    """Follow a clock pin back through buffers, inverters and clock gates to its port."""
    net = net_of.get((inst, "CLK"))
    for _ in range(64):
        source = driver.get(net) if net else None
        if not source:
            return None
        if source[0] == "PIN":
            return net
        if source[2].startswith("ICG"):
            net = net_of.get((source[0], "CLK"))
        elif re.match(r"^(BUF|INV|CKINV|HB)", source[2]):
            net = net_of.get((source[0], "A"))
        else:
            return None
    return None


def chain_end(index, components, net_of, driver):
    """Follow a scan output back through its buffers and the AND gate with scan_en to the chain's last pin."""
    source = upstream(net_of.get(("PIN", f"scan_out[{index}]")), net_of, driver)
    if source is None or not components.get(source[0], {}).get("master", "").startswith("AND2"):
        return None
    inputs = [net_of.get((source[0], pin)) for pin in ("A", "B")]
    enable = [net for net in inputs if net and upstream(net, net_of, driver) == ("PIN", "scan_en")]
    if len(enable) != 1:
        return None
    other = inputs[1] if enable[0] == inputs[0] else inputs[0]
    return upstream(other, net_of, driver)


def upstream(net, net_of, driver):
    """Follow a net back through buffers and inverters to the pin that drives it."""
    for _ in range(64):
        source = driver.get(net) if net else None
        if not source:
            return None
        if source[0] != "PIN" and re.match(r"^(BUF|INV|CKINV|HB)", source[2]):
            net = net_of.get((source[0], "A"))
            continue
        return source[:2]
    return None


def check_chains(report, design, scan, components, net_of, driver, stitched):
    """Follow each chain from scan_in to scan_out, or check that none is stitched yet."""
    faults = []
    previous = {name: upstream(net_of.get((name, "SI")), net_of, driver) for name in scan}
    if not stitched:
        joined = [name for name in scan if previous[name] != (name, "QN")]
        if joined:
            faults.append(f"{len(joined)} scan inputs are joined before the stitch stage, such as {joined[0]}")
        report.check("scan chains", faults, "not stitched yet, each scan input holds its own flop")
        return
    following = {}
    for name, source in previous.items():
        if source is None:
            faults.append(f"the scan input of {name} has no driver")
        elif source in following:
            faults.append(f"{source[0]} feeds two scan inputs")
        else:
            following[source] = name
    seen = set()
    lengths = []
    for index in range(8):
        expected = "clk" if index < 7 else "hclk"
        name = following.get(("PIN", f"scan_in[{index}]"))
        end = chain_end(index, components, net_of, driver)
        chain = []
        while name is not None and name not in seen:
            chain.append(name)
            seen.add(name)
            clock = clock_port(design, components, net_of, driver, name)
            if clock != expected:
                faults.append(f"{name} in chain {index} is clocked by {clock}, not {expected}")
            if end == (name, "QN"):
                break
            name = following.get((name, "QN"))
        if not chain or end != (chain[-1], "QN"):
            faults.append(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
            continue
        lengths.append(len(chain))
        if re.search(r"synchronizer\.stage1", chain[-1]):
            faults.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
    missing = set(scan) - seen
    if missing:
        faults.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    report.check("scan chains", faults[:50], f"{len(lengths)} chains of {' '.join(str(n) for n in lengths)} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--level", choices=sorted(LEVELS), default="render_engine",
                        help="design level, which sets the outline, macro places and instance prefix")
    parser.add_argument("--settings", nargs="+", default=["flow/setup.tcl", "flow/floorplan.tcl"],
                        help="flow scripts that hold the layout settings")
    parser.add_argument("--lef", nargs="*", help="LEF files for cell and macro sizes")
    parser.add_argument("--stage", choices=["global", "placed"], default="placed",
                        help="global: cells not yet legal and chains not yet stitched; placed: both done")
    arguments = parser.parse_args()
    lefs = arguments.lef
    if lefs is None:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*L_1x_*.lef"))) + \
            [os.path.join(platform, "fakeram7_256x32.lef"), os.path.join(platform, "fakeram_256x128.lef")]
    for path in [arguments.def_file] + lefs + arguments.settings:
        if not os.path.isfile(path):
            sys.exit(f"FAIL: {path} is missing")
    level = LEVELS[arguments.level]
    print(f"checking {arguments.def_file} as level {arguments.level}")
    sizes = read_lef_sizes(lefs)
    design = parse_def(arguments.def_file)
    settings = read_settings(arguments.settings)
    level_file = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", f"level_{arguments.level}.tcl")
    if not os.path.isfile(level_file):
        sys.exit(f"FAIL: {level_file} is missing")
    level_settings = read_settings([level_file])
    report = Report()
    check_outline(report, design, level)
    check_utilization(report, design, sizes, settings, level_settings, level)
    macros, faults = find_macros(design, sizes, level)
    check_macros(report, design, sizes, macros, faults, level)
    check_keepouts(report, design, sizes, macros, arguments.stage == "placed")
    check_pins(report, design, macros, sizes)
    check_control(report, design, level)
    check_layers(report, design, settings)
    check_m7_reservation(report, design)
    check_vt(report, design)
    scan, components, net_of, driver = check_scan(report, design)
    check_chains(report, design, scan, components, net_of, driver, arguments.stage == "placed")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
