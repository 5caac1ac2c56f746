#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# activity.py : workload VCD to OpenROAD power activity
# ------------------------------------------------------------------------------
"""Counts the transitions and high time of each bit of a VCD dump of the
block and writes set_power_activity commands for the input ports, the
register outputs and the pins of the cells that the RTL instantiates
(clock gates, SRAM macros), as named in a flat netlist of the layout."""

import argparse
import re
import sys

import numpy

TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


# ==============================================================================
# Netlist
# ==============================================================================

def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Input ports, and each instance with its master and connected pins."""
    text = open(path).read()
    inputs = set()
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = plain(name)
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                inputs.update("%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1))
            else:
                inputs.add(name)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[plain(name)] = (master, set(re.findall(r"\.(\w+)\s*\(", body)))
    return inputs, instances


# ==============================================================================
# VCD
# ==============================================================================

def bit_names(reference, msb, lsb):
    """Names of the bits of a VCD variable, leftmost character first."""
    if msb is None:
        return [reference]
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (reference, bit) for bit in range(msb, lsb + step, step)]


def read_header(handle, scope):
    """Bit names of each identifier and of each variable under the scope, and
    ns per time unit."""
    path = []
    wanted = scope.split(".")
    identifiers = {}
    variables = {}
    unit = 1.0
    words = []
    for line in handle:
        words += line.split()
        if not words or words[-1] != "$end":
            continue
        keyword = words[0]
        if keyword == "$timescale":
            match = re.match(r"(\d+)\s*(\w+)", " ".join(words[1:-1]))
            unit = int(match.group(1)) * TIME_UNITS[match.group(2)]
        elif keyword == "$scope":
            path.append(words[2])
        elif keyword == "$upscope":
            path.pop()
        elif keyword == "$var" and path[:len(wanted)] == wanted and words[1] != "real":
            width, identifier, reference = int(words[2]), words[3], words[4]
            msb = lsb = None
            if len(words) > 6:
                bounds = words[5][1:-1].split(":")
                msb, lsb = int(bounds[0]), int(bounds[-1])
            elif width > 1:
                msb, lsb = width - 1, 0
            prefix = ".".join(path[len(wanted):] + [reference])
            names = bit_names(prefix, msb, lsb)
            if len(names) == width:
                identifiers.setdefault(identifier, (width, []))[1].append(names)
                variables[prefix] = names
            # Synthesis names a one-bit vector's register without its index.
            if width == 1 and msb is not None:
                identifiers[identifier][1].append([prefix])
        elif keyword == "$enddefinitions":
            return identifiers, variables, unit
        words = []
    sys.exit("activity: no $enddefinitions in the VCD")


def read_changes(handle, wanted):
    """Times and values of the wanted identifiers, and the last time."""
    changes = {identifier: ([], []) for identifier in wanted}
    time = 0
    for line in handle:
        head = line[0]
        if head == "#":
            time = int(line[1:])
        elif head == "b":
            value, identifier = line[1:].split()
            entry = changes.get(identifier)
            if entry is not None:
                entry[0].append(time)
                entry[1].append(value)
        elif head in "01xzXZ":
            entry = changes.get(line[1:].rstrip())
            if entry is not None:
                entry[0].append(time)
                entry[1].append(head)
    return changes, time


UNKNOWN = str.maketrans("xzXZ", "0000")


def bit_figures(width, times, values, start, stop):
    """Transitions within (start, stop] and high time within [start, stop] per bit,
    leftmost bit first. Unknown values count as low."""
    rows = []
    for value in values:
        if len(value) < width:
            value = (value[0] if value[0] in "xzXZ" else "0") * (width - len(value)) + value
        rows.append(value.translate(UNKNOWN))
    bits = numpy.frombuffer("".join(rows).encode("ascii"), dtype=numpy.uint8).reshape(len(rows), width) == ord("1")
    times = numpy.array(times, dtype=numpy.int64)
    inside = (times[1:] > start) & (times[1:] <= stop)
    transitions = (bits[1:] != bits[:-1])[inside].sum(axis=0)
    begin = numpy.clip(times, start, stop)
    end = numpy.clip(numpy.append(times[1:], stop), start, stop)
    high = (end - begin).astype(numpy.float64) @ bits
    return transitions, high


# ==============================================================================
# Commands
# ==============================================================================

def tcl_name(name):
    return "{%s}" % name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True, help="VCD dump of the workload run, or - for standard input")
    parser.add_argument("--scope", required=True, help="instance path of the block in the VCD")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the layout")
    parser.add_argument("--out", required=True, help="Tcl file of set_power_activity commands")
    parser.add_argument("--from-ns", type=float, help="start of the window (default: the dump's start)")
    parser.add_argument("--to-ns", type=float, help="end of the window (default: the dump's end)")
    args = parser.parse_args()

    inputs, instances = read_netlist(args.netlist)

    handle = sys.stdin if args.vcd == "-" else open(args.vcd)
    identifiers, variables, unit = read_header(handle, args.scope)
    by_name = {}
    for identifier, (width, aliases) in identifiers.items():
        for names in aliases:
            for column, name in enumerate(names):
                by_name[name] = (identifier, column)

    # Pins to annotate: netlist pin, bit name in the dump
    targets = []
    for port in sorted(inputs):
        if port in by_name:
            targets.append(("port", port, port))
    registers = unmatched = 0
    for name, (master, pins) in sorted(instances.items()):
        register = name.split("$")[0]
        if "$" in name and "Q" in pins:
            if register in by_name:
                targets.append(("pin", name + "/Q", register))
                registers += 1
            else:
                unmatched += 1
            continue
        for pin in sorted(pins):
            variable = "%s.%s" % (name, pin)
            for key in variables.get(variable, []):
                targets.append(("pin", "%s/%s" % (name, key[len(name) + 1:]), key))
    if not targets:
        sys.exit("activity: no netlist pin matches a signal under %s" % args.scope)

    wanted = {by_name[name][0] for _, _, name in targets}
    changes, last = read_changes(handle, wanted)
    start = 0 if args.from_ns is None else round(args.from_ns / unit)
    stop = last if args.to_ns is None else round(args.to_ns / unit)
    if stop <= start:
        sys.exit("activity: the window is empty")
    window_ns = (stop - start) * unit

    figures = {}
    for identifier in wanted:
        times, values = changes[identifier]
        if not times:
            continue
        width = identifiers[identifier][0]
        figures[identifier] = bit_figures(width, times, values, start, stop)

    missing = 0
    with open(args.out, "w") as out:
        out.write("# " + "-" * 78 + "\n")
        out.write("# activity.tcl : workload activity of ports, registers and macros\n")
        out.write("# " + "-" * 78 + "\n")
        out.write("# Window %.3f ns to %.3f ns of %s; density in transitions per ns.\n\n"
                  % (start * unit, stop * unit, args.vcd))
        for kind, target, name in targets:
            identifier, column = by_name[name]
            if identifier not in figures:
                missing += 1
                continue
            transitions, high = figures[identifier]
            density = transitions[column] / window_ns
            duty = high[column] * unit / window_ns
            option = "-input_ports [get_ports %s]" % tcl_name(target) if kind == "port" \
                else "-pins [get_pins -quiet %s]" % tcl_name(target)
            out.write("set_power_activity %s -density %.6g -duty %.6g\n" % (option, density, duty))

    ports = sum(1 for kind, _, _ in targets if kind == "port")
    print("activity: %d ports, %d register outputs, %d macro and gate pins over %.3f ns; "
          "%d registers of the netlist not in the dump, %d signals never dumped"
          % (ports, registers, len(targets) - ports - registers, window_ns, unmatched, missing))


if __name__ == "__main__":
    main()
