#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# area_regions.py : area, density and congestion by floorplan region
# ------------------------------------------------------------------------------
import argparse
import re
import sys

import numpy

CORRIDOR_REGIONS = ["west stack", "east stack", "keep-outs", "stage A", "stage B", "west stretch", "east stretch",
                    "channel W1", "channel W2", "channel E1", "channel E2", "middle column", "west margin",
                    "east margin"]
CHANNEL_REGIONS = ["west stack", "east stack", "keep-outs", "stage A", "stage B", "channel W1", "channel W2",
                   "channel E1", "channel E2", "middle column", "west margin", "east margin"]
LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
LOGIC = ["stage_flop", "bus_repeater", "other"]
BIN = 20.0


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=RAW",
                        help="a stage's name and the folder that area_regions.tcl wrote, in flow order")
    parser.add_argument("--missing", action="append", default=[], metavar="NAME=ODB",
                        help="a stage whose database was not found")
    parser.add_argument("--grt-stage", default="grt", help="stage whose gcell grid the router filled")
    parser.add_argument("--guide", help="the global router's route guides")
    parser.add_argument("--grt-log", help="the global router's log")
    parser.add_argument("--adjust", action="append", default=[], metavar="LAYER=FRACTION")
    parser.add_argument("--header", action="append", default=[])
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def fail(message):
    sys.exit(f"area_regions: {message}")


def read_words(path):
    try:
        return [line.split() for line in open(path) if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ==============================================================================
# Regions
# ==============================================================================

def region_boxes(raw):
    sources = read_words(f"{raw}/sources.tsv")
    named = {}
    stage_boxes = {}
    macros = []
    keepout = None
    plan = None
    for words in sources:
        kind, name = words[0], words[1]
        if kind == "macro":
            macros.append((name, tuple(float(v) for v in words[2:6]), words[6].split(",")))
        elif kind == "keepout":
            keepout = float(words[2])
        elif kind == "plan":
            plan = words[2]
        elif kind == "database":
            continue
        else:
            named[name] = tuple(float(v) for v in words[2:6])
            if kind == "stage_region":
                stage_boxes.setdefault(name, []).append(named[name])
    if plan not in ("corridor", "channels"):
        fail(f"{raw}: bus plan {plan}, expected corridor or channels")
    needed = ["core", "bus_stage_a", "bus_stage_b"]
    if plan == "corridor":
        needed += ["west_stretch", "east_stretch"]
    for name in needed:
        if name not in named:
            fail(f"{raw}: no {name} in the database")
    if len(macros) != 8 or keepout is None:
        fail(f"{raw}: {len(macros)} macros and keep-out {keepout}")

    core = named["core"]
    middle_x = (core[0] + core[2]) / 2
    west = sorted((m for m in macros if m[1][0] < middle_x), key=lambda m: m[1][1])
    east = sorted((m for m in macros if m[1][0] >= middle_x), key=lambda m: m[1][1])
    if len(west) != 4 or len(east) != 4:
        fail(f"{raw}: stacks of {len(west)} and {len(east)} macros, expected 4 and 4")

    def span(stack):
        return min(m[1][0] for m in stack), max(m[1][2] for m in stack)

    west_x, east_x = span(west), span(east)
    boxes = {name: [] for name in (CORRIDOR_REGIONS if plan == "corridor" else CHANNEL_REGIONS)}
    boxes["west stack"] = [m[1] for m in west]
    boxes["east stack"] = [m[1] for m in east]
    boxes["keep-outs"] = [(b[0] - keepout, b[1] - keepout, b[2] + keepout, b[3] + keepout) for _, b, _ in macros]
    boxes["channel W1"] = [(west_x[0], west[2][1][3], west_x[1], west[3][1][1])]
    boxes["channel W2"] = [(west_x[0], west[0][1][3], west_x[1], west[1][1][1])]
    boxes["channel E1"] = [(east_x[0], east[2][1][3], east_x[1], east[3][1][1])]
    boxes["channel E2"] = [(east_x[0], east[0][1][3], east_x[1], east[1][1][1])]
    boxes["middle column"] = [(west_x[1], core[1], east_x[0], core[3])]
    boxes["west margin"] = [(core[0], core[1], west_x[0], core[3])]
    boxes["east margin"] = [(east_x[1], core[1], core[2], core[3])]
    macro_layers = {layer for _, _, layers in macros for layer in layers}
    geometry = {"plan": plan, "core": core, "corridor": None, "middle": (west_x[1], east_x[0]), "keepout": keepout,
                "macros": [b for _, b, _ in macros], "macro_layers": macro_layers}

    # Corridor: one box a stage, each stretch between a stage and the middle column
    if plan == "corridor":
        corridor = (west[1][1][3], west[2][1][1])
        for name in ["bus_stage_a", "bus_stage_b", "west_stretch", "east_stretch"]:
            if abs(named[name][1] - corridor[0]) > 0.01 or abs(named[name][3] - corridor[1]) > 0.01:
                fail(f"{raw}: {name} spans y {named[name][1]} to {named[name][3]}, the corridor {corridor}")
        boxes["stage A"] = [named["bus_stage_a"]]
        boxes["stage B"] = [named["bus_stage_b"]]
        boxes["west stretch"] = [named["west_stretch"]]
        boxes["east stretch"] = [named["east_stretch"]]
        geometry["corridor"] = corridor
        return boxes, geometry

    # Pin channels: the inner strips back to back inside the keep-outs, and
    # each stage a band in the south channels and one in the north channels
    back_gap = max(west[2][1][1] - west[1][1][3], east[2][1][1] - east[1][1][3])
    if back_gap > 2 * keepout:
        fail(f"{raw}: the inner strips stand {back_gap:.2f} um apart, wider than two keep-outs of {keepout:.2f} um")
    channels = {"south": (west[0][1][3], west[1][1][1]), "north": (west[2][1][3], west[3][1][1])}
    for pair, low, high in (("south", east[0][1][3], east[1][1][1]), ("north", east[2][1][3], east[3][1][1])):
        if abs(channels[pair][0] - low) > 0.01 or abs(channels[pair][1] - high) > 0.01:
            fail(f"{raw}: the {pair} channels of the two stacks span y {channels[pair]} and {(low, high)}")
    for name, side in (("bus_stage_a", west_x[0]), ("bus_stage_b", east_x[1])):
        bands = stage_boxes[name]
        if len(bands) != 2:
            fail(f"{raw}: {name} has {len(bands)} boxes, expected one in each pair of channels")
        for band, pair in zip(bands, ("south", "north")):
            low, high = channels[pair]
            if band[1] < low - 0.01 or band[3] > high + 0.01 or not (band[0] < side < band[2]):
                fail(f"{raw}: {name} box {band} is not across the {pair} channel's outer end ({low} to {high})")
    boxes["stage A"] = stage_boxes["bus_stage_a"]
    boxes["stage B"] = stage_boxes["bus_stage_b"]
    geometry["channels"] = channels
    geometry["back_gap"] = back_gap
    geometry["bands"] = {(stage, pair): band for name, stage in (("bus_stage_a", "A"), ("bus_stage_b", "B"))
                         for band, pair in zip(stage_boxes[name], ("south", "north"))}
    return boxes, geometry


class Partition:
    """Disjoint regions on a grid of the boxes' edges; the first region in
    the boxes' order that holds an elementary cell takes it."""

    def __init__(self, boxes, core):
        self.regions = list(boxes)
        clip = {name: [(max(b[0], core[0]), max(b[1], core[1]), min(b[2], core[2]), min(b[3], core[3]))
                       for b in rects] for name, rects in boxes.items()}
        xs = {core[0], core[2]}
        ys = {core[1], core[3]}
        for rects in clip.values():
            for b in rects:
                xs.update((b[0], b[2]))
                ys.update((b[1], b[3]))
        self.xs = numpy.array(sorted(xs))
        self.ys = numpy.array(sorted(ys))
        centre_x = (self.xs[:-1] + self.xs[1:]) / 2
        centre_y = (self.ys[:-1] + self.ys[1:]) / 2
        self.label = numpy.full((len(centre_x), len(centre_y)), -1)
        for index in reversed(range(len(self.regions))):
            for b in clip[self.regions[index]]:
                inside_x = (centre_x > b[0]) & (centre_x < b[2])
                inside_y = (centre_y > b[1]) & (centre_y < b[3])
                self.label[numpy.ix_(inside_x, inside_y)] = index
        if (self.label < 0).any():
            fail("part of the core lies in no region")
        widths = numpy.diff(self.xs)
        heights = numpy.diff(self.ys)
        self.cell_area = numpy.outer(widths, heights)

    def sum_by_region(self, grid):
        return numpy.bincount(self.label.ravel(), weights=grid.ravel(), minlength=len(self.regions))

    def area(self):
        return self.sum_by_region(self.cell_area)

    def overlap(self, rects):
        """Area of each elementary cell covered by the rectangles (n x 4)."""
        if not len(rects):
            return numpy.zeros_like(self.cell_area)
        over_x = numpy.clip(numpy.minimum(rects[:, 2, None], self.xs[None, 1:])
                            - numpy.maximum(rects[:, 0, None], self.xs[None, :-1]), 0, None)
        over_y = numpy.clip(numpy.minimum(rects[:, 3, None], self.ys[None, 1:])
                            - numpy.maximum(rects[:, 1, None], self.ys[None, :-1]), 0, None)
        return over_x.T @ over_y

    def of_points(self, x, y):
        column = numpy.clip(numpy.searchsorted(self.xs, x, side="right") - 1, 0, len(self.xs) - 2)
        row = numpy.clip(numpy.searchsorted(self.ys, y, side="right") - 1, 0, len(self.ys) - 2)
        return self.label[column, row]


# ==============================================================================
# Stage data
# ==============================================================================

def read_cells(raw):
    classes, masters, placed, areas, rects = [], [], [], [], []
    for words in read_words(f"{raw}/cells.tsv"):
        classes.append(words[0])
        masters.append(words[1])
        placed.append(words[2] == "1")
        areas.append(float(words[3]))
        rects.append([float(v) for v in words[4:8]])
    return numpy.array(classes), numpy.array(placed), numpy.array(areas), numpy.array(rects).reshape(-1, 4)


def read_port_buffers(raw):
    return numpy.array([words[8] == "1" for words in read_words(f"{raw}/cells.tsv")], dtype=bool)


def covered_area(rects, box):
    over_x = numpy.clip(numpy.minimum(rects[:, 2], box[2]) - numpy.maximum(rects[:, 0], box[0]), 0, None)
    over_y = numpy.clip(numpy.minimum(rects[:, 3], box[3]) - numpy.maximum(rects[:, 1], box[1]), 0, None)
    return (over_x * over_y).sum()


def read_rects(path, columns=4):
    words = read_words(path)
    return numpy.array([[float(v) for v in w[-columns:]] for w in words]).reshape(-1, columns), words


def cell_table(partition, cells, rows):
    classes, placed, areas, rects = cells
    centre_x = (rects[:, 0] + rects[:, 2]) / 2
    centre_y = (rects[:, 1] + rects[:, 3]) / 2
    region = partition.of_points(centre_x, centre_y)
    table = {}
    for name in LOGIC + ["diode", "fill", "tap"]:
        chosen = placed & (classes == name)
        table[name] = numpy.bincount(region[chosen], weights=areas[chosen], minlength=len(partition.regions))
    table["rows"] = partition.sum_by_region(partition.overlap(rows))
    table["area"] = partition.area()
    table["unplaced"] = areas[~placed & numpy.isin(classes, LOGIC)].sum()
    table["placed"] = placed[numpy.isin(classes, LOGIC)].any()
    return table


def bin_density(partition, cells, rows, core):
    """Most local density of the logic and diodes in 20 um bins over the
    bins' own row area, for bins whose rows cover a quarter of them or more."""
    classes, placed, areas, rects = cells
    chosen = placed & numpy.isin(classes, LOGIC + ["diode"])
    edges_x = numpy.arange(core[0], core[2] + BIN, BIN)
    edges_y = numpy.arange(core[1], core[3] + BIN, BIN)

    def spread(boxes):
        grid = numpy.zeros((len(edges_x) - 1, len(edges_y) - 1))
        for start in range(0, len(boxes), 20000):
            part = boxes[start:start + 20000]
            over_x = numpy.clip(numpy.minimum(part[:, 2, None], edges_x[None, 1:])
                                - numpy.maximum(part[:, 0, None], edges_x[None, :-1]), 0, None)
            over_y = numpy.clip(numpy.minimum(part[:, 3, None], edges_y[None, 1:])
                                - numpy.maximum(part[:, 1, None], edges_y[None, :-1]), 0, None)
            grid += over_x.T @ over_y
        return grid

    cell_grid = spread(rects[chosen])
    row_grid = spread(rows)
    centre_x = (edges_x[:-1] + edges_x[1:]) / 2
    centre_y = (edges_y[:-1] + edges_y[1:]) / 2
    grid_x, grid_y = numpy.meshgrid(centre_x, centre_y, indexing="ij")
    region = partition.of_points(grid_x.ravel(), grid_y.ravel()).reshape(grid_x.shape)
    usable = row_grid >= 0.25 * BIN * BIN
    density = numpy.where(usable, cell_grid / numpy.maximum(row_grid, 1e-9), 0)
    figures = {}
    for index, name in enumerate(partition.regions):
        values = density[(region == index) & usable]
        if len(values):
            figures[name] = (values.max(), numpy.percentile(values, 95), int((values > 0.7).sum()), len(values))
    return figures


# ==============================================================================
# Global route
# ==============================================================================

def read_layers(raw):
    layers = {}
    for words in read_words(f"{raw}/layers.tsv"):
        name, axis = words[0], words[1]
        origin, count, step, width, spacing = float(words[2]), int(words[3]), float(words[4]), float(words[5]), float(words[6])
        tracks = origin + step * numpy.arange(count)
        if name in layers:
            tracks = numpy.concatenate([layers[name]["tracks"], tracks])
        layers[name] = {"axis": axis, "tracks": numpy.sort(tracks), "pitch": step, "reach": spacing + width / 2}
    for name in LAYERS:
        if name not in layers:
            fail(f"{raw}: no tracks on {name}")
    return layers


def read_gcells(raw):
    words = read_words(f"{raw}/gcells.tsv")
    grid = {"x": numpy.array([float(v) for v in words[0][1:]]), "y": numpy.array([float(v) for v in words[1][1:]])}
    shape = (len(grid["x"]), len(grid["y"]))
    for line in words[2:]:
        grid[(line[0], line[1])] = numpy.array([int(v) for v in line[2:]]).reshape(shape)
    return grid


def gcell_edges(grid, die):
    return numpy.append(grid["x"], die[2]), numpy.append(grid["y"], die[3])


def track_capacity(layers, edges, blockers, geometry, adjust):
    """Tracks of each layer in each gcell, less the length of them that
    supply wires or macro obstructions cover, times one less the flow's
    adjustment. The corridor outside the middle column keeps its full Metal3
    and Metal5 capacity, as global routing was told. The pin channels have
    no such exception."""
    edges_x, edges_y = edges
    capacity = {}
    for name in LAYERS:
        layer = layers[name]
        along, across = (edges_x, edges_y) if layer["axis"] == "y" else (edges_y, edges_x)
        tracks = layer["tracks"]
        free = numpy.ones((len(tracks), len(along) - 1))
        for box in blockers.get(name, []):
            lo, hi = (box[1], box[3]) if layer["axis"] == "y" else (box[0], box[2])
            start, end = (box[0], box[2]) if layer["axis"] == "y" else (box[1], box[3])
            hit = (tracks > lo - layer["reach"]) & (tracks < hi + layer["reach"])
            covered = numpy.clip(numpy.minimum(end, along[1:]) - numpy.maximum(start, along[:-1]), 0, None)
            free[hit] -= covered / numpy.diff(along)
        free = numpy.clip(free, 0, 1)
        slot = numpy.searchsorted(across, tracks, side="right") - 1
        keep = (slot >= 0) & (slot < len(across) - 1)
        per_gcell = numpy.zeros((len(across) - 1, len(along) - 1))
        numpy.add.at(per_gcell, slot[keep], free[keep])
        if layer["axis"] == "y":
            per_gcell = per_gcell.T
        factor = numpy.full(per_gcell.shape, 1 - adjust.get(name, 0.0))
        if name in ("Metal3", "Metal5") and geometry["corridor"]:
            centre_x = (edges_x[:-1] + edges_x[1:]) / 2
            centre_y = (edges_y[:-1] + edges_y[1:]) / 2
            low, high = geometry["corridor"]
            outside = (centre_x < geometry["middle"][0]) | (centre_x > geometry["middle"][1])
            inside = (centre_y > low) & (centre_y < high)
            factor[numpy.ix_(outside, inside)] = 1.0
        capacity[name] = numpy.floor(per_gcell * factor + 1e-6)
    return capacity


def guide_usage(path, edges, units):
    """Nets whose guides on a layer run through each gcell. A guide of one
    gcell only stands for a pin access or a via stack and is not counted."""
    edges_x, edges_y = edges
    shape = (len(edges_x) - 1, len(edges_y) - 1)
    usage = {name: numpy.zeros(shape, dtype=int) for name in LAYERS}
    seen = {name: set() for name in LAYERS}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    nets = 0
    for line in handle:
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            nets += 1
            for name in LAYERS:
                for column, row in seen[name]:
                    usage[name][column, row] += 1
                seen[name] = set()
            continue
        if len(words) != 5 or words[4] not in usage:
            continue
        box = [int(v) for v in words[:4]]
        x0, y0, x1, y1 = (v / units for v in box)
        first_x = numpy.searchsorted(edges_x, x0 + 1e-6, side="right") - 1
        last_x = numpy.searchsorted(edges_x, x1 - 1e-6, side="right") - 1
        first_y = numpy.searchsorted(edges_y, y0 + 1e-6, side="right") - 1
        last_y = numpy.searchsorted(edges_y, y1 - 1e-6, side="right") - 1
        if first_x == last_x and first_y == last_y:
            continue
        for column in range(first_x, last_x + 1):
            for row in range(first_y, last_y + 1):
                seen[words[4]].add((column, row))
    for name in LAYERS:
        for column, row in seen[name]:
            usage[name][column, row] += 1
    if not nets:
        fail(f"{path}: no net guides")
    return usage, nets


def congestion_rows(partition, edges, usage, capacity):
    edges_x, edges_y = edges
    centre_x, centre_y = numpy.meshgrid((edges_x[:-1] + edges_x[1:]) / 2, (edges_y[:-1] + edges_y[1:]) / 2,
                                        indexing="ij")
    region = partition.of_points(centre_x.ravel(), centre_y.ravel()).reshape(centre_x.shape)
    inside_core = ((centre_x > partition.xs[0]) & (centre_x < partition.xs[-1])
                   & (centre_y > partition.ys[0]) & (centre_y < partition.ys[-1]))
    figures = {}
    for index, name in enumerate(partition.regions):
        for layer in LAYERS:
            chosen = (region == index) & inside_core
            use = usage[layer][chosen]
            cap = capacity[layer][chosen]
            open_gcells = cap > 0
            ratio = use[open_gcells] / cap[open_gcells]
            over = int((use > cap).sum())
            if len(ratio):
                figures[(name, layer)] = (ratio.mean(), numpy.percentile(ratio, 99), over, int(chosen.sum()))
            else:
                figures[(name, layer)] = (None, None, over, int(chosen.sum()))
    return figures


# ==============================================================================
# Routed wires
# ==============================================================================

def wire_lengths(partition, raw, layers):
    """Wire length along each layer's direction by region, all nets and the
    bus's, with the track length that the region offers on the layer."""
    words = read_words(f"{raw}/wires.tsv")
    if not words:
        return None
    layer_names = numpy.array([w[0] for w in words])
    bus = numpy.array([w[1] == "1" for w in words])
    rects = numpy.array([[float(v) for v in w[2:6]] for w in words])
    figures = {}
    for name in LAYERS:
        chosen = layer_names == name
        part = rects[chosen]
        horizontal = layers[name]["axis"] == "y"
        # A wire's length along the layer, from the centre line of its width
        if horizontal:
            mid = (part[:, 1] + part[:, 3]) / 2
            segments = numpy.column_stack([part[:, 0], mid - 1e-4, part[:, 2], mid + 1e-4])
        else:
            mid = (part[:, 0] + part[:, 2]) / 2
            segments = numpy.column_stack([mid - 1e-4, part[:, 1], mid + 1e-4, part[:, 3]])
        for label, mask in (("all", numpy.ones(len(part), bool)), ("bus", bus[chosen])):
            covered = partition.overlap(segments[mask]) / 2e-4
            figures[(name, label)] = partition.sum_by_region(covered)
        figures[(name, "capacity")] = partition.sum_by_region(partition.cell_area) / layers[name]["pitch"]
    return figures


# ==============================================================================
# Tables
# ==============================================================================

def bus_layer_table(number_of_table, stage, regions, lengths, geometry):
    """Through-bus wire by layer and region, and over the strips against
    the rest of the floorplan."""
    by_region = numpy.array([[lengths[(layer, "bus")][index] for layer in LAYERS] for index in range(len(regions))])
    total = by_region.sum()

    def row(label, values):
        return [label] + [number(v) for v in values] + [number(values.sum()), percent(values.sum(), total)]

    parts = [("over the strips", ["west stack", "east stack"]),
             ("channels and stage bands", ["stage A", "stage B", "channel W1", "channel W2", "channel E1",
                                           "channel E2"]),
             ("middle column", ["middle column"]),
             ("keep-outs and margins", ["keep-outs", "west margin", "east margin"])]
    body = [row(region, by_region[index]) for index, region in enumerate(regions)]
    body.append(None)
    body += [row(label, by_region[[regions.index(r) for r in members]].sum(axis=0)) for label, members in parts]
    body += [None, row("through bus", by_region.sum(axis=0))]
    blocked = [layer for layer in ["Metal1"] + LAYERS if layer in geometry["macro_layers"]]
    free = [layer for layer in LAYERS if layer not in geometry["macro_layers"]]
    return table(f"{number_of_table} Through-bus wire by layer, stage {stage}",
                 "Routed wire of the through bus in um along each layer, each piece in the region that it "
                 "crosses, and its share of all the bus's wire. The macros obstruct "
                 f"{', '.join(blocked[:-1])} and {blocked[-1]}, so only {' and '.join(free)} can carry the "
                 f"bus over the strips. The keep-outs include the {geometry['back_gap']:.2f} um gap between "
                 "the back-to-back inner strips.",
                 ["region"] + LAYERS + ["all", "share"], body)


def table(title, note, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *[r for r in rows if r])]
    rule = "  ".join("-" * w for w in widths)
    lines = ["", title, "=" * len(title)]
    lines += [note, ""] if note else [""]
    lines.append("  ".join(str(cell).ljust(w) if i == 0 else str(cell).rjust(w)
                           for i, (cell, w) in enumerate(zip(header, widths))))
    lines.append(rule)
    for row in rows:
        if row is None:
            lines.append(rule)
            continue
        lines.append("  ".join(str(cell).ljust(w) if i == 0 else str(cell).rjust(w)
                               for i, (cell, w) in enumerate(zip(row, widths))))
    return lines


def number(value, digits=0):
    if value is None:
        return "-"
    return f"{value:,.{digits}f}"


def percent(part, whole, digits=1):
    return "-" if whole <= 0 else f"{100.0 * part / whole:.{digits}f}%"


def main():
    arguments = parse_arguments()
    if not arguments.stage:
        fail("no stage given")
    stages = [entry.split("=", 1) for entry in arguments.stage]
    adjust = {entry.split("=")[0]: float(entry.split("=")[1]) for entry in arguments.adjust}

    boxes, geometry = region_boxes(stages[0][1])
    for name, raw in stages[1:]:
        if region_boxes(raw)[0] != boxes:
            fail(f"the regions of stage {name} differ from those of stage {stages[0][0]}")
    partition = Partition(boxes, geometry["core"])
    regions = partition.regions
    corridor = geometry["plan"] == "corridor"
    core = geometry["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if abs(partition.area().sum() - core_area) > 0.01:
        fail(f"the regions take {partition.area().sum():.2f} um2 of a core of {core_area:.2f} um2")

    lines = [f"# {text}" for text in arguments.header]
    for name, raw in stages:
        path = next(w[2] for w in read_words(f"{raw}/sources.tsv") if w[0] == "database")
        lines.append(f"# stage {name}: {path}")
    for entry in arguments.missing:
        name, path = entry.split("=", 1)
        lines.append(f"# stage {name}: no database at {path}, not measured")

    # Regions and rows
    rows = {name: read_rects(f"{raw}/rows.tsv")[0] for name, raw in stages}
    first = stages[0][0]
    area = partition.area()
    row_area = partition.sum_by_region(partition.overlap(rows[first]))
    body = [[name, len(boxes[name]), number(area[i]), number(row_area[i]), percent(row_area[i], area[i])]
            for i, name in enumerate(regions)]
    body += [None, ["core", "", number(area.sum()), number(row_area.sum()), percent(row_area.sum(), area.sum())]]
    if corridor:
        cut = "the margins stop at the corridor"
    else:
        cut = "each stage's two bands come out of the margin and the channels at its core edge"
    lines += table("1 Regions",
                   f"Each point of the core belongs to the first region listed that holds it, so the "
                   f"keep-outs ({geometry['keepout']:.2f} um around each macro, measured to the rows) come "
                   f"out of the regions beside them and {cut}. Stage {first}.",
                   ["region", "boxes", "area um2", "rows um2", "rows/area"], body)

    # Cells by region and stage
    cells = {name: read_cells(raw) for name, raw in stages}
    tables = {name: cell_table(partition, cells[name], rows[name]) for name, _ in stages}
    number_of_table = 2
    for name, _ in stages:
        figures = tables[name]
        if not figures["placed"]:
            lines += ["", f"{number_of_table} Cells by region, stage {name}",
                      "=" * len(f"{number_of_table} Cells by region, stage {name}"), "",
                      f"No standard cell is placed at this stage ({number(figures['unplaced'])} um2 of "
                      f"logic unplaced), so no region holds any."]
            number_of_table += 1
            continue
        body = []
        totals = numpy.zeros(7)
        for index, region in enumerate(regions):
            logic = sum(figures[c][index] for c in LOGIC)
            values = [figures["stage_flop"][index], figures["bus_repeater"][index], figures["other"][index], logic,
                      figures["diode"][index], figures["fill"][index], figures["rows"][index]]
            totals += values
            body.append([region] + [number(v) for v in values] + [percent(logic, values[6]),
                                                                   percent(logic + values[4], values[6])])
        body += [None, ["core"] + [number(v) for v in totals]
                 + [percent(totals[3], totals[6]), percent(totals[3] + totals[4], totals[6])]]
        lines += table(f"{number_of_table} Cells by region, stage {name}",
                       "Cell area in um2, each cell in the region of its centre. Logic is every cell but fill, "
                       "taps and antenna diodes; utilization is logic over the region's rows, then logic "
                       "and diodes.",
                       ["region", "stage flops", "bus repeaters", "other", "logic", "diodes", "fill", "rows",
                        "util", "util+diodes"], body)
        number_of_table += 1

    placed_stages = [name for name, _ in stages if tables[name]["placed"]]
    body = []
    for index, region in enumerate(regions):
        if row_area[index] <= 0:
            continue
        body.append([region] + [percent(sum(tables[s][c][index] for c in LOGIC), tables[s]["rows"][index])
                                for s in placed_stages])
    lines += table(f"{number_of_table} Utilization of the rows by region and stage",
                   "Logic area over row area, as in the tables above.", ["region"] + placed_stages, body)
    number_of_table += 1

    # What the stage bands hold
    stage_raw = dict(stages)
    if not corridor and placed_stages:
        body = []
        for stage in placed_stages:
            classes, placed, areas, rects = cells[stage]
            port = read_port_buffers(stage_raw[stage])
            region = partition.of_points((rects[:, 0] + rects[:, 2]) / 2, (rects[:, 1] + rects[:, 3]) / 2)
            centre_y = (rects[:, 1] + rects[:, 3]) / 2
            if body:
                body.append(None)
            for (letter, pair), band in geometry["bands"].items():
                inside = placed & (region == regions.index(f"stage {letter}"))
                inside &= (centre_y > band[1]) & (centre_y < band[3])
                parts = [inside & (classes == "stage_flop"), inside & port,
                         inside & (classes == "bus_repeater") & ~port, inside & (classes == "other")]
                logic = sum(areas[part].sum() for part in parts)
                band_rows = covered_area(rows[stage], band)
                row = [f"{stage}, stage {letter} {pair}"]
                for part in parts:
                    row += [f"{int(part.sum()):,}", number(areas[part].sum())]
                body.append(row + [number(band_rows), percent(logic, band_rows)])
        lines += table(f"{number_of_table} Contents of the stage bands",
                       "Cells (count and um2) of each stage band, each cell in the band of its centre. Port "
                       "buffers are the repeaters on the fmb_in and fmb_out port nets. Bus repeaters are the "
                       "other buffers, inverters and delay cells on the bus, and other cells include the stage "
                       "clock tree. Utilization is all of these over the band's rows.",
                       ["stage and band", "stage flops", "um2", "port buffers", "um2", "bus repeaters", "um2",
                        "other cells", "um2", "rows", "util"], body)
        number_of_table += 1

    # Whole-layout cell area
    body = []
    for name, _ in stages:
        classes, placed, areas, _ = cells[name]
        logic = areas[numpy.isin(classes, LOGIC)].sum()
        diodes = areas[classes == "diode"].sum()
        fill = areas[classes == "fill"].sum()
        taps = areas[classes == "tap"].sum()
        counts = int(numpy.isin(classes, LOGIC).sum())
        body.append([name, f"{counts:,}", number(logic, 1), number(diodes, 1), number(logic + diodes, 1),
                     number(taps, 1), number(fill, 1), number(logic + diodes + taps + fill, 1),
                     percent(logic, row_area.sum())])
    lines += table(f"{number_of_table} Cell area of the layout by stage",
                   "Area in um2 of every standard cell in the database, placed or not, macros left out. "
                   "Logic and diodes together is the cell area that sign-off reports for a routed layout. "
                   "Utilization is logic over all rows.",
                   ["stage", "logic cells", "logic", "diodes", "logic+diodes", "taps", "fill", "all", "util"],
                   body)
    number_of_table += 1

    # Density
    density = {name: bin_density(partition, cells[name], rows[name], core) for name in placed_stages}
    body = []
    for region in regions:
        if not any(region in density[s] for s in placed_stages):
            continue
        row = [region]
        for stage in placed_stages:
            value = density[stage].get(region)
            row.append("-" if value is None else f"{100 * value[0]:.0f}/{100 * value[1]:.0f}/{value[2]}")
        row.append(str(density[placed_stages[-1]].get(region, (0, 0, 0, 0))[3]))
        body.append(row)
    lines += table(f"{number_of_table} Local density in {BIN:.0f} um bins",
                   f"Logic and diode area over row area in bins of {BIN:.0f} x {BIN:.0f} um from the core's "
                   "lower left corner, for bins whose rows cover a quarter of them or more, each bin in the "
                   "region of its centre. Each entry gives the largest bin in percent, the 95th percentile "
                   "and the count of bins over 70%.", ["region"] + placed_stages + ["bins"], body)
    number_of_table += 1

    # Global route
    die = None
    if arguments.grt_stage in stage_raw:
        raw = stage_raw[arguments.grt_stage]
        sources = read_words(f"{raw}/sources.tsv")
        die = [float(v) for v in next(w for w in sources if w[0] == "die")[2:6]]
        units = float(next(w for w in sources if w[0] == "units")[2])
        layers = read_layers(raw)
        grid = read_gcells(raw)
        edges = gcell_edges(grid, die)
        blockers = {name: [] for name in LAYERS}
        for words in read_words(f"{raw}/supplies.tsv"):
            if words[0] in blockers:
                blockers[words[0]].append(tuple(float(v) for v in words[1:5]))
        for name in LAYERS:
            if name in geometry["macro_layers"]:
                blockers[name] += geometry["macros"]
        capacity = track_capacity(layers, edges, blockers, geometry, adjust)
        router_capacity = {name: grid[("capacity", name)] for name in LAYERS}
        router_usage = {name: grid[("usage", name)] for name in LAYERS}
        if sum(int(router_usage[name].sum()) for name in LAYERS) == 0:
            fail(f"stage {arguments.grt_stage} holds no global route usage in its gcell grid")
        own = None
        if arguments.guide:
            usage, nets = guide_usage(arguments.guide, edges, units)
            own = congestion_rows(partition, edges, usage, capacity)
        router = congestion_rows(partition, edges, router_usage, router_capacity)
        for layer in LAYERS:
            body = []
            for region in regions:
                r = router[(region, layer)]
                row = [region, r[3]]
                if own:
                    o = own[(region, layer)]
                    row += [percent(o[0] or 0, 1, 0) if o[0] is not None else "-",
                            percent(o[1] or 0, 1, 0) if o[1] is not None else "-", o[2]]
                row += [percent(r[0] or 0, 1, 0) if r[0] is not None else "-",
                        percent(r[1] or 0, 1, 0) if r[1] is not None else "-", r[2]]
                body.append(row)
            header = ["region", "gcells"]
            if own:
                header += ["guides mean", "guides p99", "over"]
            header += ["router fill", "router p99", "over"]
            if corridor:
                note = (f"Use over capacity per gcell of {grid['x'][1] - grid['x'][0]:.1f} um, each gcell in the "
                        "region of its centre; over counts gcells whose use exceeds their capacity, those of "
                        "no capacity included. Guides: nets whose route guides on the layer run through the "
                        "gcell, over the tracks less those under supply wires and macro obstructions, "
                        f"times {1 - adjust.get(layer, 0):.2f} (the corridor outside the middle column keeps "
                        "all of Metal3 and Metal5). Router: the usage that global routing kept in the gcell grid, "
                        "which counts the tracks that obstructions and the capacity adjustments take as used, "
                        "over the gcell's full track count, in the gcell grid of stage {arguments.grt_stage}.")
            else:
                note = (f"Use over capacity per gcell of {grid['x'][1] - grid['x'][0]:.1f} um, each gcell in the "
                        "region of its centre. Over counts the gcells whose use exceeds their capacity, those of "
                        "no capacity included. Guides: nets whose route guides on the layer run through the "
                        "gcell, over the tracks less those under supply wires and macro obstructions, "
                        f"times {1 - adjust.get(layer, 0):.2f} everywhere. Router: the usage that global routing "
                        "kept in the gcell grid, which counts the tracks that obstructions and the capacity "
                        "adjustments take as used, over the gcell's full track count, in the gcell grid of stage "
                        f"{arguments.grt_stage}.")
            lines += table(f"{number_of_table} Global route use of {layer} by region", note, header, body)
            number_of_table += 1
        if own:
            lines.append("")
            lines.append(f"Route guides of {nets:,} nets were read from {arguments.guide}.")
    else:
        lines += ["", f"No stage {arguments.grt_stage}, so global route use was not measured."]

    if arguments.grt_log:
        try:
            text = open(arguments.grt_log).read()
        except OSError as error:
            fail(f"cannot read {arguments.grt_log}: {error.strerror}")
        found = re.search(r"Final congestion report:\n(.*?\n)(?:\n|\Z)", text, re.S)
        if not found:
            fail(f"{arguments.grt_log}: no final congestion report")
        excerpt = [line for line in found.group(1).splitlines() if line.strip()]
        tightest = re.findall(r"^.*Tightest area.*$", text, re.M)
        title = f"{number_of_table} Global route per layer, from the router's log"
        lines += ["", title, "=" * len(title), "", f"Lines of {arguments.grt_log}.", ""]
        lines += ["    " + line for line in excerpt + tightest[-1:]]
        number_of_table += 1

    # Routed wires
    for name, raw in stages:
        layers = read_layers(raw)
        lengths = wire_lengths(partition, raw, layers)
        if lengths is None:
            continue
        body = []
        for index, region in enumerate(regions):
            row = [region]
            for layer in ("Metal3", "Metal5"):
                capacity = lengths[(layer, "capacity")][index]
                row += [number(lengths[(layer, "all")][index]), percent(lengths[(layer, "all")][index], capacity),
                        percent(lengths[(layer, "bus")][index], capacity)]
            body.append(row)
        lines += table(f"{number_of_table} Routed track use of Metal3 and Metal5, stage {name}",
                       "Wire length in um along each layer within the region, over the region's track length "
                       "(area over the 0.42 um pitch, supply straps and macros not taken off), for every net "
                       "and for the through bus alone (its nets from fmb_in to fmb_out through both stages).",
                       ["region", "Metal3 um", "use", "bus use", "Metal5 um", "use", "bus use"], body)
        number_of_table += 1

        if not corridor:
            lines += bus_layer_table(number_of_table, name, regions, lengths, geometry)
            number_of_table += 1
            continue

        # What the corridor's stretches hold
        classes, placed, areas, rects = cells[name]
        region = partition.of_points((rects[:, 0] + rects[:, 2]) / 2, (rects[:, 1] + rects[:, 3]) / 2)
        body = []
        for stretch in ("west stretch", "east stretch", "stage A", "stage B"):
            index = regions.index(stretch)
            inside = placed & (region == index)
            bus_cells = inside & numpy.isin(classes, ["stage_flop", "bus_repeater"])
            other_cells = inside & (classes == "other")
            wire = [lengths[(layer, "all")][index] for layer in LAYERS]
            bus_wire = [lengths[(layer, "bus")][index] for layer in LAYERS]
            body.append([stretch, int(bus_cells.sum()), number(areas[bus_cells].sum()), int(other_cells.sum()),
                         number(areas[other_cells].sum()), int((inside & (classes == "diode")).sum()),
                         number(sum(bus_wire)), number(sum(wire) - sum(bus_wire)),
                         percent(sum(wire) - sum(bus_wire), sum(wire))])
        lines += table(f"{number_of_table} Bus and other contents of the corridor, stage {name}",
                       "Cells (count and um2) and routed wire on Metal2 to Metal5 (um) of the through bus and "
                       "of all other nets.",
                       ["part", "bus cells", "um2", "other cells", "um2", "diodes", "bus wire", "other wire",
                        "other share"], body)
        number_of_table += 1

    open(arguments.out, "w").write("\n".join(lines).lstrip("\n") + "\n")


if __name__ == "__main__":
    main()
