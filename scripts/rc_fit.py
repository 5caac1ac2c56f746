#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# rc_fit.py : per-layer wire R and C fitted to extraction
# ------------------------------------------------------------------------------
# Seen to fail on a missing routed block and on a DEF whose wiring named an
# unknown via (Own sign-off checks, section 3).
import argparse
import itertools
import os
import sys

import numpy

from own_verdict import result
from rc_data import InputError, def_digest, estimate_table, rc_table, routed_nets, same_pins, spef_nets, write_rows

NAME = "rc-fit"
SETTLE = "rc-settle"
DIGEST = "# Routed DEF sha256 "

# A layer that carries less than this share of the estimated signal wire
# cannot be fitted, and keeps the value of the previous table.
FIT_SHARE = 0.01

# Least Steiner length of a net that the placement values are fitted to
PLACEMENT_FIT_LEAST_UM = 10.0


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


def log_fit(lengths, capacitance, start):
    """Per-column C/um with the least mean |log(estimate / extracted)|.

    The log ratio weighs an estimate twice too high as badly as one half too
    low. Relative least squares did not: a few hundred nets whose estimated
    length is many times their routed one (moved or rerouted after the
    estimate) pulled every value low.
    """
    used = lengths.sum(axis=1) > 0
    lengths = lengths[used]
    log_reference = numpy.log(capacitance[used])

    def cost(values):
        return float(numpy.mean(numpy.abs(numpy.log(lengths @ values) - log_reference)))

    values = numpy.array(start, dtype=float)
    best = cost(values)
    step = 0.2
    while step > 1e-3:
        moved = False
        for column in range(len(values)):
            for factor in (1 + step, 1 / (1 + step)):
                trial = values.copy()
                trial[column] *= factor
                trial_cost = cost(trial)
                if trial_cost < best:
                    best, values, moved = trial_cost, trial, True
        if not moved:
            step /= 2
    return values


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


def settling(previous, table, digest, tolerance):
    """Verdict and text of the largest change of any value against the previous table."""
    changes = []
    for key, value in rc_table(table).items():
        if key in previous["values"] and previous["values"][key] > 0:
            changes.append((abs(value / previous["values"][key] - 1), f"{key[0]} {key[1]}"))
    if not changes:
        return False, "the previous table shares no value with the new one"
    change, name = max(changes)
    text = f"largest change {100 * change:.1f}% ({name}) against the previous table, tolerance {100 * tolerance:g}%"
    if previous["digest"] is None:
        return False, f"{text}; the previous table names no routed block, so the step cannot be judged"
    if previous["digest"] == digest:
        return False, f"{text}; the previous table was fitted to this same routed block, not to a run made with it"
    if change > tolerance:
        return False, f"{text}; run the flow with the new table and fit again"
    return True, f"{text}; settled"


def matched(wires, extracted, estimate):
    """Routed signal nets with a driver and a load that the estimate holds with the same pins."""
    return [name for name, net in wires.items()
            if not net["clock"] and name in extracted and name in estimate
            and extracted[name]["drivers"] and extracted[name]["loads"]
            and same_pins(net, estimate[name].get("pin_names", estimate[name]["pins"]))]


def relative_error(estimate, reference):
    return numpy.abs(estimate - reference) / reference


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--global-route", dest="global_route", required=True,
                        help="global-route estimate with the length of each net by layer")
    parser.add_argument("--placement", required=True, help="placement estimate with the length of each net by direction")
    parser.add_argument("--previous", required=True, help="RC table in force, for layers that cannot be fitted")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--tolerance", type=float, default=0.02,
                        help="largest relative change of any value at which the table counts as settled")
    parser.add_argument("--dir", default="build/own")
    parser.add_argument("--name", default=NAME, help="check whose verdict is written")
    parser.add_argument("--settle", default=SETTLE, help="check that keeps the settling verdict, or empty for none")
    parser.add_argument("--fit-csv", dest="fit_csv", help="per-layer record (default DIR/rc/fit.csv)")
    parser.add_argument("--banner", default="rc_table.tcl : per-layer wire R and C of the routed block")
    parser.add_argument("--target", default="make rc-table", help="make target named in the table's header")
    args = parser.parse_args()
    fit_csv = args.fit_csv or f"{args.dir}/rc/fit.csv"

    try:
        routing, cuts, wires = routed_nets(args.def_file, args.lef)
        extracted = spef_nets(args.spef)
        previous = previous_values(args.previous)
        before = {"values": rc_table(args.previous), "digest": None}
        with open(args.previous) as handle:
            for line in handle:
                if line.startswith(DIGEST):
                    before["digest"] = line[len(DIGEST):].strip()
        digest = def_digest(args.def_file)[:16]
        layers = routing[: routing.index("TopMetal1") + 1]
        global_route = estimate_table(args.global_route, "global-route estimate",
                                      [f"{layer}_um" for layer in layers])
        placement = estimate_table(args.placement, "placement estimate", ["horizontal_um", "vertical_um"])
    except (InputError, OSError, ValueError) as error:
        return result(args.name, False, str(error), args.dir)

    vias = [cut for cut in cuts if cut != "Cont"][: len(layers) - 1]
    nets = matched(wires, extracted, global_route)
    placed = matched(wires, extracted, placement)
    if len(nets) < 100 or len(placed) < 100:
        return result(args.name, False, f"only {len(nets)} global-route and {len(placed)} placement estimates "
                      "match a routed signal net", args.dir)

    # ==========================================================================
    # Capacitance by layer, against the global route's lengths
    # ==========================================================================

    # Each layer's C/um is fitted to the length that the global route puts on
    # it, which is what estimates will multiply, not to the routed length.
    estimated = numpy.array([[global_route[name][f"{layer}_um"] for layer in layers] for name in nets])
    capacitance = numpy.array([extracted[name]["cap_ff"] for name in nets])
    total = estimated.sum(axis=0)
    fitted = [layer for layer, length in zip(layers, total) if length >= FIT_SHARE * total.sum()]
    columns = [layers.index(layer) for layer in fitted]
    start = [float(previous.get(layer, (0, 0))[1] or 0) * 1e3 or 0.16 for layer in fitted]
    cap_per_um = log_fit(estimated[:, columns], capacitance, start)
    error_grt = relative_error(estimated[:, columns] @ cap_per_um, capacitance)

    # One C/um for each direction of the Steiner tree at placement. Nets
    # shorter than PLACEMENT_FIT_LEAST_UM are left out of the fit, because
    # their capacitance is mostly pin access and vias, which no value per
    # length follows; with them in, the fit trades long nets for short ones.
    directions = numpy.array([[placement[name]["horizontal_um"], placement[name]["vertical_um"]] for name in placed])
    steiner = directions.sum(axis=1)
    placed_cap = numpy.array([extracted[name]["cap_ff"] for name in placed])
    start = [float(before["values"].get(("signal wire", quantity), before["values"].get(("signal wire", "C"), 0.16)))
             for quantity in ("C horizontal", "C vertical")]
    long_enough = steiner >= PLACEMENT_FIT_LEAST_UM
    signal_cap = log_fit(directions[long_enough], placed_cap[long_enough], start)
    error_place = relative_error(directions @ signal_cap, placed_cap)[steiner > 0]

    # ==========================================================================
    # Resistance by layer and via, against the routed geometry
    # ==========================================================================

    routed = [name for name in nets if sum(wires[name]["lengths"].values()) > 0]
    lengths = numpy.array([[wires[name]["lengths"].get(layer, 0.0) for layer in fitted] for name in routed])
    counts = numpy.array([[wires[name]["vias"].get(cut, 0) for cut in vias] for name in routed], dtype=float)
    resistance = numpy.array([extracted[name]["res_ohm"] for name in routed])
    used_vias = [index for index, count in enumerate(counts.sum(axis=0)) if count > 0]
    design = numpy.hstack([lengths, counts[:, used_vias]])
    weight_r = 1.0 / numpy.maximum(resistance, 1e-3)
    res_fit = nonnegative_fit(design * weight_r[:, None], resistance * weight_r)
    res_per_um = res_fit[: len(fitted)]
    res_per_via = res_fit[len(fitted):]
    error_r = numpy.abs(design @ res_fit - resistance) / numpy.maximum(resistance, 1e-3)

    faults = [f"{layer} fitted to zero {what}" for layer, c, r in zip(fitted, cap_per_um, res_per_um)
              for what, value in (("capacitance", c), ("resistance", r)) if value <= 0]
    for direction, value in zip(("horizontal", "vertical"), signal_cap):
        if value <= 0:
            faults.append(f"{direction} placement wire fitted to zero capacitance")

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
    for direction, length, value in zip(("horizontal", "vertical"), directions.sum(axis=0), signal_cap):
        rows.append([f"placement {direction}", f"{length:.0f}", "", f"{value:.5f}", "fitted"])
    write_rows(fit_csv, ["layer", "estimated_um", "ohm_per_um", "ff_per_um", "source"], rows)

    if faults:
        return result(args.name, False, "; ".join(faults), args.dir)

    # ==========================================================================
    # Table
    # ==========================================================================

    # OpenROAD's units are kohm and pF per um. Vias get no capacitance,
    # because OpenROAD's set_layer_rc refuses one (EST-0206).
    usage = numpy.array([[wires[name]["lengths"].get(layer, 0.0) for layer in fitted]
                         for name, net in wires.items() if not net["clock"]]).sum(axis=0)
    clock = numpy.array([[wires[name]["lengths"].get(layer, 0.0) for layer in fitted]
                         for name, net in wires.items() if net["clock"]] or [[0.0] * len(fitted)]).sum(axis=0)
    lines = [
        "# ------------------------------------------------------------------------------",
        f"# {args.banner}",
        "# ------------------------------------------------------------------------------",
        f"# Generated by scripts/rc_fit.py ({args.target}) from OpenRCX extraction of",
        f"# {args.stage}; do not edit.",
        f"{DIGEST}{digest}",
        "",
    ]
    for index, layer in enumerate(layers):
        if layer in fitted:
            slot = fitted.index(layer)
            lines.append(f"set_layer_rc -layer {layer:<9} -resistance {res_per_um[slot] / 1e3:.5E} "
                         f"-capacitance {cap_per_um[slot] / 1e3:.5E}")
        elif layer in previous and previous[layer][0]:
            r, c = previous[layer]
            lines.append(f"# {layer} carries {total[index]:.0f} um of estimated signal wire, too little to fit")
            lines.append(f"set_layer_rc -layer {layer:<9} -resistance {r} -capacitance {c}")
        else:
            lines.append(f"# {layer} carries {total[index]:.0f} um of estimated signal wire and has no previous value")
    for slot, index in enumerate(used_vias):
        lines.append(f"set_layer_rc -via {vias[index]:<11} -resistance {res_per_via[slot] / 1e3:.5E}")
    lines.append("")
    lines.append("# Placement: C fitted to the Steiner length in each direction; clock")
    lines.append("# wires weigh the layers by routed use.")
    signal_r = float(usage / usage.sum() @ res_per_um)
    lines.append(f"set_wire_rc -signal -resistance {signal_r / 1e3:.5E} -h_capacitance {signal_cap[0] / 1e3:.5E} "
                 f"-v_capacitance {signal_cap[1] / 1e3:.5E}")
    if clock.sum() > 0:
        share = clock / clock.sum()
        lines.append(f"set_wire_rc -clock  -resistance {float(share @ res_per_um) / 1e3:.5E} "
                     f"-capacitance {float(share @ cap_per_um) / 1e3:.5E}")
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    figure = (f"{args.stage}, layers {' '.join(fitted)} fitted, median error C {100 * numpy.median(error_grt):.1f}% "
              f"on {len(nets)} global-route nets and {100 * numpy.median(error_place):.1f}% on {len(error_place)} "
              f"placement nets with a Steiner length, R {100 * numpy.median(error_r):.1f}%, table {args.table}")
    unfitted = [layer for layer in layers if layer not in fitted]
    if unfitted:
        figure += f"; not fitted (under {100 * FIT_SHARE:g}% of the estimated wire): {' '.join(unfitted)}"
    try:
        settled, change = settling(before, args.table, digest, args.tolerance)
    except (InputError, OSError) as error:
        settled, change = False, str(error)
    # The step's verdict is kept for rc-settle, which prints it
    if args.settle:
        with open(os.path.join(args.dir, f"{args.settle}.txt"), "w") as handle:
            handle.write(f"{'PASS' if settled else 'FAIL'} {args.settle}: {args.stage}, {change}\n")
    return result(args.name, True, f"{figure}; {change.split(';')[0]}", args.dir)


if __name__ == "__main__":
    sys.exit(main())
