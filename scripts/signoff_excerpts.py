#!/usr/bin/env python3
# ============================================================================
# signoff_excerpts.py : selected items of sign-off reports
# ============================================================================

import argparse
import json
import re
import sys

# Items by check: worst setup and hold by mode and corner, IR drop with its
# place, the clock-pin slew, power, and the frozen and goal figures
SELECTED = [
    ("slack", r"^(setup|hold)/"),
    ("ir", r"^drop/"),
    ("clocks", r"^slew/"),
    ("power", r"^total"),
    ("frozen", r""),
    ("goals", r""),
    ("faults", r""),
    ("record", r""),
]

POWER_GROUPS = ["macro", "clock", "sequential", "combinational", "internal", "switching", "leakage"]

# An absolute path into a build folder, as the sign-off writes it
BUILD_PATH = re.compile(r"/\S*?/(signoff|flow|eco|adc|synth)/")


def relative(text):
    """Paths of the machine that ran the sign-off, made relative to build/."""
    return BUILD_PATH.sub(lambda match: "build/" + match.group(1) + "/", text)


def main():
    parser = argparse.ArgumentParser(description="Prints selected items of sign-off reports.")
    parser.add_argument("reports", nargs="+", help="report.json of a sign-off run")
    arguments = parser.parse_args()

    for path in arguments.reports:
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            sys.exit(f"signoff_excerpts: {path}: {error}")
        checks = report.get("checks")
        if not isinstance(checks, dict) or not checks:
            sys.exit(f"signoff_excerpts: {path} holds no checks")

        print(f"{report.get('name')}: {report.get('verdict')}")
        passed = sum(1 for check in checks.values() if check.get("status") == "pass")
        print(f"  checks passed: {passed} of {len(checks)}")
        for name, check in checks.items():
            items = check.get("items", [])
            good = sum(1 for item in items if item.get("status") == "pass")
            print(f"  {check.get('status', '?'):<6s} {name:<12s} {good} of {len(items)} items passed")
        for name, pattern in SELECTED:
            check = checks.get(name)
            if check is None:
                print(f"  {name:<10s} not in the report")
                continue
            items = [item for item in check.get("items", []) if re.search(pattern, item.get("name", ""))]
            if not items:
                print(f"  {name:<10s} {check.get('status')}, no item")
            for item in items:
                text = relative(item.get("text", ""))
                print(f"  {name:<10s} {item.get('name', ''):<32s} {item.get('status', ''):<5s} {text}")
        figures = report.get("figures", {})
        groups = [f"{group} {figures[group + '_power_mw']:.2f}" for group in POWER_GROUPS
                  if isinstance(figures.get(group + "_power_mw"), (int, float))]
        if "power_mw" not in figures or not groups:
            sys.exit(f"signoff_excerpts: {path} holds no power figures")
        print(f"  power by group (mW): total {figures['power_mw']:.2f}; " + ", ".join(groups))
        print()


if __name__ == "__main__":
    main()
