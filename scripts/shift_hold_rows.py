#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# shift_hold_rows.py : sign-off's own endpoint slacks for the listed pins
# ------------------------------------------------------------------------------
"""Usage: shift_hold_rows.py RUN_DIR PINS_FILE [MODE]

Reads the slack rows that sign-off's timing wrote (timing/MODE/CORNER/sta.tsv)
and gives, for each class of pins, how many have a min and a max check there,
the worst slack and the number below zero."""

import sys
from collections import defaultdict

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

run, pins_file = sys.argv[1], sys.argv[2]
mode = sys.argv[3] if len(sys.argv) > 3 else "shift"

classes = defaultdict(list)
order = []
with open(pins_file) as listing:
    for line in listing:
        name, port, pin = line.rstrip("\n").split("\t")
        if name not in classes:
            order.append(name)
        classes[name].append(pin)

print(f"{'corner':16} {'class':15} {'side':4} {'kind':9} {'pins':>5} {'checked':>8} {'failed':>7} {'worst_ns':>10}  worst_endpoint (start)")
for corner in CORNERS:
    rows = defaultdict(list)
    with open(f"{run}/timing/{mode}/{corner}/sta.tsv") as table:
        for line in table:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            side, kind, value, pin, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            rows[pin].append((side, kind, value, start))
    for name in order:
        for side in ("max", "min"):
            found = []
            for pin in classes[name]:
                for row_side, kind, value, start in rows.get(pin, []):
                    if row_side == side:
                        found.append((value, kind, pin, start))
            kinds = "/".join(sorted({kind for _, kind, _, _ in found})) or "-"
            failed = sum(1 for value, _, _, _ in found if value < 0)
            worst = min(found) if found else None
            text = f"{worst[0]:10.4f}  {worst[2]} ({worst[3]})" if worst else f"{'-':>10}  -"
            print(f"{corner:16} {name:15} {side:4} {kinds:9} {len(classes[name]):5d} {len(found):8d} {failed:7d} {text}")
