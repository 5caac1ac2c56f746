#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# design_paths.py : point a copied design.json at its copied sources
# ------------------------------------------------------------------------------

import argparse
import json
import os
import sys


def moved(path, prefix):
    copied = os.path.join(prefix, path)
    if not os.path.exists(copied):
        sys.exit(f"design_paths: {copied} is missing from the copy")
    return copied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # RTL, bench and model move; the specification and flow settings stay
    design["files"] = [moved(path, args.prefix) for path in design["files"]]
    design["bench"]["files"] = [moved(path, args.prefix) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], args.prefix)

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
