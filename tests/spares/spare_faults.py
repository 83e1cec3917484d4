#!/usr/bin/env python3
# ============================================================================
# spare_faults.py : bad DEF and netlist copies for the spare checks
# ============================================================================

import argparse
import math
import re
import sys

SPARE_PREFIX = "spare_"
SCAN_FLOPS = re.compile(r"__s(e)?df\w*_\d+$")
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class FaultError(Exception):
    pass


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# ============================================================================
# DEF
# ============================================================================

def section_span(text, name):
    match = re.search(r"^%s\s+(\d+)\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if match is None:
        raise FaultError("DEF has no %s section" % name)
    return match


def drop_statements(text, name, keep):
    """Removes the statements of a section that keep() refuses and mends its count."""
    match = section_span(text, name)
    parts = re.split(r"(?<=;)", match.group(2))
    kept = [part for part in parts if not part.strip().startswith("-") or keep(part.split()[1])]
    dropped = len(parts) - len(kept)
    body = "".join(kept)
    head = "%s %d ;" % (name, int(match.group(1)) - dropped)
    return text[:match.start()] + head + body + text[match.start(2) + len(match.group(2)):], dropped


def group_centres(text):
    """Centre of each spare group from its cells' origins."""
    points = {}
    for found in re.finditer(r"^\s*- %s(g\d+)_\S+ \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)"
                             % re.escape(SPARE_PREFIX), text, re.M):
        points.setdefault(found.group(1), []).append((int(found.group(2)), int(found.group(3))))
    return {group: ((min(x for x, _ in cells) + max(x for x, _ in cells)) / 2,
                    (min(y for _, y in cells) + max(y for _, y in cells)) / 2)
            for group, cells in points.items()}


def drop_group(arguments):
    text = read(arguments.input)
    centres = group_centres(text)
    if len(centres) < 2:
        raise FaultError("fewer than two spare groups in %s" % arguments.input)

    # The group farthest from its nearest neighbour leaves the widest gap
    def spacing(group):
        x, y = centres[group]
        return min(math.hypot(x - ox, y - oy) for other, (ox, oy) in centres.items() if other != group)

    group = arguments.group or max(centres, key=spacing)
    if group not in centres:
        raise FaultError("no spare group %s" % group)
    label = SPARE_PREFIX + group + "_"
    text, cells = drop_statements(text, "COMPONENTS", lambda name: not name.startswith(label))
    text, nets = drop_statements(text, "NETS", lambda name: not name.startswith(label))
    write(arguments.output, text)
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    print("removed %s%s: %d cells and %d nets, nearest other group %.1f um away"
          % (SPARE_PREFIX, group, cells, nets, spacing(group) / units))


def move_enable(arguments):
    text = read(arguments.input)
    register = arguments.register
    group = re.match(re.escape(SPARE_PREFIX) + r"(g\d+)_", register)
    if group is None:
        raise FaultError("%s is no spare register" % register)
    low = "%s%s_lo" % (SPARE_PREFIX, group.group(1))
    nets = section_span(text, "NETS")
    body = nets.group(2)
    pin = "( %s SCE )" % register
    statement = re.search(r"^\s*- %s\s[^;]*;" % re.escape(low), body, re.M)
    if statement is None or pin not in statement.group(0):
        raise FaultError("SCE of %s is not on %s" % (register, low))
    body = body[:statement.start()] + statement.group(0).replace(" " + pin, "", 1) + body[statement.end():]
    port = "( PIN scan_en )"
    if body.count(port) != 1:
        raise FaultError("no single net holds %s" % port)
    body = body.replace(port, port + " " + pin)
    write(arguments.output, text[:nets.start(2)] + body + text[nets.end(2):])
    print("SCE of %s moved from %s onto the net of scan_en" % (register, low))


def rename_def(arguments):
    text = read(arguments.input)
    components = section_span(text, "COMPONENTS").group(2)
    found = next((match.group(1) for match in re.finditer(r"^\s*- (\S+) (\S+)", components, re.M)
                  if SCAN_FLOPS.search(match.group(2)) and not match.group(1).startswith(SPARE_PREFIX)), None)
    if found is None:
        raise FaultError("no working scan register in %s" % arguments.input)
    if re.search(r"\s%s\s" % re.escape(arguments.name), text):
        raise FaultError("%s is taken" % arguments.name)
    text, count = re.subn(r"(?<=\s)%s(?=\s)" % re.escape(found), arguments.name.replace("\\", "\\\\"), text)
    write(arguments.output, text)
    print("working register %s renamed %s (%d places)" % (found, arguments.name, count))


def use_def(arguments):
    """The spare register takes over the nets of the nearest working
    register of its own cell, and that register goes, as after a change
    that puts the spare to work."""
    text = read(arguments.input)
    register = arguments.register
    components = section_span(text, "COMPONENTS").group(2)
    places = {match.group(1): (match.group(2), int(match.group(3)), int(match.group(4)))
              for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M)}
    if register not in places:
        raise FaultError("no spare register %s" % register)
    master, x, y = places[register]
    models = [name for name, place in places.items() if place[0] == master and not name.startswith(SPARE_PREFIX)]
    if not models:
        raise FaultError("no working %s" % master)
    model = min(models, key=lambda name: math.hypot(places[name][1] - x, places[name][2] - y))

    text, _ = drop_statements(text, "COMPONENTS", lambda name: name != model)
    nets = section_span(text, "NETS")
    body = re.sub(r" \( %s \S+ \)" % re.escape(register), "", nets.group(2))
    body = re.sub(r"(?<=\( )%s(?= )" % re.escape(model), register.replace("\\", "\\\\"), body)
    write(arguments.output, text[:nets.start(2)] + body + text[nets.end(2):])
    print("%s takes the nets of %s" % (register, model))


# ============================================================================
# Netlist
# ============================================================================

def token(name):
    return name if PLAIN_NAME.match(name) else "\\" + name + " "


def instance_span(text, name):
    """Start and end of the statement of an instance, the semicolon included."""
    match = re.search(r"^[ \t]*[A-Za-z_]\w*[ \t]+%s\s*\(" % re.escape(token(name)), text, re.M)
    if match is None:
        raise FaultError("netlist has no instance %s" % name)
    return match.start(), text.index(";", match.end()) + 1


def connection(statement, pin):
    """Span of the expression on a pin inside an instance statement, or None."""
    match = re.search(r"\.%s\s*\(" % pin, statement)
    if match is None:
        return None
    depth = 1
    position = match.end()
    while depth:
        char = statement[position]
        if char == "\\":
            position = re.compile(r"\s").search(statement, position).end()
            continue
        depth += {"(": 1, ")": -1}.get(char, 0)
        position += 1
    return match.end(), position - 1


def stitch_netlist(arguments):
    text = read(arguments.input)
    order = [line.split(None, 3) for line in read(arguments.order).splitlines()[1:] if line.strip()]
    chain = [flop for index, _, _, flop in order if int(index) == arguments.chain]
    if len(chain) < 2:
        raise FaultError("chain %d has fewer than two flops in %s" % (arguments.chain, arguments.order))
    following = chain[len(chain) // 2]

    # The spare takes the next flop's scan data, and its Q feeds that flop
    start, end = instance_span(text, following)
    statement = text[start:end]
    data = connection(statement, "SCD")
    if data is None:
        raise FaultError("%s has no SCD" % following)
    scan_data = statement[data[0]:data[1]]
    wire = "%sfault_scan" % SPARE_PREFIX
    edits = [(start + data[0], start + data[1], wire)]

    start, end = instance_span(text, arguments.register)
    statement = text[start:end]
    data = connection(statement, "SCD")
    if data is None or connection(statement, "Q") is not None:
        raise FaultError("%s has no SCD or has a Q already" % arguments.register)
    closing = statement.rindex(")")
    edits.append((start + data[0], start + data[1], scan_data))
    edits.append((start + closing, start + closing, ",\n    .Q(%s)" % wire))

    first_wire = re.search(r"^\s*wire\s", text, re.M)
    edits.append((first_wire.start(), first_wire.start(), "\n wire %s;" % wire))
    for begin, finish, replacement in sorted(edits, reverse=True):
        text = text[:begin] + replacement + text[finish:]
    write(arguments.output, text)
    print("%s stitched into chain %d before %s" % (arguments.register, arguments.chain, following))


def rename_netlist(arguments):
    text = read(arguments.input)
    pattern = re.compile(r"^[ \t]*(\S*__s(?:e)?df\w*_\d+)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    found = next((match for match in pattern.finditer(text)
                  if not match.group(2).lstrip("\\").startswith(SPARE_PREFIX)), None)
    if found is None:
        raise FaultError("no working scan register in %s" % arguments.input)
    if re.search(r"\s%s\s*\(" % re.escape(token(arguments.name)), text):
        raise FaultError("%s is taken" % arguments.name)
    text = text[:found.start(2)] + arguments.name + " " + text[found.end(2):]
    write(arguments.output, text)
    print("working register %s renamed %s" % (found.group(2).lstrip("\\"), arguments.name))


def use_netlist(arguments):
    text = read(arguments.input)
    start, end = instance_span(text, arguments.register)
    cell = text[start:end].split()[0]
    pattern = re.compile(r"^[ \t]*%s[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(" % re.escape(cell), re.M)
    model = next((match for match in pattern.finditer(text)
                  if not match.group(1).lstrip("\\").startswith(SPARE_PREFIX)), None)
    if model is None:
        raise FaultError("no working %s" % cell)
    edits = [(start, end, ""), (model.start(1), model.end(1), arguments.register + " ")]
    for begin, finish, replacement in sorted(edits, reverse=True):
        text = text[:begin] + replacement + text[finish:]
    write(arguments.output, text)
    print("%s takes the nets of %s" % (arguments.register, model.group(1).lstrip("\\")))


# ============================================================================
# Commands
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Writes bad copies of a placed DEF or a netlist.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("drop-group", help="remove one spare group from a DEF")
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--group", help="group such as g07; by default the one farthest from the others")
    command.set_defaults(run=drop_group)

    command = commands.add_parser("move-enable", help="put a spare register's SCE on scan_en in a DEF")
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--register", required=True)
    command.set_defaults(run=move_enable)

    command = commands.add_parser("rename-def", help="rename a working register of a DEF")
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--name", required=True)
    command.set_defaults(run=rename_def)

    command = commands.add_parser("use-def", help="let a spare register take over a working one in a DEF")
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--register", required=True)
    command.set_defaults(run=use_def)

    command = commands.add_parser("stitch", help="stitch a spare register into a chain of a netlist")
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--register", required=True)
    command.add_argument("--order", required=True, help="scan_chain_order.txt of the intact netlist")
    command.add_argument("--chain", type=int, default=0)
    command.set_defaults(run=stitch_netlist)

    command = commands.add_parser("rename-netlist", help="rename a working register of a netlist")
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--name", required=True)
    command.set_defaults(run=rename_netlist)

    command = commands.add_parser("use-netlist", help="let a spare register take over a working one in a netlist")
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--register", required=True)
    command.set_defaults(run=use_netlist)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (FaultError, OSError, ValueError) as problem:
        print("spare faults: error: %s" % problem)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
