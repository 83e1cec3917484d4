#!/usr/bin/env python3
# ============================================================================
# check_capture.py : scan capture timing of a routed stage
# ============================================================================
"""Holds the scan capture mode of a routed stage to its pass rules.

Usage: check_capture.py FLOW_DIR [--stage 7_eco] [--spare-prefix spare_]

Sign-off times the functional and shift modes only. The capture report
(flow/report.tcl with MODE=capture) times every domain on the scan clock
with the scan enable low. The rules: no clock pin without a clock but the
free spare registers', no unconstrained endpoint, and no negative setup or
hold slack. The worst path of each group is printed. The exit status is 1
when a rule fails or cannot be judged.
"""

import argparse
import os
import re
import sys

MODE = "capture"


def read_text(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def warnings(text):
    """{warning line: [listed names]} of the timer's setup check."""
    found = {}
    current = None
    for line in text.splitlines():
        if line.startswith("Warning:"):
            current = line.strip()
            found[current] = []
        elif current and line.startswith("  "):
            found[current].append(line.strip())
        elif line.strip():
            raise RuntimeError("check_setup line not understood: %r" % line)
    return found


def worst_paths(text):
    """{(group, kind): (slack, corner, start, end)} of the first path of each group."""
    worst = {}
    start = end = group = corner = kind = None
    for line in text.splitlines():
        words = line.split()
        if line.startswith("Startpoint:"):
            start, end, group, corner, kind = words[1], None, None, None, None
        elif line.startswith("Endpoint:"):
            end = words[1]
        elif line.startswith("Path Group:"):
            group = words[2]
        elif line.startswith("Path Type:"):
            kind = words[2]
        elif line.startswith("Corner:"):
            corner = words[1]
        elif re.match(r"^\s*-?\d+\.\d+\s+slack \((MET|VIOLATED)\)", line):
            if None in (start, end, group, corner, kind):
                raise RuntimeError("path without its header before: %r" % line)
            key = (group, kind)
            slack = float(words[0])
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, corner, start, end)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flow_dir")
    parser.add_argument("--stage", default="7_eco")
    parser.add_argument("--spare-prefix", default="spare_")
    args = parser.parse_args()
    prefix = os.path.join(args.flow_dir, "reports", "%s_%s" % (args.stage, MODE))
    failed = passed = 0

    def item(name, ok, detail):
        nonlocal failed, passed
        if ok:
            passed += 1
        else:
            failed += 1
        print("%-6s %-22s %s" % ("PASS" if ok else "FAIL", name, detail))

    try:
        found = warnings(read_text(prefix + ".check_setup.txt"))
        unclocked = []
        unconstrained = []
        other = []
        for line, names in found.items():
            if re.fullmatch(r"Warning: There (?:is|are) \d+ unclocked register/latch pins?\.", line):
                unclocked += names
            elif re.fullmatch(r"Warning: There (?:is|are) \d+ unconstrained endpoints?\.", line):
                unconstrained += names
            else:
                other.append(line)
        working = [name for name in unclocked if not name.startswith(args.spare_prefix)]
        item("capture_unclocked", not working,
             "%d clock pins without a clock, %d of them not of a spare register%s"
             % (len(unclocked), len(working), (", first: " + working[0]) if working else ""))
        item("capture_unconstrained", not unconstrained,
             "%d unconstrained endpoints%s" % (len(unconstrained),
                                               (", first: " + unconstrained[0]) if unconstrained else ""))
        item("capture_warnings", not other, "%d other warnings%s" % (len(other), (": " + other[0]) if other else ""))

        lines = [line.split() for line in read_text(prefix + ".summary.txt").splitlines() if line.strip()]
        if len(lines) != 2 or lines[0][:2] != ["stage", "mode"] or len(lines[1]) != 6 or lines[1][1] != MODE:
            raise RuntimeError("summary not understood: %s.summary.txt" % prefix)
        setup, _, hold, _ = (float(value) for value in lines[1][2:])

        paths = worst_paths(read_text(prefix + ".setup_paths.txt"))
        paths.update(worst_paths(read_text(prefix + ".hold_paths.txt")))
        for kind, label, total in (("max", "setup", setup), ("min", "hold", hold)):
            groups = sorted((key[0], value) for key, value in paths.items() if key[1] == kind)
            if not groups:
                raise RuntimeError("no %s path in the reports" % label)
            lowest = min(value[0] for _, value in groups)
            if abs(lowest - total) > 0.0015:
                raise RuntimeError("worst %s path %.3f ns disagrees with the summary's %.3f ns" % (label, lowest, total))
            detail = "; ".join("%s %.3f ns at %s, %s to %s" % (group, *value) for group, value in groups)
            item("capture_%s" % label, total >= 0.0, "worst %.3f ns; %s" % (total, detail))
    except Exception as error:  # a rule that cannot be judged fails
        item("capture_ran", False, "%s: %s" % (type(error).__name__, error))

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
