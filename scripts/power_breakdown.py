#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_breakdown.py : power by unit and class, activity and gating
# ------------------------------------------------------------------------------
"""Reads the per-instance power table, the flat netlist and the pin activity
of a sign-off power run and prints reStructuredText tables."""

import argparse
import collections
import csv
import re
import sys

UNITS = ["pixel_in", "line_buffer", "window", "gradient", "block_stats", "classifier",
         "state_store", "boundary_filter", "cfg_cdc", "through_bus"]

# Units that the plan folds into the ten above
UNIT_ALIASES = {"cfg_regs": "cfg_cdc", "reset_core": "cfg_cdc", "reset_cfg": "cfg_cdc"}

CLASSES = ["SRAM", "flops", "clock buffers", "clock gates", "repair: through bus",
           "repair: SRAM pins", "repair: scan", "repair: other", "hold and delay",
           "other logic", "input and output buffers", "spare and tie", "physical"]

OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_LO", "L_HI"}
CLOCK_PINS  = {"CLK", "A_CLK"}


# ==============================================================================
# Inputs
# ==============================================================================

def read_power(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["internal_w"]),
                                      float(row["switching_w"]), float(row["leakage_w"]))
    return power


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Instances with their pin-to-net maps, net drivers and net loads."""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin] = plain(net)
        instances[plain(name)] = (master, pins)
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (master.startswith("RM_") and pin.startswith("A_DOUT")):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return instances, drivers, loads


def read_activity(path):
    """Transitions per second and duty of each pin or port, as the sign-off
    run's activity file and the flow's estimate write them."""
    activity = {}
    pattern = re.compile(r'set "::(?:so::)?activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                key = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
                activity[key] = (float(match.group(2)), float(match.group(3)))
    return activity


# ==============================================================================
# Units and classes
# ==============================================================================

def unit_of_name(name):
    head = name.split(".")[0].split("/")[0]
    if head.startswith("u_"):
        unit = head[2:]
        return UNIT_ALIASES.get(unit, unit)
    return None


def is_buffer(master):
    return re.match(r"sg13g2_(buf|inv|dlygate)", master) is not None


def sink_units(instances, loads, net, seen=None, depth=0):
    """Units of the first named loads reached from a net through unnamed cells."""
    seen = seen if seen is not None else set()
    units = collections.Counter()
    if depth > 12:
        return units
    for name, pin in loads.get(net, []):
        if name in seen:
            continue
        seen.add(name)
        master, pins = instances[name]
        unit = unit_of_name(name)
        if unit is not None:
            units[unit] += 1
        elif not master.startswith("RM_"):
            for out_pin in ("X", "Y"):
                if out_pin in pins:
                    units.update(sink_units(instances, loads, pins[out_pin], seen, depth + 1))
    return units


def source_unit(instances, drivers, net, depth=0):
    """Unit of the first non-buffer driver behind a net."""
    if net not in drivers or depth > 40:
        return None
    name, _ = drivers[net]
    master, pins = instances[name]
    unit = unit_of_name(name)
    if unit is not None or not is_buffer(master):
        return unit
    return source_unit(instances, drivers, pins.get("A", ""), depth + 1)


def clock_instances(instances, drivers, loads):
    """Buffers, inverters and gates of the clock trees, from the clock pins up."""
    clock = set()
    work = [pins[pin] for name, (master, pins) in instances.items() for pin in CLOCK_PINS if pin in pins]
    seen = set()
    while work:
        net = work.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name, _ = drivers[net]
        master, pins = instances[name]
        if is_buffer(master) or master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
            clock.add(name)
            work.append(pins.get("A", pins.get("CLK", "")))
    return clock


def classify(name, master, pins, clock, instances, drivers, loads):
    if master.startswith("RM_"):
        return "SRAM"
    if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        return "physical"
    if name.startswith("spare_"):
        return "spare and tie"
    if master.startswith(("sg13g2_tielo", "sg13g2_tiehi")):
        return "spare and tie"
    if master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
        return "clock gates"
    if re.match(r"sg13g2_s?df", master):
        return "flops"
    if name in clock:
        return "clock buffers"
    if master.startswith("sg13g2_dlygate") or name.startswith("hold"):
        return "hold and delay"
    if name.startswith(("input", "output")):
        return "input and output buffers"
    if is_buffer(master) and unit_of_name(name) is None:
        out = pins.get("X", pins.get("Y", ""))
        sinks = loads.get(out, [])
        if any(instances[load][0].startswith("RM_") for load, _ in sinks):
            return "repair: SRAM pins"
        if any(pin == "SCD" for _, pin in sinks):
            return "repair: scan"
        if unit_of_name(out) == "through_bus" or "through_bus" in sink_units(instances, loads, out) \
                or source_unit(instances, drivers, pins.get("A", "")) == "through_bus":
            return "repair: through bus"
        return "repair: other"
    return "other logic"


def unit_of(name, master, pins, cls, instances, drivers, loads):
    unit = unit_of_name(name)
    if unit is not None:
        return unit
    if cls in ("physical", "spare and tie"):
        return "none"
    out = pins.get("X", pins.get("Y", pins.get("GCLK", "")))
    units = sink_units(instances, loads, out)
    if cls == "clock buffers":
        return "clock tree"
    if units:
        return units.most_common(1)[0][0]
    unit = source_unit(instances, drivers, pins.get("A", ""))
    return unit if unit is not None else "ports"


# ==============================================================================
# Tables
# ==============================================================================

def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def mw(value):
    return "%.3f" % (value * 1e3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="per-instance power table (instances.tsv)")
    parser.add_argument("--netlist", required=True, help="flat netlist of the layout")
    parser.add_argument("--activity", required=True, help="pin activity of the workload run")
    parser.add_argument("--clock-mhz", type=float, default=118.8)
    parser.add_argument("--csv", help="per-instance classes and units")
    args = parser.parse_args()

    power = read_power(args.power)
    instances, drivers, loads = read_netlist(args.netlist)
    activity = read_activity(args.activity)
    clock = clock_instances(instances, drivers, loads)
    clock_rate = args.clock_mhz * 1e6

    physical_cells = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")
    for name, (cell, *_) in power.items():
        if name not in instances and cell.startswith(physical_cells):
            instances[name] = (cell, {})
    missing = [name for name in power if name not in instances]
    if missing:
        sys.exit("power_breakdown: %d instances of the power table are not in the netlist (%s)"
                 % (len(missing), missing[0]))

    by_class = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    records = []
    for name, (cell, internal, switching, leakage) in power.items():
        master, pins = instances[name]
        cls = classify(name, master, pins, clock, instances, drivers, loads)
        unit = unit_of(name, master, pins, cls, instances, drivers, loads)
        total = internal + switching + leakage
        by_class[cls][0] += 1
        by_class[cls][1] += total
        by_unit[unit][cls] += total
        records.append((name, cell, cls, unit, total))
    grand = sum(value[1] for value in by_class.values())

    rows = [(cls, by_class[cls][0], mw(by_class[cls][1]), "%.1f" % (100 * by_class[cls][1] / grand))
            for cls in CLASSES if cls in by_class]
    rows.append(("total", sum(value[0] for value in by_class.values()), mw(grand), "100.0"))
    table("Power by class (mW).", ["class", "cells", "mW", "%"], rows)

    short = {"SRAM": "SRAM", "flops": "flops", "clock buffers": "clock", "clock gates": "gates",
             "repair: through bus": "rep bus", "repair: SRAM pins": "rep SRAM", "repair: scan": "rep scan",
             "repair: other": "rep other", "hold and delay": "hold", "other logic": "logic",
             "input and output buffers": "I/O", "spare and tie": "spare", "physical": "phys"}
    order = UNITS + sorted(unit for unit in by_unit if unit not in UNITS)
    rows = []
    for unit in order:
        if unit not in by_unit:
            continue
        values = by_unit[unit]
        rows.append([unit] + ["%.2f" % (values[cls] * 1e3) if values[cls] else "" for cls in CLASSES]
                    + ["%.2f" % (sum(values.values()) * 1e3)])
    table("Power by unit and class (mW).", ["unit"] + [short[cls] for cls in CLASSES] + ["total"], rows)

    # Registers by group: clock enable and data change per clock
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, None])
    gate_flops = collections.Counter()
    for name, (master, pins) in instances.items():
        if not re.match(r"sg13g2_s?df", master) or name.startswith("spare_"):
            continue
        group = re.sub(r"\[\d+\]", "", name.split("$")[0]).rstrip("._")
        clock_in = activity.get(name + ".CLK", (0.0, 0.0))[0] / 2 / clock_rate
        changes = activity.get(name + ".Q", (0.0, 0.0))[0] / clock_rate
        gate = None
        net = pins.get("CLK", "")
        for _ in range(30):
            if net not in drivers:
                break
            driver, _ = drivers[net]
            if instances[driver][0].startswith("sg13g2_slgcp"):
                gate = driver
                break
            net = instances[driver][1].get("A", "")
        entry = groups[group]
        entry[0] += 1
        entry[1] += clock_in
        entry[2] += changes
        entry[3] += sum(power.get(name, (0, 0, 0, 0))[1:])
        entry[4] = gate
        if gate:
            gate_flops[gate] += 1
    rows = []
    for group, (count, clock_in, changes, watts, gate) in sorted(groups.items(), key=lambda item: -item[1][3]):
        rows.append((group, count, "%.3f" % (clock_in / count), "%.3f" % (changes / count), mw(watts),
                     "yes" if gate else "no"))
    table("Register groups: flops, clocks seen and Q changes per clock, power (mW), gated.",
          ["group", "flops", "clocks", "changes", "mW", "gated"], rows)

    # Clock gates: flops behind each and the fraction of clocks it passes
    rows = []
    for gate, count in sorted(gate_flops.items()):
        passed = activity.get(gate + ".GCLK", (0.0, 0.0))[0] / 2 / clock_rate
        rows.append((gate, count, "%.3f" % passed))
    table("Clock gates: flops behind each and clocks passed per clock.", ["gate", "flops", "passed"], rows)

    # SRAMs: selects, writes and reads per clock
    rows = []
    for name, (master, pins) in sorted(instances.items()):
        if not master.startswith("RM_"):
            continue
        select = activity.get(name + ".A_MEN", (0.0, 0.0))[1]
        write = activity.get(name + ".A_WEN", (0.0, 0.0))[1]
        rows.append((name, "%.3f" % select, "%.3f" % write, mw(sum(power[name][1:]))))
    table("SRAMs: duty of A_MEN and A_WEN, power (mW).", ["macro", "A_MEN", "A_WEN", "mW"], rows)

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "cell", "class", "unit", "total_w"])
            writer.writerows(records)


if __name__ == "__main__":
    main()
