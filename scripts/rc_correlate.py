#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# rc_correlate.py : estimated against extracted wire capacitance
# ------------------------------------------------------------------------------
# Seen to fail on a missing global route and on a table whose every estimate
# was scaled by 1.3 (Own sign-off checks, section 3).
import argparse
import statistics
import sys

from own_verdict import result
from rc_data import InputError, routed_nets, spef_nets, wire_caps, write_rows

NAME = "rc-correlation"
LONG_UM = 100.0

# Targets of the flow bring-up: median error, and the share of nets over
# 100 um that must lie within the tolerance.
TARGETS = {
    "placement":    {"median": 0.10, "tolerance": 0.25, "share": 0.90},
    "global route": {"median": 0.05, "tolerance": 0.15, "share": 0.90},
}


def correlate(stage, estimates, extracted, wires, folder):
    """Figures of one record; nets whose pins changed since the estimate are left out."""
    rows = []
    skipped = 0
    for name, (pins, estimate) in estimates.items():
        net = wires.get(name)
        if net is None or net["clock"] or name not in extracted or net["pins"] != pins:
            skipped += 1
            continue
        reference = extracted[name]["cap_ff"]
        if reference <= 0:
            skipped += 1
            continue
        length = sum(net["lengths"].values())
        rows.append((name, length, estimate, reference, (estimate - reference) / reference))
    if not rows:
        raise InputError(f"no {stage} estimate matches a routed net")
    slug = stage.replace(" ", "_")
    write_rows(f"{folder}/rc/correlation_{slug}.csv", ["net", "routed_um", "estimate_ff", "extracted_ff", "error"],
               [(name, f"{length:.1f}", f"{estimate:.3f}", f"{reference:.3f}", f"{error:.4f}")
                for name, length, estimate, reference, error in rows])
    target = TARGETS[stage]
    errors = [abs(row[4]) for row in rows]
    long_nets = [row for row in rows if row[1] > LONG_UM]
    within = sum(1 for row in long_nets if abs(row[4]) <= target["tolerance"])
    share = within / len(long_nets) if long_nets else 0.0
    figures = {
        "nets": len(rows),
        "skipped": skipped,
        "median": statistics.median(errors),
        "bias": statistics.median(row[4] for row in rows),
        "long": len(long_nets),
        "share": share,
    }
    figures["passed"] = bool(long_nets) and figures["median"] <= target["median"] and share >= target["share"]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placement", required=True, help="wire capacitance estimated at placement")
    parser.add_argument("--global-route", dest="global_route", required=True, help="the same at global route")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--dir", default="build/own")
    args = parser.parse_args()

    try:
        _, _, wires = routed_nets(args.def_file, args.lef)
        extracted = spef_nets(args.spef)
        records = {
            "placement": correlate("placement", wire_caps(args.placement, "placement estimate"),
                                   extracted, wires, args.dir),
            "global route": correlate("global route", wire_caps(args.global_route, "global-route estimate"),
                                      extracted, wires, args.dir),
        }
    except (InputError, OSError) as error:
        return result(NAME, False, str(error), args.dir)

    print(f"{'Record':<14} {'Nets':>7} {'Median':>8} {'Bias':>8} {'>100um':>7} {'Within':>8}  Target")
    for stage, figures in records.items():
        target = TARGETS[stage]
        print(f"{stage:<14} {figures['nets']:>7} {100 * figures['median']:>7.1f}% {100 * figures['bias']:>7.1f}% "
              f"{figures['long']:>7} {100 * figures['share']:>7.1f}%  median {100 * target['median']:g}%, "
              f"{100 * target['share']:g}% within {100 * target['tolerance']:g}%")
    text = "; ".join(
        f"{stage} median {100 * figures['median']:.1f}% (target {100 * TARGETS[stage]['median']:g}%), "
        f"{100 * figures['share']:.1f}% of {figures['long']} nets over {LONG_UM:g} um within "
        f"{100 * TARGETS[stage]['tolerance']:g}%"
        for stage, figures in records.items())
    return result(NAME, all(figures["passed"] for figures in records.values()), f"{args.stage}, {text}", args.dir)


if __name__ == "__main__":
    sys.exit(main())
