#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# rc_fit.py : per-layer wire R and C fitted to extraction
# ------------------------------------------------------------------------------
# Seen to fail on a missing routed block and on a DEF whose wiring named an
# unknown via (Own sign-off checks, section 3).
import argparse
import itertools
import sys

import numpy

from own_verdict import result
from rc_data import InputError, routed_nets, spef_nets, write_rows

NAME = "rc-fit"

# A layer that carries less than this share of the signal wire cannot be
# fitted, and keeps the value of the previous table.
FIT_SHARE = 0.01
# Nets shorter than this are mostly pin access and are left out of the fit.
FIT_MIN_UM = 10.0


def nonnegative_fit(matrix, target):
    """Least squares with every coefficient >= 0, by trying each active set."""
    columns = matrix.shape[1]
    best = None
    for size in range(columns, 0, -1):
        for chosen in itertools.combinations(range(columns), size):
            solution, *_ = numpy.linalg.lstsq(matrix[:, chosen], target, rcond=None)
            if (solution < 0).any():
                continue
            cost = float(numpy.sum((matrix[:, chosen] @ solution - target) ** 2))
            if best is None or cost < best[0]:
                full = numpy.zeros(columns)
                full[list(chosen)] = solution
                best = (cost, full)
    if best is None:
        return numpy.zeros(columns)
    return best[1]


def previous_values(path):
    """set_layer_rc values of the table in force, by layer or via."""
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 5 or words[0] != "set_layer_rc":
                continue
            options = dict(zip(words[1::2], words[2::2]))
            name = options.get("-layer") or options.get("-via")
            values[name] = (options.get("-resistance"), options.get("-capacitance"))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--previous", required=True, help="RC table in force, for layers that cannot be fitted")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--dir", default="build/own")
    args = parser.parse_args()

    try:
        routing, cuts, wires = routed_nets(args.def_file, args.lef)
        extracted = spef_nets(args.spef)
        previous = previous_values(args.previous)
    except (InputError, OSError) as error:
        return result(NAME, False, str(error), args.dir)

    # Layers from Metal1 to the highest the block may use
    layers = routing[: routing.index("TopMetal1") + 1]
    vias = [cut for cut in cuts if cut != "Cont"][: len(layers) - 1]
    nets = [name for name, net in wires.items()
            if name in extracted and not net["clock"] and sum(net["lengths"].values()) >= FIT_MIN_UM]
    if len(nets) < 100:
        return result(NAME, False, f"only {len(nets)} routed signal nets of {FIT_MIN_UM:g} um or more match the extraction", args.dir)

    lengths = numpy.array([[wires[name]["lengths"].get(layer, 0.0) for layer in layers] for name in nets])
    counts = numpy.array([[wires[name]["vias"].get(cut, 0) for cut in vias] for name in nets], dtype=float)
    capacitance = numpy.array([extracted[name]["cap_ff"] for name in nets])
    resistance = numpy.array([extracted[name]["res_ohm"] for name in nets])
    total = lengths.sum(axis=0)
    fitted = [layer for layer, length in zip(layers, total) if length >= FIT_SHARE * total.sum()]
    columns = [layers.index(layer) for layer in fitted]
    used_vias = [index for index, count in enumerate(counts.sum(axis=0)) if count > 0]

    # Relative error is what the correlation targets judge, so each net is
    # weighted by the inverse of its extracted value.
    weight_c = 1.0 / numpy.maximum(capacitance, 1e-3)
    weight_r = 1.0 / numpy.maximum(resistance, 1e-3)
    cap_per_um = nonnegative_fit(lengths[:, columns] * weight_c[:, None], capacitance * weight_c)
    design = numpy.hstack([lengths[:, columns], counts[:, used_vias]])
    res_fit = nonnegative_fit(design * weight_r[:, None], resistance * weight_r)
    res_per_um = res_fit[: len(columns)]
    res_per_via = res_fit[len(columns):]

    faults = [f"{layer} fitted to zero {what}" for layer, c, r in zip(fitted, cap_per_um, res_per_um)
              for what, value in (("capacitance", c), ("resistance", r)) if value <= 0]
    predicted = lengths[:, columns] @ cap_per_um
    error_c = numpy.abs(predicted - capacitance) / capacitance
    predicted_r = design @ res_fit
    error_r = numpy.abs(predicted_r - resistance) / numpy.maximum(resistance, 1e-3)

    # Per-layer record
    rows = []
    for index, layer in enumerate(layers):
        if layer in fitted:
            slot = fitted.index(layer)
            rows.append([layer, f"{total[index]:.0f}", f"{res_per_um[slot]:.5f}", f"{cap_per_um[slot]:.5f}", "fitted"])
        else:
            r, c = previous.get(layer, (None, None))
            rows.append([layer, f"{total[index]:.0f}", r or "", c or "", "previous table" if r else "none"])
    for slot, index in enumerate(used_vias):
        rows.append([vias[index], f"{counts[:, index].sum():.0f} vias", f"{res_per_via[slot]:.3f}", "", "fitted"])
    write_rows(f"{args.dir}/rc/fit.csv", ["layer", "wire_um", "ohm_per_um", "ff_per_um", "source"], rows)

    if faults:
        return result(NAME, False, "; ".join(faults), args.dir)

    # The table: OpenROAD's units are kohm and pF per um
    signal = numpy.array([[wires[name]["lengths"].get(layer, 0.0) for layer in fitted]
                          for name, net in wires.items() if not net["clock"]]).sum(axis=0)
    clock = numpy.array([[wires[name]["lengths"].get(layer, 0.0) for layer in fitted]
                         for name, net in wires.items() if net["clock"]] or [[0.0] * len(fitted)]).sum(axis=0)
    lines = [
        "# ------------------------------------------------------------------------------",
        "# rc_table.tcl : per-layer wire R and C of the routed block",
        "# ------------------------------------------------------------------------------",
        f"# Generated by scripts/rc_fit.py (make rc-fit) from OpenRCX extraction of",
        f"# {args.stage}, {len(nets)} signal nets; do not edit.",
        "",
    ]
    for index, layer in enumerate(layers):
        if layer in fitted:
            slot = fitted.index(layer)
            lines.append(f"set_layer_rc -layer {layer:<9} -resistance {res_per_um[slot] / 1e3:.5E} "
                         f"-capacitance {cap_per_um[slot] / 1e3:.5E}")
        elif layer in previous and previous[layer][0]:
            r, c = previous[layer]
            lines.append(f"# {layer} carries {total[index]:.0f} um of signal wire, too little to fit")
            lines.append(f"set_layer_rc -layer {layer:<9} -resistance {r} -capacitance {c}")
        else:
            lines.append(f"# {layer} carries {total[index]:.0f} um of signal wire and has no previous value")
    for slot, index in enumerate(used_vias):
        lines.append(f"set_layer_rc -via {vias[index]:<11} -resistance {res_per_via[slot] / 1e3:.5E}")
    for kind, usage in (("signal", signal), ("clock", clock)):
        if usage.sum() > 0:
            share = usage / usage.sum()
            lines.append(f"set_wire_rc -{kind:<6} -resistance {float(share @ res_per_um) / 1e3:.5E} "
                         f"-capacitance {float(share @ cap_per_um) / 1e3:.5E}")
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    figure = (f"{args.stage}, {len(nets)} nets, layers {' '.join(fitted)} fitted, "
              f"median error C {100 * numpy.median(error_c):.1f}% R {100 * numpy.median(error_r):.1f}%, "
              f"table {args.table}")
    unfitted = [layer for layer in layers if layer not in fitted]
    if unfitted:
        figure += f"; not fitted (under {100 * FIT_SHARE:g}% of the wire): {' '.join(unfitted)}"
    return result(NAME, True, figure, args.dir)


if __name__ == "__main__":
    sys.exit(main())
