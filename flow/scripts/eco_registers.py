#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_registers.py : register changes between two synthesised netlists
# ----------------------------------------------------------------------------
"""Lists the registers that one synthesised netlist adds, drops or maps
differently against another, by RTL name. Yosys names each flop after its
register and appends the cell type it inferred ($_DFFE_PN0P_ is a flop
with enable, reset low to 0), so a changed reset value shows as a changed
suffix. Exits 1 if the netlists differ in anything but the registers
named with --expect."""

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
FLOP = re.compile(r"^(.*)\$(_[A-Z]*DFF[A-Z]*_[A-Z0-9]*_)$")
OUTPUT = re.compile(r"\.Q\(\s*(\\\S+|[^()\s]+)\s*\)")


def registers(path):
    """Flops by register name. Yosys leaves a few flops with a numbered
    name, which are named after the wire on Q instead."""
    text = open(path).read()
    flops = {}
    cells = Counter()
    for master, name, pins in CELL.findall(text):
        cells[master] += 1
        match = FLOP.match(name.lstrip("\\"))
        if match:
            flops[match.group(1)] = (match.group(2), master)
        elif "_df" in master:
            output = OUTPUT.search(pins)
            wire = output.group(1).lstrip("\\") if output else ""
            if not wire or re.fullmatch(r"_\d+_", wire):
                sys.exit(f"{path}: flop {name} has no register name")
            flops[wire] = ("(Q wire)", master)
    if not flops:
        sys.exit(f"{path}: no registers found")
    return flops, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--expect", action="append", default=[],
                        help="register name pattern (regular expression) allowed to change")
    args = parser.parse_args()

    old, old_cells = registers(args.old)
    new, new_cells = registers(args.new)
    changes = []
    for name in sorted(set(old) | set(new)):
        if name not in new:
            changes.append((name, old[name][0], "-", "removed"))
        elif name not in old:
            changes.append((name, "-", new[name][0], "added"))
        elif old[name] != new[name]:
            changes.append((name, old[name][0], new[name][0], "changed"))

    print(f"registers: {len(old)} old, {len(new)} new, {len(changes)} differ")
    print(f"cells: {sum(old_cells.values())} old, {sum(new_cells.values())} new")
    unexpected = 0
    for name, before, after, kind in changes:
        expected = any(re.fullmatch(pattern, name) for pattern in args.expect)
        unexpected += not expected
        print(f"{kind:8} {name:48} {before:16} {after:16} {'expected' if expected else 'UNEXPECTED'}")
    sys.exit(1 if unexpected else 0)


if __name__ == "__main__":
    main()
