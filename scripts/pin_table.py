#!/usr/bin/env python3
# ============================================================================
# pin_table.py : RST pin table of a LEF abstract
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

EDGES = ("north", "east", "south", "west")
SUPPLY_USES = ("POWER", "GROUND")
TOLERANCE = 0.0005


class LefError(Exception):
    pass


# ============================================================================
# LEF reader
# ============================================================================

def tokens(path):
    with open(path, encoding="ascii", errors="replace") as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0].replace(";", " ; ").replace("(", " ").replace(")", " ")
            for word in line.split():
                yield number, word


class Reader:
    def __init__(self, path):
        self.path = path
        self.stream = tokens(path)
        self.line = 0

    def next(self):
        for self.line, word in self.stream:
            return word
        raise LefError(f"{self.path}: file ends inside a statement")

    def fail(self, message):
        raise LefError(f"{self.path}:{self.line}: {message}")

    def statement(self):
        """Words up to the closing semicolon."""
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def skip_block(self, name):
        while self.next() != "END":
            pass
        if self.next() != name:
            self.skip_block(name)


def number(reader, word):
    try:
        return float(word)
    except ValueError:
        reader.fail(f"number expected, found {word}")


def read_port(reader, shapes):
    layer = None
    while (word := reader.next()) != "END":
        words = reader.statement()
        if word == "LAYER":
            if not words:
                reader.fail("LAYER without a name")
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                reader.fail(f"{word} before any LAYER")
            if words[:1] == ["MASK"]:
                words = words[2:]
            values = [number(reader, value) for value in words]
            if len(values) < 4 or len(values) % 2 or (word == "RECT" and len(values) != 4):
                reader.fail(f"{word} with {len(values)} coordinates")
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))


def read_pin(reader, name):
    pin = {"name": name.replace("\\", ""), "direction": "", "use": "SIGNAL", "shapes": [], "line": reader.line}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                reader.fail(f"END of pin {name} expected")
            return pin
        if word == "PORT":
            read_port(reader, pin["shapes"])
            continue
        words = reader.statement()
        if word == "DIRECTION":
            pin["direction"] = words[0]
        elif word == "USE":
            pin["use"] = words[0]


def read_macro(reader, name):
    macro = {"name": name, "size": None, "pins": []}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                reader.fail(f"END of macro {name} expected")
            return macro
        if word == "PIN":
            macro["pins"].append(read_pin(reader, reader.next()))
        elif word == "OBS":
            while reader.next() != "END":
                reader.statement()
        elif word == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                reader.fail("SIZE is not 'SIZE width BY height'")
            macro["size"] = (number(reader, words[0]), number(reader, words[2]))
        else:
            reader.statement()


def read_lef(path, wanted):
    reader = Reader(path)
    macros = {}
    for reader.line, word in reader.stream:
        if word == "MACRO":
            name = reader.next()
            macros[name] = read_macro(reader, name)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.skip_block(word)
        elif word == "END":
            if reader.next() != "LIBRARY":
                reader.fail("END LIBRARY expected")
        else:
            reader.statement()
    if not macros:
        raise LefError(f"{path}: no MACRO")
    if wanted is None and len(macros) > 1:
        raise LefError(f"{path}: macros {', '.join(sorted(macros))}, name one with --macro")
    macro = macros.get(wanted) if wanted else next(iter(macros.values()))
    if macro is None:
        raise LefError(f"{path}: no MACRO {wanted}")
    if macro["size"] is None:
        raise LefError(f"{path}: macro {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"{path}: macro {macro['name']} has no PIN")
    for pin in macro["pins"]:
        if not pin["shapes"]:
            raise LefError(f"{path}:{pin['line']}: pin {pin['name']} has no PORT with a RECT")
    return macro


# ============================================================================
# Edges
# ============================================================================

def edge_of(box, size, where):
    """Edge that a shape touches, and its centre along that edge."""
    x0, y0, x1, y1 = box
    width, height = size
    touched = [edge for edge, hit in (("north", abs(y1 - height) < TOLERANCE), ("east", abs(x1 - width) < TOLERANCE),
                                      ("south", abs(y0) < TOLERANCE), ("west", abs(x0) < TOLERANCE)) if hit]
    if len(touched) != 1:
        kind = "no edge" if not touched else "edges " + " and ".join(touched)
        raise LefError(f"{where}: shape {box} touches {kind} of the {width} x {height} outline")
    along = (x0 + x1) / 2 if touched[0] in ("north", "south") else (y0 + y1) / 2
    across = x1 - x0 if touched[0] in ("north", "south") else y1 - y0
    return touched[0], along, across


def bus_runs(indices):
    """Contiguous runs of bit indices, lowest first."""
    runs = []
    for index in sorted(indices):
        if runs and index == runs[-1][-1] + 1:
            runs[-1].append(index)
        else:
            runs.append([index])
    return runs


def signal_rows(macro, path):
    groups = defaultdict(list)
    for pin in macro["pins"]:
        if pin["use"] in SUPPLY_USES:
            continue
        where = f"{path}:{pin['line']}: pin {pin['name']}"
        placed = {(edge_of(box, macro["size"], where)[0], layer) for layer, box in pin["shapes"]}
        if len(placed) != 1:
            raise LefError(f"{where}: shapes on {sorted(placed)}, expected one edge and layer")
        edge, layer = placed.pop()
        along = [edge_of(box, macro["size"], where)[1] for _, box in pin["shapes"]]
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        groups[(edge, base, layer, pin["direction"])].append((index, min(along), max(along)))

    rows = []
    for (edge, base, layer, direction), bits in groups.items():
        if bits[0][0] is None:
            rows.append((edge, base, direction, layer, 1, bits[0][1], bits[0][2]))
            continue
        by_index = {index: (low, high) for index, low, high in bits}
        for run in bus_runs(by_index):
            name = f"{base}[{run[0]}]" if len(run) == 1 else f"{base}[{run[-1]}:{run[0]}]"
            lows, highs = zip(*(by_index[index] for index in run))
            rows.append((edge, name, direction, layer, len(run), min(lows), max(highs)))
    return sorted(rows, key=lambda row: (EDGES.index(row[0]), row[5], row[1]))


def supply_rows(macro, path):
    groups = defaultdict(list)
    for pin in macro["pins"]:
        if pin["use"] not in SUPPLY_USES:
            continue
        where = f"{path}:{pin['line']}: pin {pin['name']}"
        for layer, box in pin["shapes"]:
            edge, along, across = edge_of(box, macro["size"], where)
            groups[(pin["name"], pin["use"], edge, layer)].append((along, across))
    rows = []
    for (name, use, edge, layer), shapes in groups.items():
        widths = ", ".join(f"{width:.3f}" for width in sorted({round(across, 3) for _, across in shapes}))
        positions = [along for along, _ in shapes]
        rows.append((name, use, edge, layer, len(shapes), widths, min(positions), max(positions)))
    return sorted(rows, key=lambda row: (row[0], EDGES.index(row[2]), row[3]))


# ============================================================================
# RST output
# ============================================================================

def table(header, rows):
    """Simple RST table, numbers to the right of their column."""
    cells = [[(f"{cell:,.3f}" if isinstance(cell, float) else f"{cell:,}", True)
              if isinstance(cell, (int, float)) else (str(cell), False) for cell in row] for row in rows]
    widths = [max([len(name)] + [len(row[column][0]) for row in cells]) for column, name in enumerate(header)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    for row in cells:
        line = " ".join(text.rjust(width) if numeric else text.ljust(width)
                        for (text, numeric), width in zip(row, widths))
        lines.append(line.rstrip())
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description="RST table of the pins of a LEF abstract, by edge")
    parser.add_argument("lef")
    parser.add_argument("--macro", help="macro to read where the LEF holds several")
    arguments = parser.parse_args()
    try:
        macro = read_lef(arguments.lef, arguments.macro)
        signals = signal_rows(macro, arguments.lef)
        supplies = supply_rows(macro, arguments.lef)
    except (LefError, OSError) as error:
        print(f"pin_table.py: {error}", file=sys.stderr)
        return 1

    print(table(["Edge", "Pin", "Direction", "Layer", "Bits", "From (um)", "To (um)"], signals))
    if supplies:
        print()
        print(table(["Pin", "Use", "Edge", "Layer", "Shapes", "Width (um)", "From (um)", "To (um)"], supplies))
    return 0


if __name__ == "__main__":
    sys.exit(main())
