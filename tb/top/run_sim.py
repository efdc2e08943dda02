#!/usr/bin/env python3
# ============================================================================
# run_sim.py : run one testbench suite and summarize it
# ============================================================================

import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
SIMULATED = re.compile(r"simulated (\d+) us")
VERDICT = re.compile(r"^\s*\d+ (PASS|FAIL) (.*)$")


IMAGES = ("product", "bringup", "traffic")


def read_list(path, suite):
    runs = []
    for raw in Path(path).read_text().splitlines():
        line = raw.split("#")[0].split()
        if not line:
            continue
        if len(line) < 4 or line[1] not in IMAGES:
            raise SystemExit(f"run_sim.py: {path}: unparsed line: {raw}")
        if line[0] == suite:
            runs.append((line[1], line[2], line[3], line[4:]))
    if not runs:
        raise SystemExit(f"run_sim.py: {path} has no runs for suite {suite}")
    return runs


def run_one(binaries, folder, coverage, image, name, tests, plusargs):
    binary = binaries[image]
    log = folder / f"{name}.log"
    # A failed assertion in the design does not stop the run, so the later
    # tests still run and the coverage is written. Each one is counted below.
    command = [str(binary), f"+tests={tests}", "+verilator+error+limit+1000", *plusargs]
    if coverage:
        command.append(f"+verilator+coverage+file+{folder / name}.dat")
    start = time.monotonic()
    with log.open("w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    wall = time.monotonic() - start
    text = log.read_text()
    passed = failed = None
    simulated = None
    verdicts = []
    first_error = None
    assertions = []
    for line in text.splitlines():
        if first_error is None and line.startswith("%Error"):
            first_error = line.strip()
        if "%Error" in line and "Assertion failed" in line and "tb_rootcard.finish" not in line:
            assertions.append(line.strip())
        match = SUMMARY.match(line)
        if match:
            passed, failed = int(match.group(1)), int(match.group(2))
        match = SIMULATED.search(line)
        if match:
            simulated = int(match.group(1))
        match = VERDICT.match(line)
        if match:
            verdicts.append((match.group(1), match.group(2)))
    if assertions:
        verdicts.append(("FAIL", f"{len(assertions)} design assertions, the first: {assertions[0]}"))
    return dict(name=name, status=status, wall=wall, passed=passed, failed=failed,
                simulated=simulated, verdicts=verdicts, log=log, first_error=first_error,
                assertions=len(assertions))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", action="append", required=True, metavar="IMAGE=PATH",
                        help="testbench binary of one image, product, bringup or traffic")
    parser.add_argument("--list", required=True)
    parser.add_argument("--suite", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--coverage", action="store_true")
    args = parser.parse_args()

    binaries = {}
    for option in args.binary:
        image, _, path = option.partition("=")
        if image not in IMAGES or not path:
            raise SystemExit(f"run_sim.py: --binary {option}: expected IMAGE=PATH, IMAGE one of {IMAGES}")
        binaries[image] = Path(path)
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    runs = read_list(args.list, args.suite)
    for image, name, _, _ in runs:
        if image not in binaries:
            raise SystemExit(f"run_sim.py: run {name} needs the {image} image, which no --binary names")
        if not binaries[image].is_file():
            raise SystemExit(f"run_sim.py: {binaries[image]} is missing")

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: run_one(binaries, folder, args.coverage, *run), runs))

    total_passed = total_failed = 0
    lines = []
    for result in results:
        # A run that crashed or never printed its summary counts as a failure
        if result["passed"] is None or (result["status"] != 0 and not result["failed"]):
            result["failed"] = (result["failed"] or 0) + 1
            result["passed"] = result["passed"] or 0
            result["verdicts"].append(("FAIL", f"run {result['name']} ended without a summary "
                                                f"(exit status {result['status']}): "
                                                f"{result['first_error'] or 'no error message'}"))
        if result["assertions"]:
            result["failed"] += 1
        total_passed += result["passed"]
        total_failed += result["failed"]
        speed = ""
        if result["simulated"]:
            speed = f", {result['simulated']} us simulated, {result['simulated'] / result['wall']:.1f} us/s"
        lines.append(f"run {result['name']}: {result['passed']} passed, {result['failed']} failed, "
                     f"{result['wall']:.0f} s wall{speed} ({result['log']})")
        for verdict, name in result["verdicts"]:
            lines.append(f"  {verdict} {name}")
    lines.append(f"{total_passed} passed, {total_failed} failed")
    report = "\n".join(lines) + "\n"
    (folder / "summary.txt").write_text(report)
    sys.stdout.write(report)
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main())
