#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# input_hold_cells.py : hold repair cells in the input cones of some ports
# ----------------------------------------------------------------------------
# Usage: input_hold_cells.py NETLIST PREFIX
#
# Reads the flat netlist that the ECO stage writes, walks forward from each
# input port whose name starts with PREFIX through combinational cells to
# the first flip-flop, latch, clock gate or macro, and counts the hold
# repair cells (instances named hold*) that it meets. Prints one line per
# port and a summary. Exits 1 when the netlist has no such input port or
# no cell could be read.

import collections
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
INPUT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", re.M)


def sequential(master):
    return master.startswith("RM_") or any(kind in master for kind in ("df", "dll", "lgcp"))


def main(netlist, prefix):
    text = open(netlist).read()
    loads = collections.defaultdict(list)
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        pins = [(pin, net.strip()) for pin, net in PIN.findall(body)]
        cells[name] = (master, pins)
        for pin, net in pins:
            if pin not in OUTPUTS and not pin.startswith("A_DOUT"):
                loads[net].append(name)
    ports = []
    for high, low, name in INPUT.findall(text):
        if name.startswith(prefix):
            ports += [f"{name}[{i}]" for i in range(int(low), int(high) + 1)] if high else [name]
    if not cells or not ports:
        print(f"input_hold_cells: {len(cells)} cells, {len(ports)} input ports named {prefix}*")
        return 1
    found = set()
    unloaded = 0
    most = 0
    for port in ports:
        net = next((n for n in (port, "\\" + port) if n in loads), None)
        if net is None:
            unloaded += 1
            print(f"{port:24s} reaches no cell")
            continue
        seen, hold, stack = set(), set(), [net]
        while stack:
            for cell in loads.get(stack.pop(), []):
                if cell in seen:
                    continue
                seen.add(cell)
                master, pins = cells[cell]
                if sequential(master):
                    continue
                if cell.startswith("hold"):
                    hold.add(cell)
                stack += [n for p, n in pins if p in OUTPUTS]
        found |= hold
        most = max(most, len(hold))
        print(f"{port:24s} {len(hold):3d} hold cells")
    print(f"Input ports {prefix}*: {len(ports)}, {unloaded} reach no cell; "
          f"{len(found)} hold cells in their cones, at most {most} on one port")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__ or "usage: input_hold_cells.py NETLIST PREFIX")
    sys.exit(main(sys.argv[1], sys.argv[2]))
