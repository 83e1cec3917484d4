#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : workload power and cell area by group
# ============================================================================

import argparse
import csv
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

SRAM = re.compile(r"sky130_sram_")
REGISTER = re.compile(r"__(s?e?df|dl[xr])")
TAP = re.compile(r"__tapvpwrvgnd")
FILL = re.compile(r"__(fill|decap)")
DIODE = re.compile(r"__diode")

# Plain twin of each scan flop, for the area of its scan mux, and of each
# flop with an enable pin, for the area of its feedback mux
SCAN_TWIN = {"sdf": "df", "sedf": "edf"}


def read_table(path):
    """Rows of a table, with the database's escapes taken out of names."""
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        row["instance"] = row["instance"].replace("\\", "")
    return rows


def read_areas(lef_paths):
    masters = check_floorplan.read_lef(lef_paths)
    return {name: master["size"][0] * master["size"][1] for name, master in masters.items()}


def read_activity(path):
    """Duty of each SRAM select and regional gate enable in the activity file."""
    duties = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            if "csb" not in line and "u_gate_" not in line:
                continue
            match = pattern.match(line)
            if match:
                duties[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return duties


def area_kind(name, cell, clock_cells):
    """Kind of a placed or routed cell for the area table."""
    if TAP.search(cell):
        return "taps"
    if DIODE.search(cell) or name.startswith(("ANTENNA", "antload", "antbuf")):
        return "antenna diodes and loads"
    if name.startswith("spare_"):
        return "spare groups"
    if name in clock_cells or name.startswith(("clk_core_", "clk_scan_", "clkbuf_")):
        return "clock tree cells"
    if name.startswith(("input", "output")):
        return "port buffers"
    if name.startswith(("sram_output", "sram_read")):
        return "SRAM read-output buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("rebuffer", "load_slew", "max_cap", "wire", "split", "eco_setup")):
        return "repair buffers"
    if name.startswith("remap"):
        return "repair remapped logic"
    if name.startswith("scan_out"):
        return "scan outputs"
    if REGISTER.search(cell):
        return "registers"
    return "function logic"


def unit_of(name):
    match = re.match(r"(u_[A-Za-z_]+?)(\d*)[.\[]", name)
    if match:
        if match.group(1) == "u_bank":
            return "u_bank0..9"
        return match.group(1) + match.group(2)
    if name.startswith("u_gate_") or name.startswith("u_clock_mux"):
        return "clock gates and muxes"
    if name.startswith("_"):
        return "top"
    return "no unit (repair, port, clock tree, spare)"


def region_of(x, y, boxes):
    for region, parts in boxes.items():
        if any(p[0] <= x < p[2] and p[1] <= y < p[3] for p in parts):
            return region
    return "outside the region boxes"


def flop_extras(cell, areas):
    """Areas of the scan mux and of the enable feedback mux within a flop."""
    match = re.match(r"(sky130_fd_sc_hd__)(sedf|sdf|edf)(.*)", cell)
    if not match:
        return 0.0, 0.0
    prefix, kind, rest = match.groups()
    full = areas.get(cell, 0.0)
    if kind == "sdf":
        plain = areas.get(prefix + "df" + rest)
        return (full - plain if plain else 0.0), 0.0
    if kind == "sedf":
        scan_only = areas.get(prefix + "sdf" + rest)
        plain = areas.get(prefix + "df" + rest)
        if scan_only and plain:
            return scan_only - plain, full - scan_only
        return 0.0, 0.0
    plain = areas.get(prefix + "df" + rest)
    return 0.0, (full - plain if plain else 0.0)


def table(title, header, rows, out):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    out.append(title)
    out.append("  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))))
    for row in rows:
        out.append("  ".join(str(row[i]).rjust(widths[i]) if i else str(row[i]).ljust(widths[i])
                             for i in range(len(header))))
    out.append("")


def main():
    parser = argparse.ArgumentParser(description="Workload power and cell area by group")
    parser.add_argument("--instances", required=True, help="per-instance power of the sign-off run")
    parser.add_argument("--split", required=True, help="folder of the power split run")
    parser.add_argument("--activity", required=True, help="activity file of the workload run")
    parser.add_argument("--placed-def", required=True, help="DEF of the placement stage")
    parser.add_argument("--settings", default="flow/config.tcl")
    parser.add_argument("--limits", required=True, help="limits file with the power added to each macro")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = check_floorplan.read_settings(args.settings)
    boxes = check_floorplan.region_boxes(settings)
    lefs = [settings["tech_lef"], settings["cell_lef"]]
    areas = read_areas(lefs)
    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle)["power"]["macro_mw"]

    power = read_table(args.instances)
    located = {row["instance"]: row for row in read_table(os.path.join(args.split, "instances.tsv"))}
    clock_pins = {row["instance"]: float(row["clock_pin_w"])
                  for row in read_table(os.path.join(args.split, "register_clock_pins.tsv"))}
    network = {row["instance"]: row for row in read_table(os.path.join(args.split, "clock_network.tsv"))}
    sinks = defaultdict(list)
    for row in read_table(os.path.join(args.split, "clock_sinks.tsv")):
        sinks[row["instance"]].append(row)
    duties = read_activity(args.activity)
    if not power or not located or not network:
        raise RuntimeError("empty input table")
    missing = [row["instance"] for row in power if row["instance"] not in located]
    if missing:
        raise RuntimeError("%d instances of the sign-off table are not in the split run, first %s"
                           % (len(missing), missing[0]))

    groups = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    by_region = defaultdict(lambda: defaultdict(float))
    by_domain = defaultdict(float)
    adder = 0.0

    def add(group, unit, region, watts):
        milliwatts = watts * 1e3
        groups[group] += milliwatts
        by_unit[unit][group] += milliwatts
        by_region[region][group] += milliwatts

    for row in power:
        name, cell = row["instance"], row["cell"]
        internal = float(row["internal_w"])
        switching = float(row["switching_w"])
        leakage = float(row["leakage_w"])
        place = located[name]
        region = region_of(float(place["x_um"]), float(place["y_um"]), boxes)
        unit = unit_of(name)
        add("leakage", unit, region, leakage)
        if SRAM.search(cell):
            add("SRAM clock pins", unit, region, internal)
            add("SRAM read data", unit, region, switching)
            extra = macro_mw.get(cell, 0.0)
            adder += extra
            add("SRAM arrays (specification estimate)", unit, region, extra * 1e-3)
        elif name in network:
            role = network[name]["role"]
            group = {"trunk": "clock trunk", "mux": "clock trunk", "gate": "clock gates",
                     "leaf_gate": "clock gates", "root": "clock tree cells", "tree": "clock tree cells"}[role]
            add(group, "clock network", region, internal)
            add("clock wire", "clock network", region, switching)
            by_domain[network[name]["domain"]] += (internal + switching) * 1e3
        elif REGISTER.search(cell):
            clock = min(clock_pins.get(name, 0.0), internal)
            add("register clock pins", unit, region, clock)
            add("registers", unit, region, internal - clock + switching)
            domain = sinks[name][0]["domain"] if sinks.get(name) else "unclocked"
            by_domain[domain] += clock * 1e3
        else:
            add("combinational logic", unit, region, internal + switching)

    total = sum(groups.values())
    out = []
    out.append("Workload power by group at tt (mW); the sign-off run's per-instance table, "
               "with the register clock pins split off by the power split run")
    out.append("")
    order = ["SRAM arrays (specification estimate)", "SRAM clock pins", "SRAM read data",
             "clock trunk", "clock gates", "clock tree cells", "clock wire", "register clock pins",
             "registers", "combinational logic", "leakage"]
    table("Power by group", ["group", "mW", "share"],
          [[g, "%.2f" % groups[g], "%.1f%%" % (100 * groups[g] / total)] for g in order]
          + [["total", "%.2f" % total, "100.0%"]], out)

    clock = ["clock trunk", "clock gates", "clock tree cells", "clock wire", "register clock pins"]
    columns = ["SRAM", "clock", "registers", "logic", "leakage", "total"]

    def summary(parts):
        sram = sum(parts[g] for g in order[:3])
        clk = sum(parts[g] for g in clock)
        return ["%.2f" % value for value in
                (sram, clk, parts["registers"], parts["combinational logic"], parts["leakage"],
                 sum(parts.values()))]

    rows = [[unit] + summary(parts) for unit, parts in
            sorted(by_unit.items(), key=lambda item: -sum(item[1].values()))]
    table("Power by unit (mW)", ["unit"] + columns, rows, out)
    rows = [[region] + summary(parts) for region, parts in
            sorted(by_region.items(), key=lambda item: -sum(item[1].values()))]
    table("Power by region (mW)", ["region"] + columns, rows, out)

    # SRAM ports. The model charges the same energy on every edge of either
    # clock pin, so an instance's internal power splits by clocked share.
    clock_pin_mw = {}
    for row in power:
        if SRAM.search(row["cell"]):
            name = row["instance"]
            shares = {}
            for port in ("0", "1"):
                driver = ""
                for sink in sinks.get(name, []):
                    if sink["pin"] == "clk" + port:
                        driver = sink.get("driver", "").replace("\\", "")
                enable = duties.get(driver + ".GATE")
                shares[port] = enable[1] if enable and driver.startswith(name.rsplit(".", 1)[0]) else 1.0
            total_share = sum(shares.values()) or 1.0
            for port in ("0", "1"):
                clock_pin_mw[(name, port)] = float(row["internal_w"]) * 1e3 * shares[port] / total_share
    rows = []
    for row in power:
        if not SRAM.search(row["cell"]):
            continue
        name = row["instance"]
        for port in ("0", "1"):
            key = name + ".csb" + port
            if key not in duties:
                raise RuntimeError("no activity for " + key)
            clocked = None
            for sink in sinks.get(name, []):
                if sink["pin"] == "clk" + port:
                    clocked = sink
            if clocked is None:
                raise RuntimeError("no clock sink for %s clk%s" % (name, port))
            # A port behind a gate of its own is clocked while the gate's
            # enable is high, else in every cycle
            driver = clocked.get("driver", "").replace("\\", "")
            enable = duties.get(driver + ".GATE")
            share = "%.1f%%" % (100 * enable[1]) if enable and driver.startswith(name.rsplit(".", 1)[0]) else "100.0%"
            rows.append([name, "port " + port, "%.1f%%" % (100 * (1 - duties[key][1])), share,
                         "%.3f" % clock_pin_mw.get((name, port), 0.0)])
    table("SRAM ports: share of the workload's cycles in which each is selected and clocked, and its "
          "clock pin's power (mW)", ["SRAM", "port", "selected", "clocked", "clock pin mW"], rows, out)

    rows = []
    for domain in sorted(by_domain, key=lambda d: -by_domain[d]):
        gate_duty = duties.get(domain + ".GATE")
        rows.append([domain, "%.1f%%" % (100 * gate_duty[1]) if gate_duty else "-", "%.2f" % by_domain[domain]])
    table("Clock power by domain (mW): tree cells, wire and register clock pins behind each "
          "regional gate or root; duty of the gate's enable", ["domain", "enable duty", "mW"], rows, out)

    # Area
    placed = check_floorplan.read_def(args.placed_def)
    for title, cells in (("placement", [(n, c["master"]) for n, c in placed["components"].items()]),
                         ("routed", [(row["instance"], row["cell"]) for row in power])):
        kinds = defaultdict(lambda: [0, 0.0])
        units = defaultdict(float)
        scan_mux = enable_mux = 0.0
        for name, cell in cells:
            if SRAM.search(cell) or FILL.search(cell):
                continue
            area = areas.get(cell)
            if area is None:
                raise RuntimeError("no LEF size for " + cell)
            kind = area_kind(name, cell, network)
            if kind == "registers":
                scan, enable = flop_extras(cell, areas)
                scan_mux += scan
                enable_mux += enable
                kinds["scan muxing (scan flop over its plain twin)"][1] += scan
                kinds["enable feedback muxes (enable flop over its plain twin)"][1] += enable
                area -= scan + enable
            kinds[kind][0] += 1
            kinds[kind][1] += area
            units[unit_of(name)] += areas[cell]
        total_area = sum(v[1] for k, v in kinds.items() if k != "taps")
        rows = [[k, v[0] if v[0] else "-", "%.0f" % v[1], "%.1f%%" % (100 * v[1] / total_area)]
                for k, v in sorted(kinds.items(), key=lambda item: -item[1][1])]
        rows.append(["total without taps", "-", "%.0f" % total_area, "100.0%"])
        table("Cell area by kind at %s (um2)" % title, ["kind", "cells", "um2", "share"], rows, out)
        if title == "placement":
            rows = [[u, "%.0f" % a] for u, a in sorted(units.items(), key=lambda item: -item[1])]
            table("Cell area by unit at placement (um2, taps included)", ["unit", "um2"], rows, out)

    out.append("SRAM array estimate added: %.1f mW" % adder)
    text = "\n".join(out) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text)


if __name__ == "__main__":
    main()
