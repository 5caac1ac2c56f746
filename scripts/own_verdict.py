#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# own_verdict.py : PASS or FAIL line of an own check
# ------------------------------------------------------------------------------
# Used on its own for a simulation log, or imported by the other checks.
import argparse
import os
import sys


def result(name, passed, text, folder="build/own"):
    """Prints the verdict, writes it to FOLDER/NAME.txt and returns the exit code."""
    line = f"{'PASS' if passed else 'FAIL'} {name}: {text}"
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, f"{name}.txt"), "w") as handle:
        handle.write(line + "\n")
    print(line)
    return 0 if passed else 1


def from_log(log, status, marker):
    """Reads a simulation's exit status and its one PASS or FAIL line."""
    if not os.path.exists(status):
        return False, f"the simulation left no exit status ({status})"
    with open(status) as handle:
        code = handle.read().strip()
    if not os.path.exists(log):
        return False, f"no log {log}"
    with open(log, errors="replace") as handle:
        lines = [line.strip() for line in handle]
    passes = [line for line in lines if line.startswith(f"{marker} PASS:")]
    fails = [line for line in lines if line.startswith(f"{marker} FAIL:")]
    if fails:
        return False, fails[0].split(":", 1)[1].strip() + f" (see {log})"
    if len(passes) != 1:
        return False, f"no {marker} PASS line in {log}, simulator exit {code}"
    if code != "0":
        return False, f"simulator exit {code} after its PASS line (see {log})"
    return True, passes[0].split(":", 1)[1].strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--fail", help="fail with this message")
    parser.add_argument("--log")
    parser.add_argument("--status")
    parser.add_argument("--marker")
    parser.add_argument("--stage", default="")
    parser.add_argument("--dir", default="build/own")
    args = parser.parse_args()

    if args.fail is not None:
        return result(args.name, False, args.fail, args.dir)
    if not (args.log and args.status and args.marker):
        return result(args.name, False, "own_verdict.py needs --log, --status and --marker", args.dir)
    passed, text = from_log(args.log, args.status, args.marker)
    if args.stage:
        text = f"{args.stage}, {text}"
    return result(args.name, passed, text, args.dir)


if __name__ == "__main__":
    sys.exit(main())
