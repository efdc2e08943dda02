#!/usr/bin/env python3
# ============================================================================
# mutants.py : broken host bridge copies against the spec testbench
# ============================================================================
"""Run tb_hostspec on broken copies of the host bridge.

The variants are those of the host unit benches that touch the bridge, and
a few of this bench's own. The bench already fails some checks on the
unbroken RTL, so a variant counts as caught only when a check that passes on
the unbroken RTL fails on its copy. A variant whose text is not found once,
whose copy does not build, or whose run gives no result line, fails.
"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "tb/unit/host"))
import mutants as host_mutants  # noqa: E402

FLAGS = ["--binary", "--timing", "--assert", "-j", "2", "--timescale", "1ns/1ps", "-Wall",
         "-Wno-UNUSEDSIGNAL", "-Wno-PROCASSINIT", "-Wno-TIMESCALEMOD", "-Wno-BLKSEQ",
         "-Wno-INITIALDLY", "-Wno-SYNCASYNCNET", "-Wno-WIDTHTRUNC",
         "-Wno-WIDTHEXPAND"]

# The register arbiter sits outside host_bridge, so its variant is not run.
# The read table's pipeline variants are caught by its design assertions in
# the host unit bench, whose reads reach those cases, and are not run here.
OUTSIDE_BRIDGE = {"arbiter_fixed_priority", "start_read_ahead_stale", "full_misses_timeout"}

OWN_VARIANTS = [
    ("read_boundary_refused", "host_rx.sv",
     "> 11'd1024;", ">= 11'd1024;"),
    ("timeout_cause_wrong", "host_tx.sv",
     "CAUSE_TIMEOUT     = 8'h07;", "CAUSE_TIMEOUT     = 8'h06;"),
    ("abort_cause_wrong", "host_tx.sv",
     "CAUSE_ABORT       = 8'h04;", "CAUSE_ABORT       = 8'h01;"),
    ("version_unchecked", "host_rx.sv",
     "== ETHERTYPE && in_data[23:16] == 8'h01;", "== ETHERTYPE;"),
]


def variants():
    for name, file, original, broken, bench in host_mutants.VARIANTS:
        if bench == "tb_host" and name not in OUTSIDE_BRIDGE:
            yield name, file, original, broken, host_mutants.EXTRA.get(name, [])
    for name, file, original, broken in OWN_VARIANTS:
        yield name, file, original, broken, []


def build_and_run(folder, changes):
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "rtl").mkdir(parents=True)
    sources = [line.strip() for line in (ROOT / "rtl/host/host.f").read_text().splitlines() if line.strip()]
    for source in sources:
        shutil.copy(ROOT / source, folder / "rtl")
    for file, original, broken in changes:
        path = folder / "rtl" / file
        text = path.read_text()
        if text.count(original) != 1:
            return None, f"text not found once in {file}"
        path.write_text(text.replace(original, broken))
    files = [str(ROOT / "sim/prims/USRMCLK.sv")] + [str(folder / "rtl" / Path(s).name) for s in sources]
    files.append(str(HERE / "tb_hostspec.sv"))
    build = subprocess.run(["verilator", *FLAGS, "--top-module", "tb_hostspec", "-Mdir", str(folder / "obj"),
                            *files], capture_output=True, text=True)
    if build.returncode != 0:
        (folder / "build.log").write_text(build.stdout + build.stderr)
        return None, "copy does not build"
    try:
        result = subprocess.run([str(folder / "obj" / "Vtb_hostspec"), "+seed=1"], capture_output=True,
                                text=True, timeout=900)
        output = result.stdout
    except subprocess.TimeoutExpired:
        return None, "time-out"
    (folder / "run.log").write_text(output)
    if not re.search(r"^(PASS|FAIL) ", output, re.M):
        return None, "no result line"
    failed = set(re.findall(r"^CHECK (\S+) +FAIL", output, re.M))
    return failed, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build/unit-hostspec/mutants"))
    parser.add_argument("--only", action="append", help="run this variant only")
    args = parser.parse_args()
    work = Path(args.work)

    baseline, problem = build_and_run(work / "baseline", [])
    if problem:
        sys.exit(f"error: unbroken copy: {problem}")
    print(f"{'baseline':<32} fails {' '.join(sorted(baseline)) or 'nothing'}")

    missed = 0
    for name, file, original, broken, extra in variants():
        if args.only and name not in args.only:
            continue
        failed, problem = build_and_run(work / name, [(file, original, broken), *extra])
        if problem is None:
            new = sorted(failed - baseline)
            problem = "escaped" if not new else None
        print(f"{name:<32} {'caught by ' + ' '.join(new) if problem is None else problem}")
        if problem is not None:
            missed += 1
    if missed:
        sys.exit(f"error: {missed} variants not caught")


if __name__ == "__main__":
    main()
