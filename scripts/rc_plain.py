#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# rc_plain.py : OpenROAD's own wire estimates against extraction
# ------------------------------------------------------------------------------
# Seen to fail on a table with Metal3 C doubled and on a missing placed DEF
# (OpenROAD's own wire estimates, section 5).
import argparse
import sys

from rc_correlate import judge

NAME = "rc-plain"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placement", required=True, help="OpenROAD's placement estimate (scripts/rc_plain.tcl)")
    parser.add_argument("--global-route", dest="global_route", required=True,
                        help="OpenROAD's global-route estimate (scripts/rc_plain.tcl)")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells, for the tie cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--dir", default="build/own")
    args = parser.parse_args()

    inputs = (
        ("placement, plain", "placement", args.placement, "OpenROAD's placement estimate"),
        ("global route, plain", "global route", args.global_route, "OpenROAD's global-route estimate"),
    )
    return judge(NAME, inputs, args)


if __name__ == "__main__":
    sys.exit(main())
