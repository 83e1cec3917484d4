#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views against the routed block
# ============================================================================
"""Checks the hand-off views of the routed block.

Usage (options before the command: --top NAME, --pending FILE):
  check_views.py pins LEF GDS DEF
  check_views.py timing VIEWS_DIR MODE CORNER CELL_LIB [--tolerance NS]
  check_views.py files VIEWS_DIR [--modes func shift] [--corners ss ff]

pins: every pin of the abstract against the GDS by name, layer and box, the
outline, and the obstructions over the outline and the keep-out of the DEF.
timing: the timing model of one mode and corner against the flat timing of
the routed block, port by port, and its clock tree paths, area, leakage and
operating point. files: every view present and readable.

The exit status is 1 when a check fails or cannot be judged: a missing file,
a line that does not parse or a value out of tolerance. A failed check whose
key (views/pins, views/timing_MODE_CORNER, views/files) stands in the
pending list is printed as LISTED and passes, and a listed check that
passes fails, since its row must then go.
"""

import argparse
import os
import re
import sys

# Slack and insertion delay may differ by this much between the model and
# the flat block, in ns. That is under half of the 0.05 ns hold margin that
# the layout keeps, so a model within it cannot hide a hold miss of the flat
# block, and about four times the 2 to 6 ps that table interpolation and
# lumped port nets were seen to cost.
TOLERANCE_NS = 0.020

ROUTING_GDS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
OUTLINE_GDS = (235, 4)
BLOCKED_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLIES = {"vccd1": "POWER", "vssd1": "GROUND"}
DBU = 1000


class CheckError(Exception):
    pass


def read_pending(path):
    """Keys of the pending list, one a row."""
    keys = set()
    if os.path.isfile(path):
        for line in read_lines(path):
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


class Findings:
    """Faults of one check, judged LISTED where its key stands in the pending list."""

    def __init__(self, title, key, listed):
        self.title = title
        self.key = key
        self.listed = listed
        self.faults = []
        self.notes = []

    def fail(self, message):
        self.faults.append(message)

    def note(self, message):
        self.notes.append(message)

    def finish(self):
        for note in self.notes:
            print(f"  {note}")
        for fault in self.faults[:40]:
            print(f"  FAIL {fault}")
        if len(self.faults) > 40:
            print(f"  FAIL ... {len(self.faults) - 40} more")
        listed = self.key in self.listed
        if self.faults and listed:
            print(f"{self.title}: LISTED as {self.key} ({len(self.faults)} faults)")
            return 0
        if listed:
            print(f"{self.title}: FAIL, passes but stands in the pending list as {self.key}")
            return 1
        verdict = "FAIL" if self.faults else "PASS"
        print(f"{self.title}: {verdict} ({len(self.faults)} faults)")
        return 1 if self.faults else 0


def read_lines(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path, encoding="utf-8", errors="strict") as stream:
        return stream.read().splitlines()


def to_dbu(value):
    return int(round(float(value) * DBU))


# ============================================================================
# LEF abstract
# ============================================================================

def read_lef(path, top):
    """Size, pins (name, use, list of (layer, box)) and obstructions of a LEF macro."""
    macro = {"size": None, "pins": {}, "uses": {}, "obstructions": []}
    state = "library"
    pin = None
    layer = None
    found = False
    for number, raw in enumerate(read_lines(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        where = f"{path}:{number}"
        keyword = words[0]
        if state == "library":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") or line in ("UNITS", "END UNITS"):
                continue
            if keyword == "DATABASE" and words[1] == "MICRONS":
                if int(words[2]) != DBU:
                    raise CheckError(f"{where}: database unit {words[2]}, expected {DBU}")
                continue
            if keyword == "MACRO":
                if words[1] != top:
                    raise CheckError(f"{where}: macro {words[1]}, expected {top}")
                state = "macro"
                found = True
                continue
            if line == "END LIBRARY":
                state = "done"
                continue
        elif state == "macro":
            if keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                continue
            if keyword == "ORIGIN":
                if float(words[1]) != 0.0 or float(words[2]) != 0.0:
                    raise CheckError(f"{where}: origin away from 0 0")
                continue
            if keyword == "SIZE" and words[2] == "BY":
                macro["size"] = (to_dbu(words[1]), to_dbu(words[3]))
                continue
            if keyword == "PIN":
                pin = words[1]
                if pin in macro["pins"]:
                    raise CheckError(f"{where}: pin {pin} given twice")
                macro["pins"][pin] = []
                state = "pin"
                continue
            if line == "OBS":
                state = "obs"
                continue
            if words == ["END", top]:
                state = "library"
                continue
        elif state == "pin":
            if keyword in ("DIRECTION", "SHAPE") or keyword.startswith("ANTENNA"):
                continue
            if keyword == "USE":
                macro["uses"][pin] = words[1]
                continue
            if line == "PORT":
                state = "port"
                layer = None
                continue
            if words == ["END", pin]:
                state = "macro"
                continue
        elif state == "port":
            if keyword == "CLASS":
                continue
            if keyword == "LAYER":
                layer = words[1]
                continue
            if keyword == "RECT" and layer and len(words) == 6:
                box = tuple(to_dbu(value) for value in words[1:5])
                macro["pins"][pin].append((layer, box))
                continue
            if line == "END":
                state = "pin"
                continue
        elif state == "obs":
            if keyword == "LAYER":
                layer = words[1]
                continue
            if keyword == "RECT" and len(words) == 6:
                macro["obstructions"].append((layer, tuple(to_dbu(value) for value in words[1:5])))
                continue
            if line == "END":
                state = "macro"
                continue
        raise CheckError(f"{where}: line not understood in {state}: {raw.strip()}")
    if not found or state != "done":
        raise CheckError(f"{path}: no complete macro {top}")
    if macro["size"] is None:
        raise CheckError(f"{path}: macro {top} has no SIZE")
    return macro


# ============================================================================
# GDS
# ============================================================================

def read_gds_pins(path, top):
    """Outline and pins (name, layer, box) of the top cell of a GDS."""
    import klayout.db as db

    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    layer_map = db.LayerMap()
    index = 0
    for layer in ROUTING_GDS.values():
        layer_map.map(db.LayerInfo(layer, PIN_DATATYPE), index)
        index += 1
    layer_map.map(db.LayerInfo(*OUTLINE_GDS), index)
    options = db.LoadLayoutOptions()
    options.set_layer_map(layer_map, False)
    layout = db.Layout()
    layout.read(path, options)
    if abs(layout.dbu - 1.0 / DBU) > 1e-12:
        raise CheckError(f"{path}: database unit {layout.dbu} um, expected {1.0 / DBU}")
    cell = layout.cell(top)
    if cell is None:
        raise CheckError(f"{path}: no cell {top}")

    outline_index = layout.find_layer(*OUTLINE_GDS)
    outline = None
    if outline_index is not None:
        boxes = [shape.bbox() for shape in cell.shapes(outline_index).each()]
        if len(boxes) == 1:
            box = boxes[0]
            outline = (box.left, box.bottom, box.right, box.top)

    pins = []
    faults = []
    for name, number in ROUTING_GDS.items():
        pin_index = layout.find_layer(number, PIN_DATATYPE)
        if pin_index is None:
            continue
        texts = []
        shapes = []
        for shape in cell.shapes(pin_index).each():
            if shape.is_text():
                texts.append((shape.text_string, shape.text_pos.x, shape.text_pos.y))
            elif shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()):
                box = shape.bbox()
                shapes.append(((box.left, box.bottom, box.right, box.top), shape.property(1)))
            else:
                faults.append(f"{name}: pin shape that is not a rectangle at {shape.bbox()}")
        for box, attached in shapes:
            labels = {text for text, x, y in texts if box[0] <= x <= box[2] and box[1] <= y <= box[3]}
            if len(labels) != 1:
                faults.append(f"{name} pin shape {box} has labels {sorted(labels) or 'none'}")
                continue
            label = labels.pop()
            if attached is not None and attached != label:
                faults.append(f"{name} pin shape {box}: label {label}, net property {attached}")
                continue
            pins.append((label, name, box))
        for text, x, y in texts:
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box, _ in shapes):
                faults.append(f"{name} label {text} at ({x}, {y}) on no pin shape")
    return outline, pins, faults


def read_def_keepout(path):
    """Routing blockages of a DEF by layer, as boxes in database units."""
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    blockages = []
    inside = False
    units = None
    with open(path, encoding="utf-8", errors="strict") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "BLOCKAGES":
                inside = True
            elif inside and words[:2] == ["END", "BLOCKAGES"]:
                break
            elif inside:
                match = re.match(r"-\s+(LAYER\s+(\S+)|PLACEMENT)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;",
                                 line.strip())
                if match is None:
                    raise CheckError(f"{path}: blockage not understood: {line.strip()}")
                if match.group(2):
                    blockages.append((match.group(2), tuple(int(value) for value in match.group(3, 4, 5, 6))))
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    if units != DBU:
        blockages = [(layer, tuple(value * DBU // units for value in box)) for layer, box in blockages]
    return blockages


def covered(box, boxes):
    """Whether the union of boxes covers box, by a sweep over their edges."""
    left, bottom, right, top = box
    xs = sorted({left, right} | {x for b in boxes for x in (b[0], b[2]) if left < x < right})
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= x0 and b[2] >= x1)
        reach = bottom
        for low, high in spans:
            if low > reach:
                break
            reach = max(reach, high)
        if reach < top:
            return False
    return True


def check_pins(arguments):
    findings = Findings(f"views pins {os.path.basename(arguments.lef)}", "views/pins", read_pending(arguments.pending))
    macro = read_lef(arguments.lef, arguments.top)
    outline, gds_pins, faults = read_gds_pins(arguments.gds, arguments.top)
    for fault in faults:
        findings.fail(f"GDS {fault}")

    width, height = macro["size"]
    die = (0, 0, width, height)
    if outline != die:
        findings.fail(f"outline: LEF {die}, GDS {outline}")

    lef_shapes = {}
    for name, ports in macro["pins"].items():
        if not ports:
            findings.fail(f"LEF pin {name} has no shape")
        for layer, box in ports:
            lef_shapes.setdefault((name, layer, box), 0)
            lef_shapes[(name, layer, box)] += 1
    gds_shapes = {}
    for key in gds_pins:
        gds_shapes.setdefault(key, 0)
        gds_shapes[key] += 1

    lef_names = set(macro["pins"])
    gds_names = {name for name, _, _ in gds_pins}
    for name in sorted(lef_names - gds_names):
        findings.fail(f"pin {name} in the LEF only")
    for name in sorted(gds_names - lef_names):
        findings.fail(f"pin {name} in the GDS only")
    for key in sorted(set(lef_shapes) | set(gds_shapes)):
        name, layer, box = key
        if name not in lef_names or name not in gds_names:
            continue
        if lef_shapes.get(key, 0) != gds_shapes.get(key, 0):
            where = "LEF" if lef_shapes.get(key, 0) > gds_shapes.get(key, 0) else "GDS"
            findings.fail(f"pin {name} {layer} {tuple(v / DBU for v in box)} in the {where} only")

    for supply, use in SUPPLIES.items():
        if supply not in macro["pins"]:
            findings.fail(f"supply pin {supply} missing")
            continue
        if macro["uses"].get(supply) != use:
            findings.fail(f"supply pin {supply} has USE {macro['uses'].get(supply)}, expected {use}")
        for layer, box in macro["pins"][supply]:
            on_edge = box[0] == 0 or box[1] == 0 or box[2] == width or box[3] == height
            if not on_edge:
                findings.fail(f"supply pin {supply} {layer} {box} away from the boundary")

    keepout = read_def_keepout(arguments.def_file)
    for layer in BLOCKED_LAYERS:
        boxes = [box for obstruction_layer, box in macro["obstructions"] if obstruction_layer == layer]
        if not covered(die, boxes):
            findings.fail(f"obstructions on {layer} leave part of the outline open")
        keepout_boxes = [box for keepout_layer, box in keepout if keepout_layer == layer]
        if not keepout_boxes:
            findings.fail(f"the DEF has no keep-out on {layer}")
        for box in keepout_boxes:
            if not covered(box, boxes):
                findings.fail(f"obstructions on {layer} leave part of the keep-out {box} open")

    signal = [name for name in macro["pins"] if name not in SUPPLIES]
    supply_shapes = sum(len(macro["pins"].get(name, [])) for name in SUPPLIES)
    findings.note(f"outline {width / DBU:g} x {height / DBU:g} um, {len(signal)} signal pins, "
                  f"{supply_shapes} supply pin shapes, {len(gds_pins)} GDS pin shapes, "
                  f"obstructions on {', '.join(sorted({layer for layer, _ in macro['obstructions']}))}")
    return findings.finish()


# ============================================================================
# Liberty
# ============================================================================

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: Liberty text not understood")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append((token, text.count("\n", 0, match.start()) + 1))
    return tokens


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path, encoding="utf-8", errors="strict") as stream:
        tokens = tokenize(stream.read(), path)
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != value:
            line = tokens[min(position, len(tokens) - 1)][1]
            raise CheckError(f"{path}:{line}: expected '{value}'")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while tokens[position][0] != ")":
            if tokens[position][0] != ",":
                values.append(tokens[position][0].strip('"'))
            position += 1
        position += 1
        return values

    def group_body(group):
        nonlocal position
        expect("{")
        while tokens[position][0] != "}":
            name = tokens[position][0]
            position += 1
            if tokens[position][0] == ":":
                position += 1
                group.attributes[name] = tokens[position][0].strip('"')
                position += 1
                expect(";")
            elif tokens[position][0] == "(":
                values = arguments()
                if tokens[position][0] == "{":
                    child = Group(name, values)
                    group_body(child)
                    group.groups.append(child)
                else:
                    expect(";")
                    group.complex.setdefault(name, []).append(values)
            else:
                raise CheckError(f"{path}:{tokens[position][1]}: statement not understood at '{name}'")
        position += 1

    try:
        name = tokens[position][0]
        position += 1
        if name != "library":
            raise CheckError(f"{path}: does not start with a library group")
        library = Group(name, arguments())
        group_body(library)
    except IndexError:
        raise CheckError(f"{path}: ends inside a group") from None
    if position != len(tokens):
        raise CheckError(f"{path}:{tokens[position][1]}: text after the library group")
    return library


def numbers(text):
    return [float(value) for value in text.replace("\\", "").replace('"', "").split(",") if value.strip()]


def table_1d(library, group):
    """(index, values) of a one-dimensional table group."""
    template = group.arguments[0] if group.arguments else "scalar"
    values = [value for row in group.complex.get("values", []) for item in row for value in numbers(item)]
    if template == "scalar":
        return [0.0], values
    templates = {item.arguments[0]: item for item in library.find("lu_table_template")}
    if template not in templates:
        raise CheckError(f"table template {template} not defined")
    index = group.complex.get("index_1") or templates[template].complex.get("index_1")
    index = numbers(index[0][0])
    if len(index) != len(values):
        raise CheckError(f"table of {len(values)} values on an index of {len(index)}")
    return index, values


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    for lower in range(len(index) - 1):
        if at <= index[lower + 1] or lower == len(index) - 2:
            x0, x1 = index[lower], index[lower + 1]
            return values[lower] + (values[lower + 1] - values[lower]) * (at - x0) / (x1 - x0)
    return values[-1]


# ============================================================================
# Timing model
# ============================================================================

def read_table(path, columns):
    lines = read_lines(path)
    if not lines or lines[0].split() != columns:
        raise CheckError(f"{path}: header is not {' '.join(columns)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != len(columns):
            raise CheckError(f"{path}:{number}: line not understood: {line}")
        rows[words[0]] = dict(zip(columns[1:], words[1:]))
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def slack_value(text, path):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{path}: slack '{text}' is no number") from None


def model_pins(cell):
    """Pin groups of a cell by name, bus members included."""
    pins = {pin.arguments[0]: pin for pin in cell.find("pin")}
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pins[pin.arguments[0]] = pin
    return pins


def check_timing(arguments):
    name = f"{arguments.top}_{arguments.mode}_{arguments.corner}"
    views = arguments.views_dir
    check_dir = os.path.join(views, "check")
    findings = Findings(f"views timing {name}", f"views/timing_{arguments.mode}_{arguments.corner}",
                        read_pending(arguments.pending))
    tolerance = arguments.tolerance

    library = parse_liberty(os.path.join(views, f"{name}.lib"))
    cells = [cell for cell in library.find("cell") if cell.arguments[0] == arguments.top]
    if len(cells) != 1:
        raise CheckError(f"{name}.lib: no single cell {arguments.top}")
    cell = cells[0]
    pins = model_pins(cell)

    # Operating point of the corner's cell library
    with open(arguments.cell_lib, encoding="utf-8", errors="replace") as stream:
        head = stream.read(200000)
    for key in ("nom_process", "nom_temperature", "nom_voltage"):
        match = re.search(rf"\n\s*{key}\s*:\s*([-0-9.eE+]+)\s*;", head)
        if match is None:
            raise CheckError(f"{arguments.cell_lib}: no {key}")
        if key not in library.attributes:
            findings.fail(f"model has no {key}")
        elif abs(float(library.attributes[key]) - float(match.group(1))) > 1e-6:
            findings.fail(f"model {key} {library.attributes[key]}, corner library {match.group(1)}")
    conditions = [group.arguments[0] for group in library.find("operating_conditions")]
    if library.attributes.get("default_operating_conditions") not in conditions:
        findings.fail("model has no default operating conditions")

    # Area of the outline and leakage
    macro = read_lef(os.path.join(views, f"{arguments.top}.lef"), arguments.top)
    outline_area = macro["size"][0] * macro["size"][1] / DBU ** 2
    area = float(cell.attributes.get("area", "nan"))
    if not abs(area - outline_area) <= 0.01:
        findings.fail(f"model area {area} um2, outline {outline_area} um2")
    leakage = float(cell.attributes.get("cell_leakage_power", "nan"))
    if not leakage > 0.0:
        findings.fail(f"model leakage {cell.attributes.get('cell_leakage_power', 'missing')}")

    # Ports, flat against model
    columns = ["port", "direction", "kind", "setup", "hold"]
    flat_path = os.path.join(check_dir, f"{name}.flat_ports.txt")
    model_path = os.path.join(check_dir, f"{name}.model_ports.txt")
    flat = read_table(flat_path, columns)
    model = read_table(model_path, columns)
    if set(flat) != set(model):
        findings.fail(f"ports differ: flat only {sorted(set(flat) - set(model))}, model only {sorted(set(model) - set(flat))}")

    compared = 0
    worst = 0.0
    bound = []
    for port in sorted(set(flat) & set(model)):
        flat_row = flat[port]
        model_row = model[port]
        pin = pins.get(port)
        if pin is None:
            findings.fail(f"{port}: no pin in the model")
            continue
        types = {timing.attributes.get("timing_type", "combinational") for timing in pin.find("timing")}
        if flat_row["kind"] == "bound":
            bound.append(port)
            if not types & {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}:
                findings.fail(f"{port}: bounded in the block, but the model holds no check for it")
            continue
        for check in ("setup", "hold"):
            flat_slack = slack_value(flat_row[check], flat_path)
            model_slack = slack_value(model_row[check], model_path)
            if (flat_slack is None) != (model_slack is None):
                findings.fail(f"{port} {check}: flat {flat_row[check]}, model {model_row[check]}")
                continue
            if flat_slack is None:
                continue
            compared += 1
            difference = model_slack - flat_slack
            if abs(difference) > abs(worst):
                worst = difference
            if abs(difference) > tolerance:
                findings.fail(f"{port} {check}: model slack {model_slack:.4f}, flat {flat_slack:.4f} ns "
                              f"({difference:+.4f})")
        if flat_row["kind"] == "clocked":
            wanted = {"input": ({"setup_rising", "setup_falling"}, "setup"),
                      "output": ({"rising_edge", "falling_edge"}, "clock-to-output")}[flat_row["direction"]]
            if not types & wanted[0]:
                findings.fail(f"{port}: timed against a clock, but the model has no {wanted[1]} arc")
            if flat_row["direction"] == "input" and flat_row["hold"] != "-" \
                    and not types & {"hold_rising", "hold_falling"}:
                findings.fail(f"{port}: hold is timed flat, but the model has no hold arc")

    # Clock insertion, flat against the model's clock tree paths
    latency = read_table(os.path.join(check_dir, f"{name}.flat_latency.txt"), ["clock", "early", "late"])
    clock_pins = read_table(os.path.join(check_dir, f"{name}.model_clocks.txt"),
                            ["clock", "early", "late", "early_slew", "late_slew"])
    insertion = {}
    for clock, row in sorted(latency.items()):
        pin = pins.get(clock)
        if pin is None or clock not in clock_pins:
            findings.fail(f"clock {clock}: no clock pin in the model")
            continue
        trees = {timing.attributes.get("timing_type"): timing for timing in pin.find("timing")}
        for side, kind in (("early", "min_clock_tree_path"), ("late", "max_clock_tree_path")):
            if kind not in trees or not trees[kind].find("cell_rise"):
                findings.fail(f"clock {clock}: no {kind} in the model")
                continue
            index, values = table_1d(library, trees[kind].find("cell_rise")[0])
            at_pin = clock_pins[clock]
            modelled = float(at_pin[side]) + interpolate(index, values, float(at_pin[f"{side}_slew"]))
            measured = float(row[side])
            insertion[(clock, side)] = (modelled, measured)
            difference = modelled - measured
            compared += 1
            if abs(difference) > abs(worst):
                worst = difference
            if abs(difference) > tolerance:
                findings.fail(f"clock {clock} {side} insertion: model {modelled:.4f}, flat {measured:.4f} ns "
                              f"({difference:+.4f})")

    findings.note(f"{compared} slacks and insertion delays compared, worst difference {worst:+.4f} ns, "
                  f"tolerance {tolerance:.3f} ns")
    for (clock, side), (modelled, measured) in sorted(insertion.items()):
        findings.note(f"{clock} {side} insertion {measured:.3f} ns flat, {modelled:.3f} ns model")
    if bound:
        findings.note(f"{len(bound)} ports under a set_max_delay bound that ignores clock latency, "
                      f"which a model cannot hold, checked for an arc only: {', '.join(bound)}")
    findings.note(f"area {area:.0f} um2, leakage {leakage / 1e3:.1f} uW")
    return findings.finish()


# ============================================================================
# Files
# ============================================================================

def check_files(arguments):
    findings = Findings("views files", "views/files", read_pending(arguments.pending))
    views = arguments.views_dir
    top = arguments.top

    def need(file_name):
        path = os.path.join(views, file_name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            findings.fail(f"{file_name} missing or empty")
            return None
        return path

    need(f"{top}.gds")
    need(f"{top}.lef")
    for mode in arguments.modes:
        need(f"integration_{mode}.sdc")
        for corner in arguments.corners:
            need(f"{top}_{mode}_{corner}.lib")
            path = need(f"{top}_{mode}_{corner}.insertion.tcl")
            if path:
                text = "\n".join(line for line in read_lines(path) if not line.startswith("#"))
                match = re.fullmatch(r"set clock_insertion \{((?:\s*\S+\s+-?[0-9.]+)+)\s*\}", text.strip())
                if match is None:
                    findings.fail(f"{os.path.basename(path)} not understood")

    # Netlists, with supply pins in one of them only
    for file_name, supplies in ((f"{top}.v", False), (f"{top}.pg.v", True)):
        path = need(file_name)
        if path is None:
            continue
        with open(path, encoding="utf-8", errors="strict") as stream:
            header = []
            for line in stream:
                header.append(line)
                if ";" in line and line.strip().endswith(");"):
                    break
        header = "".join(header)
        if not re.match(rf"\s*module\s+{re.escape(top)}\s*\(", header):
            findings.fail(f"{file_name} does not begin with module {top}")
        has_supplies = all(re.search(rf"\b{supply}\b", header) for supply in SUPPLIES)
        if has_supplies != supplies:
            findings.fail(f"{file_name} {'lacks' if supplies else 'has'} supply ports")

    # Parasitics, one net list for both rule sets
    counts = {}
    for side in ("min", "max"):
        path = need(f"{top}.{side}.spef")
        if path is None:
            continue
        design = None
        nets = 0
        ends = 0
        with open(path, encoding="utf-8", errors="strict") as stream:
            first = stream.readline()
            if not first.startswith("*SPEF"):
                findings.fail(f"{top}.{side}.spef has no *SPEF header")
            for line in stream:
                words = line.split(None, 1)
                if words and words[0] == "*DESIGN":
                    design = words[1].strip().strip('"')
                elif line.startswith("*D_NET"):
                    nets += 1
                elif line.startswith("*END"):
                    ends += 1
        if design != top:
            findings.fail(f"{top}.{side}.spef names design {design}")
        if nets == 0 or nets != ends:
            findings.fail(f"{top}.{side}.spef has {nets} nets and {ends} ends")
        counts[side] = nets
    if len(set(counts.values())) > 1:
        findings.fail(f"the SPEFs hold different nets: {counts}")
    findings.note(", ".join(f"{side} SPEF {count} nets" for side, count in sorted(counts.items())))
    return findings.finish()


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of the routed block.")
    parser.add_argument("--top", default="danburite_rxb")
    parser.add_argument("--pending", default="signoff/pending", help="pending list; views/CHECK keys are LISTED")
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins", help="abstract against the GDS")
    pins.add_argument("lef")
    pins.add_argument("gds")
    pins.add_argument("def_file", metavar="DEF")

    timing = commands.add_parser("timing", help="timing model against the flat block")
    timing.add_argument("views_dir")
    timing.add_argument("mode")
    timing.add_argument("corner")
    timing.add_argument("cell_lib")
    timing.add_argument("--tolerance", type=float, default=TOLERANCE_NS)

    files = commands.add_parser("files", help="every view present and readable")
    files.add_argument("views_dir")
    files.add_argument("--modes", nargs="+", default=["func", "shift"])
    files.add_argument("--corners", nargs="+", default=["ss", "ff"])

    arguments = parser.parse_args()
    handlers = {"pins": check_pins, "timing": check_timing, "files": check_files}
    try:
        return handlers[arguments.command](arguments)
    except (CheckError, OSError, UnicodeDecodeError, ValueError, RuntimeError) as error:
        print(f"check_views {arguments.command}: ERROR: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
