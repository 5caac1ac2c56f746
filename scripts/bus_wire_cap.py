#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bus_wire_cap.py : extracted capacitance of the through-bus nets
# ------------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Total extracted capacitance of a list of nets in a SPEF")
parser.add_argument("--nets", required=True, help="one net name per line (make area-regions, bus_nets.txt)")
parser.add_argument("--spef", required=True)
args = parser.parse_args()

wanted = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
if not wanted:
    sys.exit(f"bus_wire_cap: no net in {args.nets}")

# SPEF names escape brackets and dots; the database names keep them plain
def plain(name):
    return name.replace("\\", "")

names = {}
unit = None
total = 0.0
found = set()
with open(args.spef) as handle:
    for line in handle:
        if line.startswith("*C_UNIT"):
            value, scale = line.split()[1:3]
            unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
        elif line.startswith("*") and re.match(r"^\*\d+ ", line):
            index, name = line.split(None, 1)
            names[index] = plain(name.strip())
        elif line.startswith("*D_NET"):
            _, name, cap = line.split()[:3]
            name = names.get(name, plain(name))
            if name in wanted:
                total += float(cap)
                found.add(name)

if unit is None:
    sys.exit(f"bus_wire_cap: {args.spef} gives no *C_UNIT")
missing = wanted - found
if missing:
    sys.exit(f"bus_wire_cap: {len(missing)} nets not in {args.spef}, for example {sorted(missing)[0]}")
print(f"bus_wire_cap: {len(found)} nets, {total * unit:.2f} pF")
