#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# assertion_faults.py : clock-gate assertions against broken enables
# ------------------------------------------------------------------------------
"""Each patch under tests/faults breaks one enable term of the low-power RTL
and names, in its first lines, the run that meets the broken term and the
assertion that must fail on it:

    deliberate test bug: ...
    assertion: TEXT       the message of the one assertion that must fail
    run: +test=NAME
"""

import argparse
import csv
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
SOURCE = pathlib.Path("build/lp/src")


def read_header(patch):
    header = {"assertion": None, "run": None, "what": None}
    for line in patch.read_text().splitlines():
        if line.startswith("--- "):
            break
        key, _, value = line.partition(": ")
        if key == "deliberate test bug":
            header["what"] = value
        elif key == "run":
            header["run"] = value.removeprefix("+test=")
        elif key == "assertion":
            header["assertion"] = value
    missing = [key for key in ("what", "assertion", "run") if not header[key]]
    if missing:
        sys.exit(f"{patch}: header lacks {', '.join(missing)}")
    return header


def bench_run(folder, run, log):
    """Simulate one run in folder; return its status, failed messages, verdict and time."""
    command = ["make", "-s", "--no-print-directory", "-C", str(folder), "-f", str(ROOT / "tools/faults.mk"),
               "lp-bench-run", f"LP_BENCH_RUN={run}", f"LP_BENCH_LOG={log.resolve()}"]
    start = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True)
    seconds = time.monotonic() - start
    if result.returncode != 0:
        sys.exit(f"run {run} in {folder} could not start:\n{result.stdout}{result.stderr}")
    status_file = log.with_suffix(".status")
    failed_file = log.with_suffix(".failed")
    if not status_file.exists() or not failed_file.exists():
        sys.exit(f"run {run} in {folder} left no status")
    status = int(status_file.read_text().strip())
    failed = failed_file.read_text().splitlines()
    passed = status == 0 and not failed and "BENCH PASS" in log.read_text()
    return status, failed, passed, seconds


def distinct(messages):
    return list(dict.fromkeys(messages))


def summary(failed):
    return "failed assertions: [" + "; ".join(distinct(failed)) + "]"


def run_in_place(run, out):
    out.mkdir(parents=True, exist_ok=True)
    status, failed, passed, seconds = bench_run(pathlib.Path.cwd(), run, out / f"{run}.log")
    print(summary(failed))
    print(f"run {run}: {'BENCH PASS' if passed else 'failed'}, status {status}, {seconds:.1f} s")
    return 0 if passed else 1


def copy_sources(scratch):
    if scratch.exists():
        shutil.rmtree(scratch)
    (scratch / SOURCE).parent.mkdir(parents=True)
    shutil.copytree(SOURCE, scratch / SOURCE)


def run_patches(patches, out):
    if not (SOURCE / "design.json").exists():
        sys.exit(f"no {SOURCE}/design.json (make lp-source)")
    out.mkdir(parents=True, exist_ok=True)
    headers = {patch: read_header(patch) for patch in patches}
    rows = []
    misses = 0

    # Clean runs
    for run in sorted({header["run"] for header in headers.values()}):
        status, failed, passed, seconds = bench_run(pathlib.Path.cwd(), run, out / f"clean_{run}.log")
        print(f"{'PASS' if passed else 'FAIL'}  clean sources, run {run}: {summary(failed)}, {seconds:.1f} s")
        misses += not passed
        rows.append({"fault": "clean", "run": run, "expected": "", "first": failed[0] if failed else "",
                     "distinct": len(distinct(failed)), "count": len(failed), "seconds": f"{seconds:.1f}",
                     "verdict": "pass" if passed else "fail"})

    # Broken copies
    for patch, header in headers.items():
        name = patch.stem
        scratch = out / "copies" / name
        copy_sources(scratch)
        applied = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", str(scratch)],
                                 stdin=patch.open(), capture_output=True, text=True)
        if applied.returncode != 0:
            print(f"FAIL  {name}: patch does not apply\n{applied.stdout}{applied.stderr}")
            misses += 1
            continue
        status, failed, passed, seconds = bench_run(scratch, header["run"], out / f"{name}.log")
        seen = distinct(failed)
        caught = status != 0 and seen == [header["assertion"]]
        misses += not caught
        print(f"{'PASS' if caught else 'FAIL'}  {name}, run {header['run']}: {summary(failed)}, "
              f"{len(failed)} failures, {seconds:.1f} s")
        rows.append({"fault": name, "run": header["run"], "expected": header["assertion"],
                     "first": failed[0] if failed else "", "distinct": len(seen), "count": len(failed),
                     "seconds": f"{seconds:.1f}", "verdict": "pass" if caught else "fail"})
        shutil.rmtree(scratch)

    with open(out / "results.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"{len(rows) - misses} passed, {misses} failed")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("patches", nargs="*", type=pathlib.Path)
    parser.add_argument("--run", help="simulate this run on the sources in place and print its failed assertions")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/faults"))
    arguments = parser.parse_args()
    if arguments.run:
        return run_in_place(arguments.run, arguments.out)
    if not arguments.patches:
        parser.error("no patches given")
    return run_patches(arguments.patches, arguments.out)


if __name__ == "__main__":
    sys.exit(main())
