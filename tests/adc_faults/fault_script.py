#!/usr/bin/env python3
# ============================================================================
# fault_script.py : ADC change script copies with one planted fault
# ============================================================================

import argparse
import sys

DRC_VIOLATION = (
    r'set fault_file [open $change_dir/reports/7_eco_drc.rpt a]; '
    r'puts $fault_file "violation type: Metal Spacing\n\tsrcs: net:adc_fault_first net:adc_fault_second\n'
    r'\tbbox = ( 148.580, 13.600 ) - ( 148.720, 13.740 ) on Layer met1"; '
    r'close $fault_file; puts "ADC fault: one violation added to 7_eco_drc.rpt"'
)

ANTENNA_VIOLATION = "source tests/adc_faults/fault_antenna.tcl"

ADDED_CELL = (
    r'odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] adc_fault_added; '
    r'puts "ADC fault: cell adc_fault_added added"'
)

# The first placed cell that is no spare moves one site to the east, or
# is removed
FIRST_CELL = (
    r'foreach inst [$block getInsts] {if {![string match ${spare_prefix}* [$inst getName]] && '
    r'[$inst getPlacementStatus] eq "PLACED"} {%s; break}}'
)
MOVED_CELL = FIRST_CELL % (
    r'lassign [$inst getLocation] x y; '
    r'$inst setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y; '
    r'puts "ADC fault: cell [$inst getName] moved one site"'
)
REMOVED_CELL = FIRST_CELL % r'puts "ADC fault: cell [$inst getName] removed"; odb::dbInst_destroy $inst'

# Fault: marker line, whether the planted line goes before or after it, and the line
FAULTS = {
    "drc": ("set drc_file [open $change_dir/reports/7_eco_drc.rpt]", "before", DRC_VIOLATION),
    "antenna": ("if {[check_antennas] != 0} {", "before", ANTENNA_VIOLATION),
    "added": ("check_placement", "after", ADDED_CELL),
    "moved": ("check_placement", "after", MOVED_CELL),
    "removed": ("check_placement", "after", REMOVED_CELL),
}


def main():
    parser = argparse.ArgumentParser(description="Plant one fault in a copy of the ADC change script.")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("script")
    parser.add_argument("copy")
    args = parser.parse_args()

    marker, place, planted = FAULTS[args.fault]
    with open(args.script) as handle:
        lines = handle.read().splitlines(keepends=True)
    found = [number for number, line in enumerate(lines) if line.strip() == marker]
    if len(found) != 1:
        print("ADC fault: marker '%s' found %d times in %s, not once" % (marker, len(found), args.script))
        return 1

    number = found[0]
    indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
    at = number if place == "before" else number + 1
    lines.insert(at, indent + planted + "\n")
    with open(args.copy, "w") as handle:
        handle.writelines(lines)
    print("ADC fault: %s planted %s line %d of %s" % (args.fault, place, number + 1, args.script))
    return 0


if __name__ == "__main__":
    sys.exit(main())
