#!/usr/bin/env python3
# ============================================================================
# repair_by_unit.py : repair cells of a placed netlist by unit
# ============================================================================
"""Counts the cells that layout repair added to a netlist, by unit.

Usage: repair_by_unit.py NETLIST.v CELL_LEF

A cell whose name does not start with a unit's instance (u_...) was added
after synthesis, apart from the glue cells that synthesis names _NNN_ at the
top level, which are counted apart. Each added cell goes to the unit whose
cells share its nets, searched outward through other added cells up to four
nets deep.
"""

import re
import sys
from collections import Counter, defaultdict

# ============================================================================
# Inputs
# ============================================================================


def read_areas(path):
    areas = {}
    name = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            macro = re.match(r"\s*MACRO\s+(\S+)", line)
            if macro:
                name = macro.group(1)
            size = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if size and name:
                areas[name] = float(size.group(1)) * float(size.group(2))
    if not areas:
        raise RuntimeError("no cell sizes in " + path)
    return areas


def read_netlist(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    cells = {}
    for master, name, body in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        nets = [net.strip().lstrip("\\") for net in re.findall(r"\.\w+\(([^()]*)\)", body)]
        cells[name.lstrip("\\")] = (master, nets)
    if not cells:
        raise RuntimeError("no standard cells in " + path)
    return cells


def unit_of(name):
    match = re.match(r"(u_[a-z_]+\d*)", name)
    if not match:
        return None
    return re.sub(r"^u_bank\d+$", "u_bank*", match.group(1))


# ============================================================================
# Count
# ============================================================================


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    areas = read_areas(sys.argv[2])
    cells = read_netlist(sys.argv[1])
    on_net = defaultdict(list)
    for name, (_, nets) in cells.items():
        for net in nets:
            on_net[net].append(name)

    count = defaultdict(Counter)
    area = defaultdict(float)
    glue = [0, 0.0]
    for name, (master, nets) in cells.items():
        if unit_of(name) or "tap" in master or "fill" in master:
            continue
        if master not in areas:
            raise RuntimeError("no size for " + master)
        kind = re.match(r"[A-Za-z_]*[A-Za-z]", name)
        if not kind:
            glue[0] += 1
            glue[1] += areas[master]
            continue
        votes = Counter()
        seen = {name}
        frontier = list(nets)
        for _ in range(4):
            following = []
            for net in frontier:
                for other in on_net[net]:
                    if other in seen:
                        continue
                    seen.add(other)
                    unit = unit_of(other)
                    if unit:
                        votes[unit] += 1
                    else:
                        following.extend(cells[other][1])
            if votes:
                break
            frontier = following
        unit = votes.most_common(1)[0][0] if votes else "top"
        count[unit][kind.group(0)] += 1
        area[unit] += areas[master]

    print("%-22s %8s %10s  %s" % ("unit", "cells", "area_um2", "cells by name"))
    for unit in sorted(area, key=lambda u: -area[u]):
        kinds = " ".join("%s %d" % item for item in sorted(count[unit].items()))
        print("%-22s %8d %10.0f  %s" % (unit, sum(count[unit].values()), area[unit], kinds))
    print("%-22s %8d %10.0f" % ("total", sum(sum(c.values()) for c in count.values()), sum(area.values())))
    print("%-22s %8d %10.0f  not counted above" % ("synthesis glue", glue[0], glue[1]))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError) as error:
        print("repair_by_unit: " + str(error), file=sys.stderr)
        sys.exit(1)
