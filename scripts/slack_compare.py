#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# slack_compare.py : post-CTS against routed slack by endpoint
# ------------------------------------------------------------------------------
# Seen to fail on a routed table with one endpoint's slack made negative and on
# a physical plan without its clock tree margins (Own sign-off checks, section 3).
import argparse
import csv
import os
import re
import statistics
import sys

from own_verdict import result

NAME = "slack-compare"


def margins(plan, section=None):
    """Clock-tree setup and hold margins and the allowed WNS shift, from the plan's stage margins."""
    with open(plan) as handle:
        text = handle.read()
    if section:
        heading = re.search(rf"^{re.escape(section)} .*$", text, re.M)
        if not heading:
            raise ValueError(f"{plan} has no section {section}")
        text = text[heading.start():]
    tree = re.search(r"^Clock tree\s+([\d.]+) ns\s+([\d.]+) ns", text, re.M)
    shift = re.search(r"^Route, extracted\s+.*within ([\d.]+) ns of post-CTS", text, re.M)
    if not tree or not shift:
        raise ValueError(f"{plan} gives no clock-tree margins or routed WNS rule in its stage margins")
    return float(tree.group(1)), float(tree.group(2)), float(shift.group(1))


def slacks(path):
    if not os.path.exists(path):
        raise ValueError(f"no endpoint slacks {path}")
    table = {}
    with open(path) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["endpoint", "slack_ns"]:
            raise ValueError(f"{path} does not have the columns endpoint and slack_ns")
        for row in reader:
            try:
                table[row["endpoint"]] = float(row["slack_ns"])
            except ValueError:
                raise ValueError(f"{path}: cannot read the slack of {row['endpoint']}") from None
    if not table:
        raise ValueError(f"{path} holds no endpoint")
    return table


def compare(check, margin, before, after, folder):
    """Endpoints that met the margin after the tree and fail or vanish once routed."""
    failing = []
    missing = []
    rows = []
    for endpoint, slack in sorted(before.items(), key=lambda item: item[1]):
        routed = after.get(endpoint)
        rows.append((endpoint, f"{slack:.4f}", "" if routed is None else f"{routed:.4f}",
                     "" if routed is None else f"{routed - slack:.4f}"))
        if slack < margin:
            continue
        if routed is None:
            missing.append(endpoint)
        elif routed < 0:
            failing.append((endpoint, slack, routed))
    with open(f"{folder}/slack/{check}_by_endpoint.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["endpoint", "post_cts_ns", "routed_ns", "change_ns"])
        writer.writerows(rows)
    changes = [after[endpoint] - slack for endpoint, slack in before.items() if endpoint in after]
    return failing, missing, changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True, help="physical plan with the stage margins")
    parser.add_argument("--plan-section", help="section of the plan whose stage margins apply (a product of its own)")
    parser.add_argument("--cts-setup", required=True)
    parser.add_argument("--routed-setup", required=True)
    parser.add_argument("--cts-hold", required=True)
    parser.add_argument("--routed-hold", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--dir", default="build/own")
    parser.add_argument("--removed", help="cells that an ECO removed, one name a line")
    args = parser.parse_args()

    try:
        setup_margin, hold_margin, shift_limit = margins(args.plan, args.plan_section)
        tables = {name: slacks(path) for name, path in (
            ("cts setup", args.cts_setup), ("routed setup", args.routed_setup),
            ("cts hold", args.cts_hold), ("routed hold", args.routed_hold))}
    except (ValueError, OSError) as error:
        return result(NAME, False, str(error), args.dir)
    os.makedirs(f"{args.dir}/slack", exist_ok=True)

    # Endpoints of cells that an ECO removed are set aside, and only those
    removed = set()
    if args.removed:
        try:
            with open(args.removed) as handle:
                removed = {line.strip().replace("\\", "") for line in handle if line.strip()}
        except OSError as error:
            return result(NAME, False, str(error), args.dir)
    cell_of = lambda endpoint: endpoint.rsplit("/", 1)[0].replace("\\", "")
    still_timed = sorted({cell_of(endpoint) for name in ("routed setup", "routed hold")
                          for endpoint in tables[name] if cell_of(endpoint) in removed})
    if still_timed:
        return result(NAME, False, f"cells listed as removed are still timed: {', '.join(still_timed[:5])}", args.dir)
    set_aside = 0
    for name in ("cts setup", "cts hold"):
        for endpoint in [endpoint for endpoint in tables[name] if cell_of(endpoint) in removed]:
            del tables[name][endpoint]
            set_aside += 1

    wns_cts = min(tables["cts setup"].values())
    wns_routed = min(tables["routed setup"].values())
    setup_failing, setup_missing, setup_changes = compare(
        "setup", setup_margin, tables["cts setup"], tables["routed setup"], args.dir)
    hold_failing, hold_missing, hold_changes = compare(
        "hold", hold_margin, tables["cts hold"], tables["routed hold"], args.dir)

    for check, failing in (("setup", setup_failing), ("hold", hold_failing)):
        for endpoint, before, after in sorted(failing, key=lambda item: item[2])[:20]:
            print(f"{check}: {endpoint} met {before:.3f} ns after the tree and has {after:.3f} ns routed")
    for check, missing in (("setup", setup_missing), ("hold", hold_missing)):
        for endpoint in missing[:20]:
            print(f"{check}: {endpoint} is not timed in the routed block")
    print(f"setup change by endpoint: median {statistics.median(setup_changes):+.3f} ns, "
          f"worst {min(setup_changes):+.3f} ns over {len(setup_changes)} endpoints")
    print(f"hold change by endpoint: median {statistics.median(hold_changes):+.3f} ns, "
          f"worst {min(hold_changes):+.3f} ns over {len(hold_changes)} endpoints")

    shift = wns_routed - wns_cts
    passed = (abs(shift) <= shift_limit and not setup_failing and not hold_failing
              and not setup_missing and not hold_missing)
    text = (f"{args.stage}, WNS post-CTS {wns_cts:.3f} ns, routed {wns_routed:.3f} ns "
            f"(shift {shift:+.3f}, limit {shift_limit:g}); "
            f"{len(setup_failing)} setup and {len(hold_failing)} hold endpoints fail routed after meeting "
            f"{setup_margin:g} and {hold_margin:g} ns post-CTS")
    if setup_missing or hold_missing:
        text += f"; {len(setup_missing) + len(hold_missing)} such endpoints not timed once routed"
    if removed:
        text += f"; {set_aside} endpoints of {len(removed)} cells removed by the ECO set aside"
    return result(NAME, passed, text, args.dir)


if __name__ == "__main__":
    sys.exit(main())
