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
from rc_data import InputError, routed_nets, same_pins, spef_nets, tie_cells, wire_caps, write_rows

NAME = "rc-correlation"
LONG_UM = 100.0
BANDS_UM = (0.0, 10.0, 30.0, 100.0, 300.0, float("inf"))

# Targets of the flow bring-up: median error, and the share of nets over
# 100 um that must lie within the tolerance.
TARGETS = {
    "placement":    {"median": 0.10, "tolerance": 0.25, "share": 0.90},
    "global route": {"median": 0.05, "tolerance": 0.15, "share": 0.90},
}


def judged(estimates, extracted, wires, ties):
    """Nets that a record judges, and the counts left out.

    A net counts when it is a routed signal net with a driver and a load and
    the estimate gives it the same pins, by name where the estimate names
    them. Placement estimates leave nets
    driven by a tie cell at zero, so such a net is left out where its
    estimate is zero, and counted apart.
    """
    names = []
    skipped = 0
    tied = 0
    for name, (pins, estimate) in estimates.items():
        net = wires.get(name)
        parasitics = extracted.get(name)
        if net is None or net["clock"] or parasitics is None or not same_pins(net, pins):
            skipped += 1
            continue
        if not parasitics["drivers"] or not parasitics["loads"] or parasitics["cap_ff"] <= 0:
            skipped += 1
            continue
        if estimate == 0 and parasitics["driver_cells"] & ties:
            tied += 1
            continue
        names.append(name)
    return names, skipped, tied


def correlate(record, stage, estimates, extracted, wires, ties, folder):
    """Figures of one record."""
    names, skipped, tied = judged(estimates, extracted, wires, ties)
    rows = []
    for name in names:
        estimate = estimates[name][1]
        reference = extracted[name]["cap_ff"]
        length = sum(wires[name]["lengths"].values())
        rows.append((name, length, estimate, reference, (estimate - reference) / reference))
    if not rows:
        raise InputError(f"no {record} estimate matches a routed net")
    slug = record.replace(" ", "_").replace(",", "")
    write_rows(f"{folder}/rc/correlation_{slug}.csv", ["net", "routed_um", "estimate_ff", "extracted_ff", "error"],
               [(name, f"{length:.1f}", f"{estimate:.3f}", f"{reference:.3f}", f"{error:.4f}")
                for name, length, estimate, reference, error in rows])
    target = TARGETS[stage]
    errors = [abs(row[4]) for row in rows]
    long_nets = [row for row in rows if row[1] > LONG_UM]
    within = sum(1 for row in long_nets if abs(row[4]) <= target["tolerance"])
    share = within / len(long_nets) if long_nets else 0.0
    bands = []
    for low, high in zip(BANDS_UM, BANDS_UM[1:]):
        band = [row[4] for row in rows if low < row[1] <= high or (low == 0 and row[1] == 0)]
        if band:
            bands.append((low, high, len(band), statistics.median(abs(e) for e in band), statistics.median(band)))
    figures = {
        "stage": stage,
        "nets": len(rows),
        "skipped": skipped,
        "tied": tied,
        "median": statistics.median(errors),
        "bias": statistics.median(row[4] for row in rows),
        "long": len(long_nets),
        "share": share,
        "bands": bands,
    }
    figures["passed"] = bool(long_nets) and figures["median"] <= target["median"] and share >= target["share"]
    return figures


def names_of(estimates, record, source):
    """The flow's own placement record counts pins without naming them, so
    it takes the names that the estimate of the same placement gives."""
    if record not in estimates or source not in estimates:
        return
    named = estimates[source]
    for net, (pins, estimate) in estimates[record].items():
        if (not isinstance(pins, frozenset) and net in named and isinstance(named[net][0], frozenset)
                and len(named[net][0]) == pins):
            estimates[record][net] = (named[net][0], estimate)


def judge(name, inputs, args):
    """Judges each record of INPUTS (record, stage, estimate, description) against the extraction."""
    try:
        _, _, wires = routed_nets(args.def_file, args.lef)
        extracted = spef_nets(args.spef)
        ties = tie_cells(args.liberty)
        estimates = {record: wire_caps(path, what) for record, stage, path, what in inputs}
        names_of(estimates, "placement, flow", "placement, table")
        records = {record: correlate(record, stage, estimates[record], extracted, wires, ties, args.dir)
                   for record, stage, path, what in inputs}
    except (InputError, OSError) as error:
        return result(name, False, str(error), args.dir)

    print(f"{'Record':<20} {'Nets':>6} {'Ties':>5} {'Median':>7} {'Bias':>7} {'>100um':>7} {'Within':>7}  Target")
    for record, figures in records.items():
        target = TARGETS[figures["stage"]]
        print(f"{record:<20} {figures['nets']:>6} {figures['tied']:>5} {100 * figures['median']:>6.1f}% "
              f"{100 * figures['bias']:>6.1f}% {figures['long']:>7} {100 * figures['share']:>6.1f}%  "
              f"median {100 * target['median']:g}%, {100 * target['share']:g}% within {100 * target['tolerance']:g}%")
    print(f"\n{'Record':<20} {'Routed um':>12} {'Nets':>6} {'Median':>7} {'Bias':>7}")
    for record, figures in records.items():
        for low, high, count, median, bias in figures["bands"]:
            span = f"{low:g} to {high:g}" if high != float("inf") else f"over {low:g}"
            print(f"{record:<20} {span:>12} {count:>6} {100 * median:>6.1f}% {100 * bias:>6.1f}%")

    text = "; ".join(
        f"{record} median {100 * figures['median']:.1f}% (target {100 * TARGETS[figures['stage']]['median']:g}%), "
        f"{100 * figures['share']:.1f}% of {figures['long']} nets over {LONG_UM:g} um within "
        f"{100 * TARGETS[figures['stage']]['tolerance']:g}%"
        for record, figures in records.items())
    return result(name, all(figures["passed"] for figures in records.values()), f"{args.stage}, {text}", args.dir)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placement", required=True, help="the flow's own placement estimate")
    parser.add_argument("--placement-table", dest="placement_table", required=True,
                        help="placement estimated again with the fitted table")
    parser.add_argument("--global-route", dest="global_route", required=True,
                        help="global route estimated again with the fitted table")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells, for the tie cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--dir", default="build/own")
    args = parser.parse_args()

    inputs = (
        ("placement, flow", "placement", args.placement, "the flow's placement estimate"),
        ("placement, table", "placement", args.placement_table, "placement estimate with the fitted table"),
        ("global route, table", "global route", args.global_route, "global-route estimate with the fitted table"),
    )
    return judge(NAME, inputs, args)


if __name__ == "__main__":
    sys.exit(main())
