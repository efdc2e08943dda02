#!/usr/bin/env python3
# ============================================================================
# check_units.py : units present and absent in a synthesized netlist
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

# Instance paths of the product image
PRESENT = {
    "crossbar": "g_shared.u_crossbar",
    "mac": "g_shared.u_mac",
    "host bridge": "g_shared.u_host_bridge",
    "flash controller": "g_shared.u_flash",
    "statistics": "g_shared.u_stats",
}
ABSENT = {
    "traffic port": "u_traffic",
}
# A cell whose source attribute names one of these files belongs to that unit,
# which catches the cells that synthesis renamed without their path
ABSENT_SOURCES = {
    "traffic port": "traffic_port.sv",
}


class CheckError(Exception):
    pass


def cell_path(name, cell):
    # Flattening keeps each cell's instance path in hdlname, space separated
    hdlname = cell.get("attributes", {}).get("hdlname")
    if isinstance(hdlname, str) and hdlname:
        return ".".join(hdlname.split())
    return name


def under(path, instance):
    parts = path.split(".")
    wanted = instance.split(".")
    for start in range(len(parts) - len(wanted) + 1):
        if parts[start:start + len(wanted)] == wanted:
            return True
    return False


def check(netlist, top, present=PRESENT, absent=ABSENT, absent_sources=ABSENT_SOURCES):
    modules = netlist.get("modules")
    if not isinstance(modules, dict):
        raise CheckError("the netlist has no modules")
    if top not in modules:
        raise CheckError(f"module {top} is not in the netlist")
    cells = modules[top].get("cells")
    if not isinstance(cells, dict) or not cells:
        raise CheckError(f"module {top} has no cells")

    found = {unit: 0 for unit in present}
    stray = {unit: [] for unit in absent}
    for name, cell in cells.items():
        # Scope records stay behind for an instance that left no logic
        if cell.get("type") == "$scopeinfo":
            continue
        path = cell_path(name, cell)
        source = str(cell.get("attributes", {}).get("src", ""))
        for unit, instance in present.items():
            if path.startswith(instance + ".") or under(path, instance):
                found[unit] += 1
        for unit, instance in absent.items():
            if under(path, instance) or (unit in absent_sources and absent_sources[unit] in source):
                stray[unit].append(path)

    faults = []
    for unit, count in found.items():
        if count == 0:
            faults.append(f"no cell of the {unit} ({present[unit]})")
    for unit, paths in stray.items():
        if paths:
            faults.append(f"{len(paths)} cells of a {unit}, first {paths[0]}")
    return found, stray, faults


def main():
    parser = argparse.ArgumentParser(description="units present and absent in a netlist")
    parser.add_argument("netlist", type=Path, help="Yosys JSON netlist")
    parser.add_argument("--top", default="rootcard_top")
    parser.add_argument("--out", type=Path, help="report file")
    args = parser.parse_args()

    try:
        netlist = json.loads(args.netlist.read_text())
        found, stray, faults = check(netlist, args.top)
    except (OSError, ValueError, CheckError) as error:
        sys.exit(f"check_units.py: error: {args.netlist}: {error}")

    lines = [f"{unit:<18} {count:>8} cells" for unit, count in found.items()]
    lines += [f"{unit:<18} {len(paths):>8} cells (must be 0)" for unit, paths in stray.items()]
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("units: " + ("FAIL" if faults else "pass"))
    report = "\n".join(lines) + "\n"
    if args.out:
        args.out.write_text(report)
    print(report, end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
