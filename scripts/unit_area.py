#!/usr/bin/env python3
# ============================================================================
# unit_area.py : sites and EBR of each unit of a link against its budget
# ============================================================================
# Sites are LUT4 plus two per CCU2C plus eight per DPR16X4 of a flattened
# synth_ecp5 -nowidelut run of the unit alone. With --hierarchy the unit is
# also synthesized with its hierarchy kept and every module's share listed.

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WEIGHTS = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 8}


def read_table(path):
    units = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) < 3 or not fields[1].isdigit():
            sys.exit(f"error: {path}:{number}: cannot parse '{line}'")
        name, budget, tops = fields[0], int(fields[1]), fields[2:]
        units.append((name, budget, tops))
    return units


def cell_counts(stat_json, module):
    modules = stat_json.get("modules", {})
    key = module if module in modules else "\\" + module
    if key not in modules:
        sys.exit(f"error: module {module} missing from the statistics")
    return modules[key].get("num_cells_by_type", {})


def sites(cells):
    return sum(count * WEIGHTS.get(kind, 0) for kind, count in cells.items())


def synthesize(top, params, work, flatten):
    work.mkdir(parents=True, exist_ok=True)
    stat = work / "stat.json"
    option = "" if flatten else " -noflatten"
    keep = "" if flatten else " --best-effort-hierarchy"
    cells_bb = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                              check=True).stdout.strip() + "/ecp5/cells_bb.v"
    script = (f"read_slang -v {cells_bb} -f {ROOT}/rtl/files.f --top {top}{keep} {params}; "
              f"synth_ecp5 -top {top} -nowidelut{option}; tee -q -o {stat} stat -json")
    log = work / "yosys.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], cwd=ROOT,
                            env={"PATH": "/usr/local/bin:/usr/bin:/bin", "TMPDIR": "/tmp"})
    if result.returncode != 0 or not stat.exists():
        sys.exit(f"error: synthesis of {top} failed, see {log}")
    return json.loads(stat.read_text())


def measure(top, params, work):
    stat = synthesize(top, params, work / top, True)
    cells = cell_counts(stat, top)
    return sites(cells), cells.get("DP16KD", 0)


def hierarchy(top, params, work):
    stat = synthesize(top, params, work / (top + "-hier"), False)
    rows = []
    for name, module in stat.get("modules", {}).items():
        cells = module.get("num_cells_by_type", {})
        rows.append((sites(cells), cells.get("DP16KD", 0), name.lstrip("\\")))
    return sorted(rows, reverse=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default=str(ROOT / "flow/area_units.txt"))
    parser.add_argument("--work", default=str(ROOT / "build/area"))
    parser.add_argument("--unit", action="append", help="measure this unit only")
    parser.add_argument("--params", default="", help="read_slang options, such as -G BRINGUP=0")
    parser.add_argument("--hierarchy", action="store_true", help="list each module's share")
    parser.add_argument("--rows", type=int, default=25, help="modules listed a unit")
    parser.add_argument("--check", action="store_true", help="fail when a unit is over its budget")
    args = parser.parse_args()

    units = read_table(args.table)
    known = {name for name, _, _ in units}
    for name in args.unit or []:
        if name not in known:
            sys.exit(f"error: unit {name} is not in {args.table}")

    work = Path(args.work)
    over = []
    total_sites = total_budget = 0
    print(f"{'unit':<12} {'sites':>7} {'budget':>7} {'EBR':>4}")
    for name, budget, tops in units:
        if args.unit and name not in args.unit:
            continue
        unit_sites = unit_ebr = 0
        for top in tops:
            top_sites, top_ebr = measure(top, args.params, work)
            unit_sites += top_sites
            unit_ebr += top_ebr
        total_sites += unit_sites
        total_budget += budget
        mark = "" if unit_sites <= budget else "  over"
        print(f"{name:<12} {unit_sites:>7,} {budget:>7,} {unit_ebr:>4}{mark}")
        if unit_sites > budget:
            over.append(name)
        if args.hierarchy:
            for top in tops:
                for module_sites, module_ebr, module in hierarchy(top, args.params, work)[:args.rows]:
                    print(f"    {module:<40} {module_sites:>7,} {module_ebr:>4}")
    print(f"{'total':<12} {total_sites:>7,} {total_budget:>7,}")
    if args.check and over:
        sys.exit(f"error: over budget: {' '.join(over)}")


if __name__ == "__main__":
    main()
