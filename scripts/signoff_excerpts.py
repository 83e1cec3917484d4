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
        for name, pattern in SELECTED:
            check = checks.get(name)
            if check is None:
                print(f"  {name:<10s} not in the report")
                continue
            items = [item for item in check.get("items", []) if re.search(pattern, item.get("name", ""))]
            if not items:
                print(f"  {name:<10s} {check.get('status')}, no item")
            for item in items:
                print(f"  {name:<10s} {item.get('name', ''):<32s} {item.get('status', ''):<5s} {item.get('text', '')}")
        print()


if __name__ == "__main__":
    main()
