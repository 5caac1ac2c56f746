#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# router_use.py : track fill of each gcell in a routed DEF
# ------------------------------------------------------------------------------
# Reads a routed DEF and counts, in every gcell of its GCELLGRID, the signal
# wire along each layer's preferred direction against the tracks that the
# supply wires and macros leave free there. Prints percentiles of that fill
# per layer over the gcells that hold any wire.
import argparse
import re
import sys

import numpy


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros")
    parser.add_argument("--layers", default="Metal2:V Metal3:H Metal4:V Metal5:H")
    parser.add_argument("--macro-blocks", default="Metal1 Metal2 Metal3 Metal4")
    parser.add_argument("--percentiles", default="50 90 99 99.9")
    parser.add_argument("--csv", help="fill of every gcell, one row each")
    return parser.parse_args()


def macro_sizes(lef_files):
    """Sizes of the LEF macros of class BLOCK; standard cells block no track."""
    sizes = {}
    name = None
    block = False
    for path in lef_files:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name, block, size = words[1], False, None
            elif name and len(words) >= 2 and words[0] == "CLASS":
                block = words[1] == "BLOCK"
            elif name and len(words) >= 4 and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                if block and size:
                    sizes[name] = size
                name = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    grids = {axis: (float(start) / units, int(count), float(step) / units)
             for axis, start, count, step in re.findall(r"GCELLGRID (X|Y) (\S+) DO (\d+) STEP (\d+)", text)}
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"TRACKS (X|Y) (\S+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        tracks[(layer, axis)] = (float(start) / units, int(count), float(step) / units)
    return text, units, die, grids, tracks


def components(text, units, sizes):
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros = []
    for master, x, y, orient in re.findall(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", section):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("R90", "R270", "MX90", "MY90"):
                width, height = height, width
            macros.append((float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height))
    return macros


def segments(section, units):
    """Yields layer, x1, y1, x2, y2, width or None for each wire segment."""
    layer = None
    width = None
    for statement in re.finditer(r"(ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)\s+(\d+\s+)?(.*?)(?=\s+NEW\s|\s*;|\s+\+\s)", section, re.S):
        layer = statement.group(2)
        width = float(statement.group(3)) / units if statement.group(3) else None
        body = statement.group(4)
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", body)
        last = None
        for x, y in points:
            if last is None:
                px, py = float(x) / units, float(y) / units
            else:
                px = last[0] if x == "*" else float(x) / units
                py = last[1] if y == "*" else float(y) / units
            if last is not None:
                yield layer, last[0], last[1], px, py, width
            last = (px, py)


def main():
    arguments = parse_arguments()
    sizes = macro_sizes(arguments.lef)
    text, units, die, grids, tracks = read_def(arguments.def_file)
    x0, nx, gx = grids["X"]
    y0, ny, gy = grids["Y"]
    macros = components(text, units, sizes)
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    blocked_layers = arguments.macro_blocks.split()
    levels = [float(p) for p in arguments.percentiles.split()]

    print("layer     dir  gcells  " + "  ".join(f"p{p:<5g}" for p in levels) + "  max    over_90%")
    rows = []
    for item in arguments.layers.split():
        layer, direction = item.split(":")
        # Tracks run across the preferred direction: a horizontal layer's
        # tracks are its Y tracks.
        start, count, pitch = tracks[(layer, "Y" if direction == "H" else "X")]
        positions = start + pitch * numpy.arange(count)
        free = numpy.zeros((nx, ny))
        used = numpy.zeros((nx, ny))
        # Free tracks of each gcell, less those under supply wires
        taken = numpy.zeros(count, dtype=bool)
        cover = {}
        for wire_layer, xa, ya, xb, yb, width in segments(special, units):
            if wire_layer != layer or width is None:
                continue
            half = width / 2 + pitch / 2
            if direction == "H" and ya == yb:
                hit = numpy.nonzero(abs(positions - ya) < half)[0]
                span = (min(xa, xb) - width / 2, max(xa, xb) + width / 2)
            elif direction == "V" and xa == xb:
                hit = numpy.nonzero(abs(positions - xa) < half)[0]
                span = (min(ya, yb) - width / 2, max(ya, yb) + width / 2)
            else:
                continue
            for index in hit:
                cover.setdefault(index, []).append(span)
        along_count = nx if direction == "H" else ny
        along_start, along_step = (x0, gx) if direction == "H" else (y0, gy)
        across_count, across_start, across_step = (ny, y0, gy) if direction == "H" else (nx, x0, gx)
        for index, position in enumerate(positions):
            across = int((position - across_start) // across_step)
            if not 0 <= across < across_count:
                continue
            blocked = numpy.zeros(along_count)
            for low, high in cover.get(index, []):
                for cell in range(max(0, int((low - along_start) // along_step)), min(along_count, int((high - along_start) // along_step) + 1)):
                    cell_low = along_start + cell * along_step
                    overlap = min(high, cell_low + along_step) - max(low, cell_low)
                    if overlap > 0:
                        blocked[cell] += overlap / along_step
            share = 1 - numpy.minimum(blocked, 1)
            if direction == "H":
                free[:, across] += share
            else:
                free[across, :] += share
        if layer in blocked_layers:
            for xa, ya, xb, yb in macros:
                for i in range(max(0, int((xa - x0) // gx)), min(nx, int((xb - x0) // gx) + 1)):
                    for j in range(max(0, int((ya - y0) // gy)), min(ny, int((yb - y0) // gy) + 1)):
                        cell_x, cell_y = x0 + i * gx, y0 + j * gy
                        overlap = max(0, min(xb, cell_x + gx) - max(xa, cell_x)) * max(0, min(yb, cell_y + gy) - max(ya, cell_y))
                        free[i, j] *= 1 - overlap / (gx * gy)
        # Signal wire along the preferred direction, in tracks' worth
        for wire_layer, xa, ya, xb, yb, width in segments(nets, units):
            if wire_layer != layer:
                continue
            if direction == "H" and ya == yb and xa != xb:
                low, high, step, start_along, fixed, fixed_start, fixed_step = min(xa, xb), max(xa, xb), gx, x0, ya, y0, gy
            elif direction == "V" and xa == xb and ya != yb:
                low, high, step, start_along, fixed, fixed_start, fixed_step = min(ya, yb), max(ya, yb), gy, y0, xa, x0, gx
            else:
                continue
            across = min(int((fixed - fixed_start) // fixed_step), (ny if direction == "H" else nx) - 1)
            for cell in range(int((low - start_along) // step), int((high - start_along) // step) + 1):
                cell_low = start_along + cell * step
                overlap = min(high, cell_low + step) - max(low, cell_low)
                if overlap <= 0 or cell >= (nx if direction == "H" else ny):
                    continue
                if direction == "H":
                    used[cell, across] += overlap / step
                else:
                    used[across, cell] += overlap / step
        mask = (used > 0) & (free >= 1)
        fill = used[mask] / free[mask]
        figures = numpy.percentile(fill, levels)
        print(f"{layer:9s} {direction:3s}  {mask.sum():6d}  " + "  ".join(f"{v:6.3f}" for v in figures)
              + f"  {fill.max():5.3f}  {numpy.mean(fill > 0.9) * 100:5.2f}%")
        if arguments.csv:
            for i, j in zip(*numpy.nonzero(mask)):
                rows.append((layer, x0 + i * gx, y0 + j * gy, used[i, j], free[i, j]))
    if arguments.csv:
        with open(arguments.csv, "w") as handle:
            handle.write("layer,x_um,y_um,used_tracks,free_tracks\n")
            for row in rows:
                handle.write("%s,%.1f,%.1f,%.2f,%.2f\n" % row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
