#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# def_splice.py : changed nets of a metal-only ECO into the routed DEF
# ------------------------------------------------------------------------------
"""Write the patched DEF of a metal-only ECO.

Each net listed in the changed-nets file (name, then its edits) takes its
whole statement from the ECO's DEF, and every other byte of the routed DEF
is copied as it stands. A new net goes before the first net whose name
sorts after its own, where the DEF writer puts it, so that the patched DEF
equals the one that the flow writes back from its database.
"""
import argparse
import collections
import re
import sys


def read_lines(path):
    # latin-1 and newline="" keep every byte and line end as read
    with open(path, encoding="latin-1", newline="") as handle:
        return handle.readlines()


def section(lines, keyword):
    start = next((i for i, line in enumerate(lines) if re.match(rf"{keyword} \d+ ;", line)), None)
    if start is None:
        sys.exit(f"def_splice: no {keyword} section")
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {keyword}"))
    return start, end


def normalized(lines, keyword):
    return [" ".join(line.split()) for line in lines[slice(*section(lines, keyword))]]


def plain(name):
    # Readers differ in keeping the DEF's escapes in names
    return name.replace("\\", "")


def statements(lines, start, end):
    """Name to (first, last + 1) line index of each statement in a section."""
    found = {}
    first = None
    for index in range(start + 1, end + 1):
        if index == end or lines[index].startswith("    - "):
            if first is not None:
                found[plain(lines[first].split()[1])] = (first, index)
            first = index
    return found


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--eco-def", required=True, help="DEF written by the ECO script")
    parser.add_argument("--nets", required=True, help="changed nets file of the ECO script")
    parser.add_argument("--out", required=True, help="patched DEF")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    routed = read_lines(arguments.def_file)
    eco = read_lines(arguments.eco_def)
    with open(arguments.nets) as handle:
        rows = [line.split() for line in handle if line.strip()]
    changed = [[plain(name), *edits] for name, *edits in rows]

    # Same cells in the same places
    if normalized(routed, "COMPONENTS") != normalized(eco, "COMPONENTS"):
        sys.exit("def_splice: the ECO's DEF has other COMPONENTS than the routed DEF")

    start, end = section(routed, "NETS")
    routed_nets = statements(routed, start, end)
    eco_nets = statements(eco, *section(eco, "NETS"))

    new_nets = [name for name, *edits in changed if "new" in edits]
    replaced = {}
    added = collections.defaultdict(list)
    for name, *edits in changed:
        if name not in eco_nets:
            sys.exit(f"def_splice: net {name} is missing from the ECO's DEF")
        text = eco[slice(*eco_nets[name])]
        if name in new_nets:
            if name in routed_nets:
                sys.exit(f"def_splice: new net {name} is already in the routed DEF")
            written = text[0].split()[1]
            following = [first for first, _ in routed_nets.values() if routed[first].split()[1] > written]
            added[min(following, default=end)].append((written, text))
        elif name in routed_nets:
            replaced[routed_nets[name][0]] = (routed_nets[name][1], text)
        else:
            sys.exit(f"def_splice: net {name} is missing from the routed DEF")

    count = int(routed[start].split()[1]) + len(new_nets)
    patched = routed[:start]
    patched.append(re.sub(r"\d+", str(count), routed[start], count=1))
    skip_to = start + 1
    for index in range(start + 1, end + 1):
        for _, text in sorted(added.get(index, [])):
            patched.extend(text)
        if index < skip_to or index == end:
            continue
        if index in replaced:
            skip_to, text = replaced[index]
            patched.extend(text)
        else:
            patched.append(routed[index])
    patched.extend(routed[end:])

    with open(arguments.out, "w", encoding="latin-1", newline="") as handle:
        handle.writelines(patched)
    print(f"def_splice: {len(replaced)} nets replaced, {len(new_nets)} added, NETS {count}")


if __name__ == "__main__":
    main()
