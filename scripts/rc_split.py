#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# rc_split.py : wire-capacitance error split by cause
# ------------------------------------------------------------------------------
# The estimate E of a net against its extracted capacitance X is the product
# of five factors. L_R is the routed length and L_G the length of the
# estimate's route (from its resistance at global route, the Steiner length
# at placement). A per-layer C/um fitted to the routed wire prices the
# routed layers (P_R), the route's layers (P_G) and the capacitance that the
# estimate reads back per layer at 1 fF/um (P_C):
#
#   E / X = L_G / L_R * (P_G / L_G) / (P_R / L_R) * P_C / P_G * E / P_C * P_R / X
#           length      layer mix                   crowding    value     scatter
#
# Crowding is the estimate's own rise of capacitance above its route's
# length. A placement estimate has neither layers nor crowding, so both are
# 1. The value factor holds the table's C/um against the routed one; the
# hand-off table is fitted to the read-back lengths, so it is not used for P.
# An attempt is another estimate model applied to the same global route: it
# shares that route's length and layer mix, and its own pricing of the route
# is its crowding factor, with a value of 1.
import argparse
import math
import sys

import numpy

from own_verdict import result
from rc_correlate import BANDS_UM, LONG_UM, TARGETS, judged
from rc_data import InputError, estimate_table, rc_table, routed_nets, spef_nets, tie_cells, wire_caps, write_rows
from rc_fit import FIT_SHARE, log_fit

NAME = "rc-split"
FACTORS = ("length", "layer mix", "crowding", "value", "scatter")
COLUMNS = ("length", "layer mix", "crowding", "value", "scatter", "record")
SHORT_UM = 10.0
PIN_GROUPS = ((2, 2), (3, 3), (4, 5), (6, 9), (10, 10 ** 6))


def figures(errors, long_mask, tolerance):
    """Median error, bias and share of long nets within the tolerance."""
    long_errors = errors[long_mask]
    return {
        "median": float(numpy.median(numpy.abs(errors))),
        "bias": float(numpy.median(errors)),
        "share": float(numpy.mean(numpy.abs(long_errors) <= tolerance)) if len(long_errors) else 0.0,
    }


def cells(items):
    return "  ".join(f"{100 * items[column]['median']:>6.1f}% {100 * items[column]['bias']:>+6.1f}%"
                     for column in COLUMNS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells, for the tie cells")
    parser.add_argument("--table", required=True, help="RC table with which both estimates were made")
    parser.add_argument("--global-route", dest="global_route", required=True,
                        help="global-route estimate with the read-back and route lengths of each net by layer")
    parser.add_argument("--placement", required=True,
                        help="placement estimate with the length of each net by direction")
    parser.add_argument("--placement-flow", dest="placement_flow", required=True,
                        help="the flow's own placement estimate")
    parser.add_argument("--trial", action="append", default=[], metavar="NAME=CSV",
                        help="another global-route estimate of the same block, judged with C/um refitted to it")
    parser.add_argument("--attempt", action="append", default=[], metavar="NAME=CSV",
                        help="the global route estimated by another model, judged on the flow's route")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--dir", default="build/own")
    args = parser.parse_args()

    try:
        routing, _, wires = routed_nets(args.def_file, args.lef)
        extracted = spef_nets(args.spef)
        ties = tie_cells(args.liberty)
        values = rc_table(args.table)
        layers = routing[: routing.index("TopMetal1") + 1]
        columns = [f"{layer}_um" for layer in layers] + [f"{layer}_route_um" for layer in layers]
        by_layer = {"global route": estimate_table(args.global_route, "global-route estimate", columns)}
        for entry in args.trial:
            label, _, path = entry.partition("=")
            if not label or not path or label in by_layer:
                raise InputError(f"--trial {entry} is not NAME=CSV with a name of its own")
            by_layer[label] = estimate_table(path, f"global-route trial {label}", columns)
        attempts = {}
        for entry in args.attempt:
            label, _, path = entry.partition("=")
            if not label or not path or label in attempts or label in by_layer:
                raise InputError(f"--attempt {entry} is not NAME=CSV with a name of its own")
            attempts[label] = wire_caps(path, f"global-route attempt {label}")
        placement = estimate_table(args.placement, "placement estimate", ["horizontal_um", "vertical_um"])
        placement_flow = wire_caps(args.placement_flow, "the flow's placement estimate")
    except (InputError, OSError, ValueError) as error:
        return result(NAME, False, str(error), args.dir)

    # The estimates come from the files, and must have been made with the
    # table that is named.
    cap = {layer: values[(layer, "C")] for layer in layers if (layer, "C") in values}
    for source, table in by_layer.items():
        priced = [name for name, row in table.items()
                  if row["wire_cap_ff"] > 1 and all(row[f"{layer}_um"] == 0 or layer in cap for layer in layers)]
        unlike = [name for name in priced
                  if abs(sum(cap.get(layer, 0.0) * table[name][f"{layer}_um"] for layer in layers)
                         / table[name]["wire_cap_ff"] - 1) > 0.01]
        if not priced or len(unlike) > 0.01 * len(priced):
            return result(NAME, False, f"{source}: {len(unlike)} of {len(priced)} estimates over 1 fF differ from "
                          f"{args.table} applied to their lengths by more than 1%", args.dir)

    # ==========================================================================
    # Nets judged by every record
    # ==========================================================================

    steiner = {name: row["horizontal_um"] + row["vertical_um"] for name, row in placement.items()}
    route_length = {source: {name: sum(row[f"{layer}_route_um"] for layer in layers) for name, row in table.items()}
                    for source, table in by_layer.items()}
    records = {
        "placement, flow": ("placement", None, placement_flow),
        "placement, table": ("placement", None, {name: (row["pins"], row["wire_cap_ff"])
                                                 for name, row in placement.items()}),
    }
    for source, table in by_layer.items():
        records[f"{source}, table"] = ("global route", source, {name: (row["pins"], row["wire_cap_ff"])
                                                                for name, row in table.items()})
    for label, estimates in attempts.items():
        records[f"{label}, attempt"] = ("global route", "global route", estimates)
    judged_names = {record: set(judged(estimates, extracted, wires, ties)[0])
                    for record, (_, _, estimates) in records.items()}
    common = set.intersection(*judged_names.values())

    # Nets without routed or estimated wire have no C/um on one side
    routed_length = {name: sum(wires[name]["lengths"].values()) for name in common}
    unsplit = {name for name in common
               if routed_length[name] <= 0 or steiner.get(name, 0) <= 0
               or any(lengths.get(name, 0) <= 0 for lengths in route_length.values())}
    nets = sorted(common - unsplit)
    if len(nets) < 100:
        return result(NAME, False, f"only {len(nets)} nets are judged by every record", args.dir)

    length_r = numpy.array([routed_length[name] for name in nets])
    reference = numpy.array([extracted[name]["cap_ff"] for name in nets])
    pins = numpy.array([wires[name]["pins"] for name in nets])
    long_mask = length_r > LONG_UM

    # ==========================================================================
    # C/um of the routed wire
    # ==========================================================================

    routed_by_layer = numpy.array([[wires[name]["lengths"].get(layer, 0.0) for layer in layers] for name in nets])
    total = routed_by_layer.sum(axis=0)
    fitted = [index for index, length in enumerate(total) if length >= FIT_SHARE * total.sum()]
    routed_cap = numpy.zeros(len(layers))
    routed_cap[fitted] = log_fit(routed_by_layer[:, fitted], reference,
                                 [cap.get(layers[index], 0.16) for index in fitted])
    priced_r = routed_by_layer @ routed_cap

    # Estimated wire on a layer without routed wire takes the mean routed C/um
    estimate_cap = routed_cap.copy()
    estimate_cap[estimate_cap == 0] = priced_r.sum() / length_r.sum()

    def matrix(source, suffix):
        return numpy.array([[by_layer[source][name][f"{layer}{suffix}"] for layer in layers] for name in nets])

    # Each global route also priced with C/um refitted to its read-back
    # lengths, as rc-fit would, so that routes of other lengths compare fairly
    refits = {}
    for source in by_layer:
        lengths = matrix(source, "_um")
        share = lengths.sum(axis=0)
        chosen = [index for index, length in enumerate(share) if length >= FIT_SHARE * share.sum()]
        refits[source] = estimate_cap.copy()
        refits[source][chosen] = log_fit(lengths[:, chosen], reference,
                                         [cap.get(layers[index], 0.16) for index in chosen])
        records[f"{source}, refitted"] = ("global route", source,
                                          dict(zip(nets, ((0, value) for value in lengths @ refits[source]))))

    # ==========================================================================
    # Factors
    # ==========================================================================

    split = {}
    rows = []
    for record, (stage, source, estimates) in records.items():
        estimate = numpy.array([estimates[name][1] for name in nets])
        if source is None:
            length_g = numpy.array([steiner[name] for name in nets])
            priced_g = length_g * priced_r / length_r
            priced_c = priced_g
        elif record.endswith(", attempt"):
            length_g = numpy.array([route_length[source][name] for name in nets])
            priced_g = matrix(source, "_route_um") @ estimate_cap
            priced_c = estimate
        else:
            length_g = numpy.array([route_length[source][name] for name in nets])
            priced_g = matrix(source, "_route_um") @ estimate_cap
            priced_c = matrix(source, "_um") @ estimate_cap
        factors = {
            "length": length_g / length_r,
            "layer mix": (priced_g / length_g) / (priced_r / length_r),
            "crowding": priced_c / priced_g,
            "value": estimate / priced_c,
            "scatter": priced_r / reference,
        }
        ratio = estimate / reference
        worst = float(numpy.max(numpy.abs(numpy.prod([factors[f] for f in FACTORS], axis=0) / ratio - 1)))
        if worst > 1e-9:
            return result(NAME, False, f"{record}: the factors miss the error by up to {worst:.2e}", args.dir)

        tolerance = TARGETS[stage]["tolerance"]
        errors = {factor: factors[factor] - 1 for factor in FACTORS}
        errors["record"] = ratio - 1
        entry = {name: figures(error, long_mask, tolerance) for name, error in errors.items()}

        bands = []
        for low, high in zip(BANDS_UM, BANDS_UM[1:]):
            mask = (length_r > low) & (length_r <= high)
            if mask.any():
                bands.append((f"{low:g} to {high:g}" if high != math.inf else f"over {low:g}", int(mask.sum()),
                              {name: figures(error[mask], long_mask[mask], tolerance)
                               for name, error in errors.items()}))

        # Short nets by pin count, with the routed wire that the estimate's
        # route lacks and the extracted C over the routed pricing, per pin
        groups = []
        short = length_r <= SHORT_UM
        for low, high in PIN_GROUPS:
            mask = short & (pins >= low) & (pins <= high)
            if mask.any():
                label = f"{low}" if low == high else (f"{low} to {high}" if high < 10 ** 6 else f"{low} or more")
                groups.append((label, int(mask.sum()),
                               {name: figures(error[mask], long_mask[mask], tolerance)
                                for name, error in errors.items()},
                               float(numpy.median((length_r[mask] - length_g[mask]) / pins[mask])),
                               float(numpy.median((reference[mask] - priced_r[mask]) / pins[mask]))))
        split[record] = {"stage": stage, "figures": entry, "bands": bands, "groups": groups}

        for index, name in enumerate(nets):
            rows.append([record, name, pins[index], f"{length_r[index]:.1f}", f"{length_g[index]:.1f}",
                         f"{priced_r[index]:.3f}", f"{priced_g[index]:.3f}", f"{priced_c[index]:.3f}",
                         f"{estimate[index]:.3f}", f"{reference[index]:.3f}",
                         *(f"{factors[factor][index]:.4f}" for factor in FACTORS)])
    write_rows(f"{args.dir}/rc/split.csv",
               ["record", "net", "pins", "routed_um", "route_um", "routed_priced_ff", "route_priced_ff",
                "read_back_priced_ff", "estimate_ff", "extracted_ff", *(f.replace(" ", "_") for f in FACTORS)], rows)

    # ==========================================================================
    # Layers, routed against global route
    # ==========================================================================

    layer_rows = []
    for source, table in by_layer.items():
        for subset, chosen in (("all", nets), ("over 100 um", [name for name in nets if routed_length[name] > LONG_UM])):
            for index, layer in enumerate(layers):
                routed = sum(wires[name]["lengths"].get(layer, 0.0) for name in chosen)
                route = sum(table[name][f"{layer}_route_um"] for name in chosen)
                read_back = sum(table[name][f"{layer}_um"] for name in chosen)
                if routed > 0 or read_back > 0:
                    layer_rows.append([source, subset, layer, len(chosen), f"{routed / 1e3:.1f}", f"{route / 1e3:.1f}",
                                       f"{read_back / 1e3:.1f}", f"{routed / route:.3f}" if route else "",
                                       f"{routed_cap[index]:.4f}" if routed_cap[index] else "",
                                       f"{refits[source][index]:.4f}", f"{cap[layer]:.4f}" if layer in cap else ""])
    write_rows(f"{args.dir}/rc/split_layers.csv",
               ["global_route", "nets", "layer", "count", "routed_mm", "route_mm", "read_back_mm", "routed_per_route",
                "routed_ff_per_um", "refitted_ff_per_um", "table_ff_per_um"], layer_rows)

    # ==========================================================================
    # Report
    # ==========================================================================

    print(f"{len(nets)} nets judged by every record, {len(unsplit)} more without routed or estimated wire; "
          f"{int(long_mask.sum())} over {LONG_UM:g} um")
    print(f"\n{'Record':<26} {'Factor':<10} {'Median':>7} {'Bias':>7} {'Within':>7}")
    for record, entry in split.items():
        for column in COLUMNS:
            item = entry["figures"][column]
            print(f"{record:<26} {column:<10} {100 * item['median']:>6.1f}% {100 * item['bias']:>+6.1f}% "
                  f"{100 * item['share']:>6.1f}%")
    heading = "  ".join(f"{column:>14}" for column in COLUMNS)
    print(f"\nMedian error and bias\n{'Record':<26} {'Routed um':>12} {'Nets':>6}  {heading}")
    for record, entry in split.items():
        for label, count, items in entry["bands"]:
            print(f"{record:<26} {label:>12} {count:>6}  {cells(items)}")
    print(f"\nNets up to {SHORT_UM:g} um by pins, with the routed wire that the estimate's route lacks and the "
          "extracted C over the routed C/um, per pin")
    print(f"{'Record':<26} {'Pins':>9} {'Nets':>6}  {heading}  {'um/pin':>7} {'fF/pin':>7}")
    for record, entry in split.items():
        for label, count, items, length_per_pin, cap_per_pin in entry["groups"]:
            print(f"{record:<26} {label:>9} {count:>6}  {cells(items)}  {length_per_pin:>7.2f} {cap_per_pin:>7.3f}")
    print(f"\n{'Global route':<14} {'Nets':<12} {'Layer':<10} {'Routed mm':>10} {'Route mm':>9} {'Read mm':>8} "
          f"{'Ratio':>6} {'Routed C':>9} {'Refitted':>9} {'Table C':>8}")
    for source, subset, layer, _, routed, route, read_back, ratio, routed_value, refitted, table_value in layer_rows:
        print(f"{source:<14} {subset:<12} {layer:<10} {routed:>10} {route:>9} {read_back:>8} {ratio:>6} "
              f"{routed_value:>9} {refitted:>9} {table_value:>8}")

    grt = split["global route, table"]["figures"]
    text = (f"{args.stage}, {len(nets)} nets; global route median {100 * grt['record']['median']:.1f}% ("
            + ", ".join(f"{factor} {100 * grt[factor]['median']:.1f}%" for factor in FACTORS)
            + f"), {100 * grt['record']['share']:.1f}% over {LONG_UM:g} um within "
            + f"{100 * TARGETS['global route']['tolerance']:g}% ("
            + ", ".join(f"{factor} {100 * grt[factor]['share']:.1f}%" for factor in FACTORS) + ")")
    return result(NAME, True, text, args.dir)


if __name__ == "__main__":
    sys.exit(main())
