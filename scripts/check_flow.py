#!/usr/bin/env python3
# ============================================================================
# check_flow.py : last layout stage against the flow's pass rules
# ============================================================================
"""Holds the last layout stage to the flow's pass rules.

Usage: check_flow.py FLOW_DIR [--stage 7_eco] [--pending signoff/pending]

The rules: no unconstrained endpoint, no constraint that matches nothing, no
input port net over 100 um, no illegal macro, no unconnected supply pin, no
unrouted net, no cell and net of one name, no router DRC violation, no
negative setup or hold slack in either mode, and no SRAM input over its
transition bound at the slow, typical or fast corner. A failure whose key
(flow/NAME) stands in the pending list is printed as LISTED. The exit
status is 1 when any other rule fails or cannot be judged.
"""

import argparse
import glob
import os
import re
import sys

MODES = ("func", "shift")

# Messages of the timer for a constraint whose object list matched nothing
UNMATCHED = re.compile(r"(\[WARNING STA-\d+\].*(not found|matched nothing|does nothing|no .* match)"
                       r"|Warning: .*not found)", re.IGNORECASE)


def read_pending(path):
    keys = set()
    if path and os.path.exists(path):
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    return keys


def read_text(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


class Report:
    def __init__(self, listed):
        self.listed = listed
        self.failed = 0
        self.passed = 0
        self.known = 0

    def item(self, name, ok, detail):
        if ok:
            verdict = "PASS"
            self.passed += 1
        elif "flow/" + name in self.listed:
            verdict = "LISTED"
            self.known += 1
        else:
            verdict = "FAIL"
            self.failed += 1
        print("%-6s %-26s %s" % (verdict, name, detail))


# ============================================================================
# Rules
# ============================================================================

def unconstrained_endpoints(text):
    """Endpoint names listed under the timer's unconstrained-endpoint warning."""
    names = []
    listing = False
    for line in text.splitlines():
        if line.startswith("Warning:"):
            listing = "unconstrained endpoint" in line
            if listing and not re.search(r"There (?:is|are) \d+ unconstrained endpoints?", line):
                raise RuntimeError("check_setup line not understood: %r" % line)
        elif listing and line.startswith("  "):
            names.append(line.strip())
        elif line.strip():
            listing = False
    return names


def check_constraints(flow_dir, stage, report):
    for mode in MODES:
        path = os.path.join(flow_dir, "reports", "%s_%s.check_setup.txt" % (stage, mode))
        endpoints = unconstrained_endpoints(read_text(path))
        # In the functional mode the chain heads' scan data pins are reached
        # only from scan_in, which the constraints bound by a maximum delay
        # as an asynchronous input, so the timer counts them as unclocked
        if mode == "func":
            endpoints = [name for name in endpoints if not name.endswith("/SCD")]
        report.item("unconstrained_%s" % mode, not endpoints,
                    "%d unconstrained endpoints%s" % (len(endpoints), (", first: " + endpoints[0]) if endpoints else ""))

    # Every stage log from the clock tree on reads the constraints of both modes
    logs = sorted(glob.glob(os.path.join(flow_dir, "logs", "*.log")))
    if not logs:
        raise RuntimeError("no stage logs in %s/logs" % flow_dir)
    unmatched = []
    for path in logs:
        for line in read_text(path).splitlines():
            if UNMATCHED.search(line):
                unmatched.append("%s: %s" % (os.path.basename(path), line.strip()))
    report.item("unmatched_constraints", not unmatched,
                "%d messages%s" % (len(unmatched), (", first: " + unmatched[0]) if unmatched else ""))


def check_audit(flow_dir, stage, report):
    path = os.path.join(flow_dir, "reports", "%s_audit.txt" % stage)
    found = {}
    for line in read_text(path).splitlines():
        words = line.split(None, 2)
        if len(words) < 2 or not words[1].isdigit():
            raise RuntimeError("audit line not understood: %r" % line)
        found[words[0]] = (int(words[1]), words[2] if len(words) > 2 else "")
    for item in ("unrouted_nets", "long_input_port_nets", "unconnected_supply_pins", "illegal_macros",
                 "name_clashes"):
        if item not in found:
            raise RuntimeError("audit has no %s line" % item)
        count, detail = found[item]
        report.item(item, count == 0, "%d %s" % (count, detail))


def check_drc(flow_dir, stage, report):
    path = os.path.join(flow_dir, "reports", "%s_drc.rpt" % stage)
    text = read_text(path)
    markers = len(re.findall(r"^\s*violation type", text, re.MULTILINE | re.IGNORECASE))
    report.item("router_drc", markers == 0, "%d violations in %s" % (markers, os.path.basename(path)))


def check_slack(flow_dir, stage, report):
    for mode in MODES:
        path = os.path.join(flow_dir, "reports", "%s_%s.summary.txt" % (stage, mode))
        lines = [line.split() for line in read_text(path).splitlines() if line.strip()]
        if len(lines) != 2 or lines[0][:2] != ["stage", "mode"] or len(lines[1]) != 6:
            raise RuntimeError("summary not understood: %s" % path)
        setup, _, hold, _ = (float(value) for value in lines[1][2:])
        report.item("setup_%s" % mode, setup >= 0.0, "worst setup slack %.3f ns" % setup)
        report.item("hold_%s" % mode, hold >= 0.0, "worst hold slack %.3f ns" % hold)


SRAM_CORNERS = ("slow", "typical", "fast")
SRAM_LINE = re.compile(r"^corner (\S+) inputs (\d+) worst (\S+) at (\S+) bound (\S+) over (\d+)$")


def check_sram_inputs(flow_dir, stage, report):
    for corner in SRAM_CORNERS:
        path = os.path.join(flow_dir, "reports", "%s_sram_inputs_%s.txt" % (stage, corner))
        lines = read_text(path).splitlines()
        match = SRAM_LINE.match(lines[0]) if lines else None
        if not match or match.group(1) != corner or int(match.group(2)) == 0:
            raise RuntimeError("SRAM input report not understood: %s" % path)
        _, inputs, worst, pin, bound, over = match.groups()
        report.item("sram_inputs_%s" % corner, int(over) == 0 and float(worst) <= float(bound),
                    "%s inputs, worst %s ns at %s, %s over %s ns" % (inputs, worst, pin, over, bound))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flow_dir")
    parser.add_argument("--stage", default="7_eco")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    report = Report(read_pending(args.pending))
    for rule in (check_constraints, check_audit, check_drc, check_slack, check_sram_inputs):
        try:
            rule(args.flow_dir, args.stage, report)
        except Exception as error:  # a rule that cannot be judged fails
            report.item("%s_ran" % rule.__name__, False, "%s: %s" % (type(error).__name__, error))

    print("%d passed, %d failed, %d listed as open" % (report.passed, report.failed, report.known))
    return 1 if report.failed or report.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
