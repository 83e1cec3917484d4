#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================
"""Holds a placed DEF and the layout settings to the floorplan targets.

Usage: check_floorplan.py PLACED_DEF [--settings flow/config.tcl]
                          [--pending signoff/pending] [--spare-used NAMES]
                          [--spare-gates NAMES] [--spares-only] [--changed]

Every finding is printed as PASS or FAIL, and the run ends with a count.
A failure whose key (floorplan/NAME) stands in the pending list is printed
as LISTED. The exit status is 1 when any other check fails or cannot run.
Spare registers named with --spare-used count as working registers, and
spare gates named with --spare-gates may leave their tie. With --changed the DEF is a
change's database, on which the free inverting spares left round every cell
are judged against the same bound as on the base, since the groups stand so
that the known late change leaves it met. --spares-only leaves out the
floorplan and layer items.
"""

import argparse
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

import numpy

# ============================================================================
# Targets
# ============================================================================

# The core must come within a point below the goal and not over it. A
# region may run denser,
# up to the plan's bound: the logic alone routed at 81% placed density, and
# the tree and the late repair add up to six points.
OVER_POINTS = 1.0
REGION_BOUND = 75.0

# Aspect of the outline, width over height
ASPECT = 1.4
ASPECT_TOLERANCE = 0.05

PLACE_TOLERANCE = 0.5
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
EDGE_DISTANCE = 30.0
MIN_HALO = 10.0
BANK_COUNT = 10
CHAIN_COUNT = 16
CHAINS_BY_DOMAIN = {"clk_core": 14, "clk_adc": 1, "clk_mac": 1}
SIGNAL_LAYERS = ["li1", "met1", "met2", "met3", "met4"]

# Cells that repair puts into a net: buffers pass A to X, inverters A to Y
BUFFER_CELLS = r"__(clk)?buf_\d+$|__bufbuf_\d+$|__dlygate\w+$|__dlymetal\w+$|__clkdlybuf\w+$"
INVERTER_CELLS = r"__(clk)?inv_\d+$|__bufinv_\d+$|__clkinvlp_\d+$"

# Distance from the keep-out within which clk_core must enter
CLOCK_ENTRY_SPAN = 100.0

# Spare groups. Placement holds points 10 um apart on every other row to the
# reach setting of the layout, so the bound for every cell lies a few
# microns above it. A free inverting spare is an inverter, NAND2 or NOR2
# whose inputs are still on its tie.
SPARE_REACH = 110.0
SPARE_INVERTER_RADIUS = 150.0
SPARE_INVERTER_COUNT = 8
SPARE_INVERTERS = r"__(inv|nand2|nor2)_2$"
SPARE_REASON = "a spare register stays off the tree and the chains until a change uses it"

SETTING_NAMES = [
    "design_top", "tech_lef", "cell_lef", "pdk_ref", "bank_master", "psdu_master",
    "die_width", "die_height", "core_margin", "keepout_width", "keepout_height", "keepout_layers",
    "macro_halo", "macro_places", "utilization_goal", "signal_layers", "clock_layers", "tap_master",
    "regions", "region_box_table", "pin_groups", "tie_master",
    "spare_prefix", "spare_rows", "spare_reserve_rows", "spare_high_pins", "spare_pin_strip",
]


# ============================================================================
# Settings
# ============================================================================

def read_settings(path):
    """Evaluates the layout settings in tclsh and returns them as strings."""
    script = "source {%s}\n" % path
    for name in SETTING_NAMES:
        script += 'puts "%s=[string map {\\n { }} $%s]"\n' % (name, name)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            timeout=60, check=False)
    if result.returncode != 0:
        raise RuntimeError("settings: tclsh failed: " + result.stderr.strip())
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.strip()
    missing = [name for name in SETTING_NAMES if name not in values]
    if missing:
        raise RuntimeError("settings: missing " + ", ".join(missing))
    return values


def tcl_list(text):
    """Splits a flat Tcl list of words and braced groups."""
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if depth:
        raise RuntimeError("settings: unbalanced braces in " + text)
    if word:
        words.append(word)
    return words


# ============================================================================
# LEF
# ============================================================================

def read_lef(paths):
    """Returns {master: {"size": (w, h), "class": str, "pins": {pin: (direction, rects)}}}."""
    masters = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                rects = [tuple(float(v) for v in rect) for rect in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = (direction.group(1) if direction else "", rects)
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    return masters


# ============================================================================
# DEF
# ============================================================================

def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip().startswith("-")]


def read_def(path):
    """Returns the parts of a DEF that the checks need, in microns."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise RuntimeError("DEF: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"scale": scale, "die": tuple(int(v) / scale for v in die.groups())}

    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        rows.append((row.group(1), int(row.group(2)) / scale, int(row.group(3)) / scale,
                     int(row.group(4)), int(row.group(6)) / scale))
    design["rows"] = rows

    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
        if not match:
            raise RuntimeError("DEF: unread component: " + statement[:80])
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "placed": (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None,
            "halo": tuple(int(v) / scale for v in halo.groups()) if halo else None,
        }
    design["components"] = components

    pins = {}
    for statement in statements(section(text, "PINS")):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        special = "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement
        pins[name] = {
            "net": net.group(1) if net else name,
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "special": special,
        }
    design["pins"] = pins

    blockages = []
    for statement in statements(section(text, "BLOCKAGES")):
        kind = re.match(r"-\s+(LAYER\s+(\S+)|PLACEMENT)", statement)
        for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            box = tuple(int(v) / scale for v in rect)
            blockages.append((kind.group(2) if kind.group(2) else "PLACEMENT", box))
    design["blockages"] = blockages

    vias = {}
    for statement in statements(section(text, "VIAS")):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
        found = set(re.findall(r"\+\s+RECT\s+(\S+)", statement))
        if layers:
            found |= {layers.group(1), layers.group(2)}
        vias[name] = found
    design["vias"] = vias

    design["special_wires"] = list(routed_shapes(section(text, "SPECIALNETS"), scale, vias, special=True))
    nets = {}
    wires = []
    for statement in statements(section(text, "NETS")):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        head = statement.split("+", 1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        wires.extend((name, layer, box) for layer, box in routed_shapes(statement, scale, vias, special=False))
    design["nets"] = nets
    design["wires"] = wires
    return design


def routed_shapes(body, scale, vias, special):
    """Yields (layer, box) for every wire and via of routed statements."""
    for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", body)[1:]:
        tokens = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|([A-Za-z_][\w\[\].$]*)", part)
        words = part.split()
        if not words:
            continue
        layer = words[0]
        width = 0.0
        if special and len(words) > 1 and re.fullmatch(r"\d+", words[1]):
            width = int(words[1]) / scale
        points = []
        last = None
        for x_text, y_text, word in tokens:
            if word:
                if word in vias and last is not None:
                    for via_layer in vias[word]:
                        yield via_layer, (last[0], last[1], last[0], last[1])
                continue
            x = last[0] if x_text == "*" else int(x_text) / scale
            y = last[1] if y_text == "*" else int(y_text) / scale
            last = (x, y)
            points.append(last)
        # Special wires end at their points and spread across their width
        half = width / 2.0
        for start, end in zip(points, points[1:]):
            across_x = half if start[0] == end[0] else 0.0
            across_y = half if start[1] == end[1] else 0.0
            yield layer, (min(start[0], end[0]) - across_x, min(start[1], end[1]) - across_y,
                          max(start[0], end[0]) + across_x, max(start[1], end[1]) + across_y)


# ============================================================================
# Geometry
# ============================================================================

def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def placed_box(component, masters):
    x, y, orient = component["placed"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def transform(orient, x, y, width, height):
    """Point of a master, in the frame of its placed lower-left corner."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "FW": (y, x), "E": (y, width - x), "FE": (height - y, width - x),
    }[orient]


def pin_side(component, masters, pin_prefix):
    """The side of the placed macro on which pins that start with the prefix lie."""
    x0, y0, x1, y1 = placed_box(component, masters)
    width, height = masters[component["master"]]["size"]
    orient = component["placed"][2]
    sides = set()
    for pin, (_, rects) in masters[component["master"]]["pins"].items():
        if not pin.startswith(pin_prefix) or not rects:
            continue
        rect = rects[0]
        px, py = transform(orient, (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2, width, height)
        distances = {"west": px, "east": (x1 - x0) - px, "south": py, "north": (y1 - y0) - py}
        sides.add(min(distances, key=distances.get))
    return sides


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self, listed=()):
        self.passed = 0
        self.failed = 0
        self.listed = set(listed)
        self.known = 0
        self.figures = 0

    def item(self, name, ok, detail):
        key = "floorplan/" + name
        if ok:
            verdict = "PASS"
            self.passed += 1
        elif key in self.listed and name != "check_ran":
            verdict = "LISTED"
            self.known += 1
        else:
            verdict = "FAIL"
            self.failed += 1
        print("%-6s %-22s %s" % (verdict, name, detail))

    def figure(self, name, detail):
        self.figures += 1
        print("%-6s %-22s %s" % ("FIGURE", name, detail))


def read_pending(path):
    """Keys of the pending list's rows; a missing list has none."""
    keys = set()
    if path and os.path.exists(path):
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    return keys


def region_boxes(settings):
    """The region boxes of the layout settings."""
    boxes = {}
    words = tcl_list(settings["region_box_table"])
    for name, parts in zip(words[0::2], words[1::2]):
        boxes[name] = [tuple(float(v) for v in tcl_list(part)) for part in tcl_list(parts)]
    return boxes


def check_floorplan(design, masters, settings, report):
    die = design["die"]
    width = float(settings["die_width"])
    height = float(settings["die_height"])
    components = design["components"]

    # Outline
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.item("outline", abs(die[2] - die[0] - width) < 0.01 and abs(die[3] - die[1] - height) < 0.01
                and abs(aspect - ASPECT) <= ASPECT_TOLERANCE + 1e-9,
                "die %.1f x %.1f um, settings %.1f x %.1f um, aspect %.2f"
                % (die[2] - die[0], die[3] - die[1], width, height, aspect)
                + ", goal %.2f within %.2f" % (ASPECT, ASPECT_TOLERANCE))

    # Keep-out
    keep = (die[0], die[3] - float(settings["keepout_height"]), die[0] + float(settings["keepout_width"]), die[3])
    big_enough = keep[2] - keep[0] >= (die[2] - die[0]) / 5 - 0.01 and keep[3] - keep[1] >= (die[3] - die[1]) / 4 - 0.01
    report.item("keepout_size", big_enough,
                "%.1f x %.1f um in the north-west corner" % (keep[2] - keep[0], keep[3] - keep[1]))

    # A blockage covers the keep-out to the database's unit: the settings
    # give its size as a fifth and a quarter of the die, which a decimal
    # outline need not hold exactly in binary
    covered = {kind for kind, box in design["blockages"]
               if all(abs(a - b) < 0.0005 for a, b in zip(overlap(box, keep), keep))}
    needed = {"PLACEMENT"} | set(tcl_list(settings["keepout_layers"]))
    report.item("keepout_blockages", needed <= covered,
                "blockages over the keep-out: %s" % (", ".join(sorted(covered)) or "none"))

    inside = [name for name, comp in components.items()
              if comp["placed"] and comp["master"] in masters and overlaps(placed_box(comp, masters), keep)]
    report.item("keepout_cells", not inside,
                "%d cells in the keep-out%s" % (len(inside), (", such as " + inside[0]) if inside else ""))

    low_layers = {"li1", "met1", "met2", "met3", "met4"}
    shapes = [("special", layer, box) for layer, box in design["special_wires"]]
    shapes += [(net, layer, box) for net, layer, box in design["wires"]]
    shapes += [(name, pin["layer"], (pin["at"][0], pin["at"][1], pin["at"][0], pin["at"][1]))
               for name, pin in design["pins"].items() if pin["at"] and pin["layer"]]
    metal = [(owner, layer) for owner, layer, box in shapes
             if layer in low_layers and box[0] < keep[2] and keep[0] < box[2] and box[1] < keep[3] and keep[1] < box[3]]
    report.item("keepout_wires", not metal,
                "%d wires, vias or pins on li1 to met4 in the keep-out%s"
                % (len(metal), (", such as %s on %s" % metal[0]) if metal else ""))

    # Macros
    banks = {}
    psdu = []
    for name, comp in components.items():
        if comp["master"] == settings["bank_master"]:
            index = re.search(r"u_bank(\d+)", name)
            if index:
                banks[int(index.group(1))] = (name, comp)
        elif comp["master"] == settings["psdu_master"]:
            psdu.append((name, comp))
    report.item("macro_count", sorted(banks) == list(range(BANK_COUNT)) and len(psdu) == 1,
                "%d banks (u_bank0 to u_bank9 needed), %d PSDU buffers" % (len(banks), len(psdu)))
    if len(banks) != BANK_COUNT or len(psdu) != 1:
        return None

    # Each macro where the settings put it, within the snap onto the grid
    orient_names = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN",
                    "MXR90": "FW", "MYR90": "FE"}
    words = tcl_list(settings["macro_places"])
    places = {words[i]: (orient_names[words[i + 1]], float(words[i + 2]), float(words[i + 3]))
              for i in range(0, len(words), 4)}
    placed_ok = True
    details = []
    for name, comp in list(banks.values()) + psdu:
        key = name.replace("\\", "")
        want = places.get(key)
        got = comp["placed"]
        if want is None or got[2] != want[0] or abs(got[0] - want[1]) > PLACE_TOLERANCE \
                or abs(got[1] - want[2]) > 2.72 + PLACE_TOLERANCE:
            placed_ok = False
            details.append("%s at %.2f %.2f %s" % (key, got[0], got[1], got[2]))
    report.item("macro_places", placed_ok and len(places) == BANK_COUNT + 1,
                "%d macros as set%s" % (len(places), (", off: " + "; ".join(details[:3])) if details else ""))

    # Each bank on a die edge, with port 0 (write) facing that edge and
    # port 1 (read) facing the logic
    opposite = {"north": "south", "south": "north", "east": "west", "west": "east"}
    boxes = {index: placed_box(comp, masters) for index, (_, comp) in banks.items()}

    def bank_edge(box):
        if die[3] - box[3] <= EDGE_DISTANCE:
            return "north"
        if box[1] - die[1] <= EDGE_DISTANCE:
            return "south"
        if box[0] - die[0] <= EDGE_DISTANCE:
            return "west"
        return "none"

    facing_ok = True
    details = []
    for index in sorted(banks):
        comp = banks[index][1]
        edge = bank_edge(boxes[index])
        write_side = pin_side(comp, masters, "din0")
        read_side = pin_side(comp, masters, "dout1")
        if edge == "none" or write_side != {edge} or read_side != {opposite[edge]}:
            facing_ok = False
        details.append("%d:%s" % (index, edge))
    report.item("bank_edges", facing_ok, "port 0 to the edge, port 1 to the logic, banks on edges " + " ".join(details))

    # Bank b adds to the sum that bank b + 4 (mod 10) reads. With the
    # turned banks at place 0 and each row's banks at places 1 to 4 west to
    # east, no link of the two rings may span more than two places.
    rows = defaultdict(list)
    for index in banks:
        rows[bank_edge(boxes[index])].append(index)
    place = {}
    for index in rows.get("west", []):
        place[index] = 0
    for edge in ("north", "south"):
        for column, index in enumerate(sorted(rows.get(edge, []), key=lambda i: boxes[i][0])):
            place[index] = column + 1
    spans = {index: abs(place.get(index, 99) - place.get((index + 4) % BANK_COUNT, -99)) for index in banks}
    order_ok = (sorted(rows.get("west", [])) == [0, 1] and all(i % 2 == 0 for i in rows.get("north", []))
                and all(i % 2 == 1 for i in rows.get("south", [])) and max(spans.values()) <= 2)
    details = ["%s %s" % (edge, " ".join(str(i) for i in sorted(rows[edge], key=lambda i: (boxes[i][0], -boxes[i][1]))))
               for edge in ("west", "north", "south") if edge in rows]
    report.item("bank_order", order_ok, "%s, longest link %d places" % (", ".join(details), max(spans.values())))

    keep_clear = True
    grid_ok = True
    halo_ok = True
    core_x = min(row[1] for row in design["rows"]) if design["rows"] else die[0]
    core_y = min(row[2] for row in design["rows"]) if design["rows"] else die[1]
    site, row_height = 0.46, 2.72
    macro_boxes = []
    for name, comp in list(banks.values()) + psdu:
        box = placed_box(comp, masters)
        macro_boxes.append((name, box, comp["halo"]))
        keep_clear &= not overlaps(box, keep)
        steps_x = (box[0] - core_x) / site
        steps_y = (box[1] - core_y) / row_height
        grid_ok &= abs(steps_x - round(steps_x)) < 1e-3 and abs(steps_y - round(steps_y)) < 1e-3
        halo_ok &= comp["halo"] is not None and min(comp["halo"]) >= MIN_HALO
    for index, (name, box, halo) in enumerate(macro_boxes):
        for other, other_box, _ in macro_boxes[index + 1:]:
            grown = (box[0] - MIN_HALO, box[1] - MIN_HALO, box[2] + MIN_HALO, box[3] + MIN_HALO)
            if overlaps(grown, other_box):
                halo_ok = False
        if not (die[0] <= box[0] and die[1] <= box[1] and box[2] <= die[2] and box[3] <= die[3]):
            keep_clear = False
    report.item("macro_grid", grid_ok, "macros on the %.2f x %.2f um placement grid from the core corner" % (site, row_height))
    report.item("macro_halos", halo_ok, "halos of at least %.0f um, clear of each other" % MIN_HALO)
    report.item("macro_keepout", keep_clear, "no macro under the keep-out or off the die")

    psdu_box = placed_box(psdu[0][1], masters)
    east_edge = die[2] - psdu_box[2] < 30 and psdu_box[1] > die[1] + 100 and psdu_box[3] < die[3] - 100
    report.item("psdu_edge", east_edge, "PSDU buffer at %.1f %.1f to %.1f %.1f" % psdu_box)

    return keep, [(box[0] - MIN_HALO, box[1] - MIN_HALO, box[2] + MIN_HALO, box[3] + MIN_HALO)
                  for _, box, _ in macro_boxes]


def check_utilization(design, masters, settings, report, keep, blocked):
    goal = 100.0 * float(settings["utilization_goal"])
    rows = design["rows"]
    # The core starts at the first site and row and ends a margin inside the
    # die, on whole sites and rows. The rows alone would not show it, since
    # those under blockages are cut away.
    die = design["die"]
    margin = float(settings["core_margin"])
    core_x, core_y = min(r[1] for r in rows), min(r[2] for r in rows)
    core = (core_x, core_y,
            core_x + math.floor((die[2] - margin - core_x) / SITE_WIDTH + 1e-6) * SITE_WIDTH,
            core_y + math.floor((die[3] - margin - core_y) / ROW_HEIGHT + 1e-6) * ROW_HEIGHT)
    boxes = region_boxes(settings)
    blocked = blocked + [keep]

    free = {}
    for region, parts in boxes.items():
        total = 0.0
        for part in parts:
            inside = overlap(part, core)
            total += area(inside)
            for other in blocked:
                total -= area(overlap(inside, other))
        free[region] = total

    cells = defaultdict(float)
    total_cells = 0.0
    skipped = {"CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "CORE ENDCAP"}
    for name, comp in design["components"].items():
        master = masters.get(comp["master"])
        if master is None:
            raise RuntimeError("no LEF for master " + comp["master"])
        kind = master["class"]
        if kind.startswith("BLOCK") or kind in skipped or "fill" in comp["master"] or "decap" in comp["master"]:
            continue
        if not comp["placed"]:
            raise RuntimeError("unplaced cell " + name)
        box = placed_box(comp, masters)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        cell_area = master["size"][0] * master["size"][1]
        total_cells += cell_area
        for region, parts in boxes.items():
            if any(p[0] <= x < p[2] and p[1] <= y < p[3] for p in parts):
                cells[region] += cell_area
                break

    core_free = area(core) - sum(area(overlap(b, core)) for b in blocked)
    core_use = 100.0 * total_cells / core_free
    report.item("utilization", goal - OVER_POINTS <= core_use <= goal,
                "%.2f%% (%.0f um2 of cells over %.0f um2), goal at most %.0f%% and within %.0f point below"
                % (core_use, total_cells, core_free, goal, OVER_POINTS))

    uses = {region: 100.0 * cells[region] / free[region] for region in boxes if free[region] > 0}
    for region in boxes:
        use = uses.get(region, 0.0)
        report.item("utilization_" + region, use <= REGION_BOUND,
                    "%.1f%% (%.0f um2 of cells over %.0f um2), bound %.0f%%" % (use, cells[region], free[region], REGION_BOUND))


def check_pins(design, settings, report, keep):
    die = design["die"]
    height = die[3] - die[1]
    south_row = [comp["placed"][0] for comp in design["components"].values()
                 if comp["master"] == settings["bank_master"] and comp["placed"] and comp["placed"][1] - die[1] <= EDGE_DISTANCE]
    south_row_x = min(south_row) if south_row else die[0]

    def edge(at):
        distances = {"south": at[1] - die[1], "north": die[3] - at[1], "west": at[0] - die[0], "east": die[2] - at[0]}
        return min(distances, key=distances.get)

    rules = [
        ("adc_bus", r"^(adc_[iq]\[\d+\]|clk_adc|rst_adc_n)$", "south",
         lambda at: at[0] < south_row_x, "south, west of the south row"),
        ("agc_gain", r"^agc_gain\[\d+\]$", "south", lambda at: True, "south"),
        ("host_link", r"^(host_\w+(\[\d+\])?|clk_mac|rst_mac_n)$", "east",
         lambda at: at[1] >= height / 2, "east, upper half"),
        ("core_clock", r"^clk_core$", "west",
         lambda at: keep[1] - CLOCK_ENTRY_SPAN <= at[1] < keep[1], "west, just below the keep-out"),
        ("test", r"^(rst_core_n|test_mode|scan_en|clk_scan|scan_in\[\d+\]|scan_out\[\d+\])$", "west",
         lambda at: at[1] < keep[1], "west, below the keep-out"),
    ]
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    claimed = set()
    for label, pattern, side, where, text in rules:
        names = [name for name in signal_pins if re.match(pattern, name)]
        claimed.update(names)
        wrong = [name for name in names
                 if signal_pins[name]["at"] is None or edge(signal_pins[name]["at"]) != side
                 or not where(signal_pins[name]["at"])]
        report.item("pins_" + label, names and not wrong,
                    "%d pins, %s%s" % (len(names), text, (", misplaced: " + " ".join(wrong[:4])) if wrong else ""))
    others = sorted(set(signal_pins) - claimed)
    report.item("pins_all_assigned", not others, "ports outside every interface: %s" % (" ".join(others) or "none"))
    wrong_layers = [name for name, pin in signal_pins.items() if pin["layer"] not in SIGNAL_LAYERS]
    report.item("pins_layers", not wrong_layers,
                "signal pins on li1 to met4%s" % ((", not: " + " ".join(wrong_layers[:4])) if wrong_layers else ""))


def check_layers(design, settings, report):
    allowed = {"met%d" % i for i in range(1, 5)}
    ranges = {}
    for key in ("signal_layers", "clock_layers"):
        low, _, high = settings[key].partition("-")
        span = {"met%d" % i for i in range(int(low[3:]), int(high[3:]) + 1)}
        ranges[key] = span
    report.item("routing_layers_settings", ranges["signal_layers"] <= allowed and ranges["clock_layers"] <= allowed,
                "signals %s, clocks %s" % (settings["signal_layers"], settings["clock_layers"]))
    high = [(net, layer) for net, layer, _ in design["wires"] if layer not in SIGNAL_LAYERS and not layer.startswith("via")
            and layer not in ("mcon",)]
    routed = len({net for net, _, _ in design["wires"]})
    report.item("routing_layers_wires", not high,
                "%d routed signal nets, %d shapes above met4%s"
                % (routed, len(high), (", such as %s on %s" % high[0]) if high else ""))


def check_scan(design, masters, settings, report, spares):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    drivers = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("special") is False and pin not in ("scan_out",):
                    drivers.setdefault(net, ("PIN", pin))
                continue
            master = masters.get(components.get(inst, {}).get("master", ""), {})
            direction = master.get("pins", {}).get(pin, ("", []))[0]
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)

    def source(net, through):
        """Follows a net back through cells whose input pin is named in through."""
        seen = 0
        while net in drivers and seen < 64:
            inst, pin = drivers[net]
            if inst == "PIN":
                return pin
            master = components[inst]["master"]
            key = next((k for k in through if re.search(k, master)), None)
            if key is None:
                return master
            net = pin_net.get((inst, through[key]))
            seen += 1
        return None

    flops = [(name, comp["master"]) for name, comp in components.items()
             if re.search(r"__(s?e?df|sdf|sedf)\w*_\d+$", comp["master"])]
    plain = [name for name, master in flops if not re.search(r"__s(e)?df", master)]
    spare_flops = {name for name, _ in flops if name.startswith(spares["prefix"])}
    free_flops = {name for name in spare_flops if name not in spares["used"]}
    report.item("scan_flops", flops and not plain,
                "%d flops, %d of them spare, %d without scan%s"
                % (len(flops), len(spare_flops), len(plain), (", such as " + plain[0]) if plain else ""))

    # Working registers and used spares take scan_en. A free spare keeps
    # CLK, SCD and SCE on its group's low tie net and Q open.
    buffers = {BUFFER_CELLS: "A", INVERTER_CELLS: "A"}
    clock_path = dict(buffers)
    clock_path[r"__sdlclkp_\d+$"] = "CLK"
    clock_path[r"__mux2_\d+$"] = "A0"
    enables = defaultdict(int)
    spare_faults = defaultdict(list)
    for name, master in flops:
        if not re.search(r"__s(e)?df", master):
            continue
        if name not in free_flops:
            enables[source(pin_net.get((name, "SCE")), buffers)] += 1
            continue
        cell = spares["cells"].get(name)
        if cell is None or not spares["ties"].get(cell["group"]):
            spare_faults[name].append("no tie cell of its own group")
            continue
        low = spares["prefix"] + cell["group"] + "_lo"
        if pin_net.get((name, "CLK")) != low:
            spare_faults[name].append("CLK from %s" % source(pin_net.get((name, "CLK")), clock_path))
        if pin_net.get((name, "SCD")) != low:
            spare_faults[name].append("SCD on net %s" % pin_net.get((name, "SCD")))
        if pin_net.get((name, "SCE")) != low:
            spare_faults[name].append("SCE from %s" % source(pin_net.get((name, "SCE")), buffers))
        if (name, "Q") in pin_net:
            spare_faults[name].append("Q on net %s" % pin_net[(name, "Q")])
    for name in sorted(spares["used"] - spare_flops):
        spare_faults[name].append("named in SPARE_USED, but no spare register")
    for name in sorted(spares["used"] & spare_flops):
        if source(pin_net.get((name, "SCE")), buffers) != "scan_en":
            spare_faults[name].append("SCE not from scan_en")

    def report_enables(chained):
        used = sorted(spares["used"] & spare_flops)
        detail = "scan enables driven from: %s" % ", ".join(
            "%s (%d)" % item for item in sorted(enables.items(), key=str))
        sound = len(free_flops - set(spare_faults))
        detail += "; spare registers counted apart, %d of %d free with CLK, SCD and SCE on their own tie net%s (%s)" % (
            sound, len(free_flops), " and on no chain" if chained else "", SPARE_REASON)
        detail += ", %d used%s" % (len(used), (": " + " ".join(used[:4])) if used else "")
        faults = ["%s %s: %s" % (name, "used" if name in spares["used"] else "not in SPARE_USED",
                                 ", ".join(problems)) for name, problems in sorted(spare_faults.items())]
        if faults:
            detail += "; spare faults (%d): %s" % (len(faults), "; ".join(faults[:3]))
        report.item("scan_enable", set(enables) == {"scan_en"} and not faults, detail)

    stitched = [pin for pin in design["pins"] if re.match(r"scan_in\[\d+\]", pin)
                and any(inst != "PIN" for inst, _ in nets.get(design["pins"][pin]["net"], []))]
    if not stitched:
        report_enables(False)
        print("SKIP  scan_chains            chains are not stitched in this database")
        return

    def loads_through_buffers(net, pin_name, master_pattern=r""):
        """Cells whose pin_name hangs on the net, also behind repair buffers."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN" or inst not in components:
                    continue
                master = components[inst]["master"]
                if pin == pin_name and re.search(master_pattern, master):
                    found.append(inst)
                elif pin == "A" and re.search(BUFFER_CELLS, master):
                    pending.append(pin_net.get((inst, "X")))
                elif pin == "A" and re.search(INVERTER_CELLS, master):
                    pending.append(pin_net.get((inst, "Y")))
        return found

    def ports_through_buffers(net):
        """Ports that a net reaches, also behind buffers and inverters."""
        found = set()
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    found.add(pin)
                elif inst in components and pin == "A":
                    master = components[inst]["master"]
                    if re.search(BUFFER_CELLS, master):
                        pending.append(pin_net.get((inst, "X")))
                    elif re.search(INVERTER_CELLS, master):
                        pending.append(pin_net.get((inst, "Y")))
        return found

    chains = defaultdict(int)
    faults = []
    lengths = []
    chain_of = {}
    chain_clocks = defaultdict(set)
    for pin in sorted(stitched, key=lambda name: int(re.search(r"\d+", name).group())):
        index = re.search(r"\d+", pin).group()
        net = design["pins"][pin]["net"]
        domains = set()
        length = 0
        visited = set()
        last = None
        while True:
            loads = [inst for inst in loads_through_buffers(net, "SCD") if inst not in visited]
            if not loads:
                break
            last = loads[0]
            visited.add(last)
            if last not in free_flops:
                length += 1
            clock = pin_net.get((last, "CLK"), pin_net.get((last, "CLK_N")))
            domain = source(clock, clock_path)
            domains.add(domain)
            chain_of[last] = int(index)
            if not last.startswith(spares["prefix"]):
                chain_clocks[int(index)].add(domain)
            net = pin_net.get((last, "Q"))
        lengths.append(length)
        gates = loads_through_buffers(net, "A", r"__and2_\d+$") + loads_through_buffers(net, "B", r"__and2_\d+$")
        outputs = {port for gate in gates for port in ports_through_buffers(pin_net.get((gate, "X")))}
        if "scan_out[%s]" % index not in outputs:
            faults.append("%s does not reach scan_out[%s]" % (pin, index))
        if last and re.search(r"\.stage(1|\[0\])($|\$)", last.replace("\\", "")):
            faults.append("%s ends on the synchronizer stage %s" % (pin, last))
        if len(domains) != 1:
            faults.append("%s mixes clocks %s" % (pin, sorted(map(str, domains))))
        else:
            chains[domains.pop()] += 1

    # Free spares stay off the chains. A used one is clocked from a known
    # root and sits on a chain of that clock's domain.
    for name in sorted(free_flops & set(chain_of)):
        spare_faults[name].append("on chain %d" % chain_of[name])
    for name in sorted(spares["used"] & spare_flops):
        clock = pin_net.get((name, "CLK"), pin_net.get((name, "CLK_N")))
        domain = source(clock, clock_path)
        if domain not in CHAINS_BY_DOMAIN:
            spare_faults[name].append("clock from %s, not from a known root" % domain)
        elif name not in chain_of:
            spare_faults[name].append("on no chain")
        elif chain_clocks[chain_of[name]] != {domain}:
            spare_faults[name].append("on chain %d, whose clock is not %s" % (chain_of[name], domain))
    report_enables(True)

    report.item("scan_chain_count", len(stitched) == CHAIN_COUNT,
                "%d chains, lengths %d to %d" % (len(stitched), min(lengths), max(lengths)))
    report.item("scan_chain_domains", not faults and dict(chains) == CHAINS_BY_DOMAIN,
                "chains by clock: %s%s" % (dict(chains), ("; " + "; ".join(faults[:3])) if faults else ""))


# ============================================================================
# Spare groups
# ============================================================================

def read_spares(design, masters, settings, used, gates=()):
    """Spare cells by group, each with its pins and whether it is still free."""
    prefix = settings["spare_prefix"]
    # Full groups are named gNN, the reserve's groups of inverting gates rNN
    member = re.compile(re.escape(prefix) + r"([gr]\d+)_")
    high_pins = set(tcl_list(settings["spare_high_pins"]))
    tie_master = settings["tie_master"]
    pins = defaultdict(dict)
    tie_nets = defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst.startswith(prefix):
                pins[inst][pin] = net
        if net.startswith(prefix):
            tie_nets[net] = connections

    cells = {}
    groups = defaultdict(list)
    loose = []
    for name, comp in design["components"].items():
        if not name.startswith(prefix):
            continue
        match = member.match(name)
        if not match:
            loose.append(name)
            continue
        group = match.group(1)
        low, high = prefix + group + "_lo", prefix + group + "_hi"
        tied = True
        opened = True
        for pin, (direction, _) in masters[comp["master"]]["pins"].items():
            net = pins[name].get(pin)
            if direction == "INPUT" and net != (high if pin in high_pins else low):
                tied = False
            elif direction == "OUTPUT" and comp["master"] != tie_master and net is not None:
                opened = False
        cells[name] = {"group": group, "master": comp["master"], "tied": tied, "open": opened,
                       "free": tied and opened and name not in used and name not in gates}
        groups[group].append(name)

    # The group's own tie cell drives both tie nets. A late change may tie
    # working pins to them as well.
    ties = {}
    for group, names in groups.items():
        own = [name for name in names if cells[name]["master"] == tie_master]
        ties[group] = len(own) == 1 and all(
            (own[0], output) in tie_nets.get(prefix + group + suffix, [])
            for suffix, output in (("_lo", "LO"), ("_hi", "HI")))
    return {"prefix": prefix, "cells": cells, "groups": groups, "loose": loose, "ties": ties, "used": set(used),
            "gates": set(gates)}


def spare_centres(design, masters, spares):
    """Group centres: the middle of the box round the group's cells."""
    centres = {}
    for group, names in spares["groups"].items():
        boxes = [placed_box(design["components"][name], masters) for name in names
                 if design["components"][name]["placed"]]
        if boxes:
            centres[group] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                              (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    return centres


def logic_cells(design, masters, spares):
    """Names and centres of the placed standard cells, less taps, fill and spares."""
    skipped = {"CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "CORE ENDCAP"}
    names = []
    points = []
    for name, comp in design["components"].items():
        master = masters[comp["master"]]
        if (master["class"].startswith("BLOCK") or master["class"] in skipped or not comp["placed"]
                or "fill" in comp["master"] or "decap" in comp["master"] or name.startswith(spares["prefix"])):
            continue
        box = placed_box(comp, masters)
        names.append(name)
        points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    return names, numpy.array(points, dtype=float).reshape(-1, 2)


def check_spares(design, masters, settings, report, spares, changed=False):
    components = design["components"]
    groups = spares["groups"]
    centres = spare_centres(design, masters, spares)
    names, points = logic_cells(design, masters, spares)
    chunk = 4096

    # Reach of the groups
    if centres and len(names):
        targets = numpy.array(list(centres.values()))
        labels = list(centres)
        nearest = numpy.empty(len(names))
        which = numpy.empty(len(names), dtype=int)
        for start in range(0, len(names), chunk):
            part = points[start:start + chunk]
            distance = numpy.hypot(part[:, None, 0] - targets[None, :, 0], part[:, None, 1] - targets[None, :, 1])
            which[start:start + chunk] = distance.argmin(axis=1)
            nearest[start:start + chunk] = distance.min(axis=1)
        worst = int(nearest.argmax())
        report.item("spare_reach", nearest[worst] <= SPARE_REACH,
                    "%d cells, %d groups, %d cells beyond %.0f um, farthest %s at %.1f um from the centre of %s%s"
                    % (len(names), len(centres), (nearest > SPARE_REACH).sum(), SPARE_REACH, names[worst],
                       nearest[worst], spares["prefix"], labels[which[worst]]))
    else:
        report.item("spare_reach", False, "%d cells, %d spare groups" % (len(names), len(centres)))

    # Free inverting spares round every cell
    gates = [name for name, cell in spares["cells"].items()
             if cell["free"] and re.search(SPARE_INVERTERS, cell["master"]) and components[name]["placed"]]
    if gates and len(names):
        boxes = [placed_box(components[name], masters) for name in gates]
        targets = numpy.array([((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in boxes])
        counts = numpy.empty(len(names), dtype=int)
        for start in range(0, len(names), chunk):
            part = points[start:start + chunk]
            squared = (part[:, None, 0] - targets[None, :, 0]) ** 2 + (part[:, None, 1] - targets[None, :, 1]) ** 2
            counts[start:start + chunk] = (squared <= SPARE_INVERTER_RADIUS ** 2).sum(axis=1)
        fewest = int(counts.argmin())
        detail = ("%d free inverting spares, %d cells with fewer than %d within %.0f um, fewest %d at %s"
                  % (len(gates), (counts < SPARE_INVERTER_COUNT).sum(), SPARE_INVERTER_COUNT,
                     SPARE_INVERTER_RADIUS, counts[fewest], names[fewest]))
        # The bound holds on a change's database too: the groups stand so
        # that the known late change leaves it met
        report.item("spare_inverters", counts[fewest] >= SPARE_INVERTER_COUNT,
                    detail + (" after the change" if changed else ""))
    else:
        report.item("spare_inverters", False, "%d free inverting spares, %d cells" % (len(gates), len(names)))

    # Contents, ties, inputs, outputs and status of each group
    mixes = {}
    for kind, setting in (("g", "spare_rows"), ("r", "spare_reserve_rows")):
        mixes[kind] = defaultdict(int)
        for row in tcl_list(settings[setting]):
            for master in tcl_list(row):
                mixes[kind][master] += 1
    die = design["die"]
    halo = float(settings["macro_halo"])
    blocked = [("halo of " + name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
               for name, comp in components.items() if comp["placed"]
               and masters[comp["master"]]["class"].startswith("BLOCK")
               for box in [placed_box(comp, masters)]]
    blocked.append(("keep-out", (die[0], die[3] - float(settings["keepout_height"]),
                                 die[0] + float(settings["keepout_width"]), die[3])))
    depth = float(settings["spare_pin_strip"])
    width, height = die[2] - die[0], die[3] - die[1]
    words = tcl_list(settings["pin_groups"])
    for label, side, span in zip(words[0::4], words[2::4], words[3::4]):
        low, high = (float(value) for value in tcl_list(span))
        strip = {"bottom": (die[0] + low * width, die[1], die[0] + high * width, die[1] + depth),
                 "top": (die[0] + low * width, die[3] - depth, die[0] + high * width, die[3]),
                 "left": (die[0], die[1] + low * height, die[0] + depth, die[1] + high * height),
                 "right": (die[2] - depth, die[1] + low * height, die[2], die[1] + high * height)}[side]
        blocked.append(("%s pin strip" % label, strip))

    faults = ["%s belongs to no group" % name for name in sorted(spares["loose"])]
    used = spares["used"] | spares["gates"]
    faults += ["%s is named as a used gate, but is no spare gate of the design" % name
               for name in sorted(spares["gates"]) if name not in spares["cells"]
               or "sdf" in spares["cells"][name]["master"]]
    for group in sorted(groups, key=lambda name: (name[0], int(name[1:]))):
        names_in = groups[group]
        mix = mixes[group[0]]
        held = defaultdict(int)
        for name in names_in:
            held[spares["cells"][name]["master"]] += 1
        label = spares["prefix"] + group
        if held != mix:
            wrong = sorted(set(held) | set(mix), key=str)
            faults.append("%s holds %s" % (label, ", ".join(
                "%d %s" % (held[master], master.split("__")[-1]) for master in wrong if held[master] != mix[master])))
        if not spares["ties"][group]:
            faults.append("%s has no tie cell of its own on %s_lo and %s_hi" % (label, label, label))
        for name in sorted(names_in):
            cell = spares["cells"][name]
            comp = components[name]
            if name not in used and not cell["tied"]:
                faults.append("%s has an input off its group's tie nets" % name)
            if name not in used and not cell["open"]:
                faults.append("%s drives a net" % name)
            if name in used and cell["tied"] and cell["open"]:
                faults.append("%s is named as used, but is still on its tie" % name)
            if comp["status"] != "FIXED":
                faults.append("%s is %s, not fixed" % (name, comp["status"].lower()))
            if comp["placed"]:
                box = placed_box(comp, masters)
                for area_name, area_box in blocked:
                    if overlaps(box, area_box):
                        faults.append("%s lies in the %s" % (name, area_name))
    counts = {kind: ", ".join("%d %s" % (count, master.split("__")[-1]) for master, count in mix.items())
              for kind, mix in mixes.items()}
    full = sum(1 for group in groups if group[0] == "g")
    report.item("spare_groups", bool(full) and not faults,
                "%d groups of %s and %d reserve groups of %s, each with its own tie, inputs tied, outputs open, "
                "fixed, clear of halos, keep-out and pin strips%s" % (full, counts["g"], len(groups) - full, counts["r"],
                                               ("; faults (%d): %s" % (len(faults), "; ".join(faults[:4]))) if faults else ""))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/config.tcl")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--spare-used", default="", help="spare registers that a change has put to work")
    parser.add_argument("--spare-gates", default="", help="spare gates that a change has put to work")
    parser.add_argument("--spares-only", action="store_true", help="judge the scan and spare items alone")
    parser.add_argument("--changed", action="store_true", help="the DEF is a change's database")
    args = parser.parse_args()

    report = Report(read_pending(args.pending))
    try:
        settings = read_settings(args.settings)
        lefs = [settings["tech_lef"], settings["cell_lef"]]
        lefs += [os.path.join(settings["pdk_ref"], "sky130_sram_macros", "lef", name + ".lef")
                 for name in (settings["bank_master"], settings["psdu_master"])]
        masters = read_lef(lefs)
        design = read_def(args.def_file)
        if not args.spares_only:
            placed = check_floorplan(design, masters, settings, report)
            if placed is None:
                report.item("floorplan_read", False, "macros missing, so the rest cannot be judged")
            else:
                keep, blocked = placed
                check_utilization(design, masters, settings, report, keep, blocked)
                check_pins(design, settings, report, keep)
            check_layers(design, settings, report)
        spares = read_spares(design, masters, settings, args.spare_used.split(), args.spare_gates.split())
        check_scan(design, masters, settings, report, spares)
        check_spares(design, masters, settings, report, spares, args.changed)
    except Exception as error:  # a check that cannot run fails
        report.item("check_ran", False, "%s: %s" % (type(error).__name__, error))

    print("%d passed, %d failed, %d listed as open, %d %s not judged"
          % (report.passed, report.failed, report.known, report.figures,
             "figure" if report.figures == 1 else "figures"))
    return 1 if report.failed or report.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
