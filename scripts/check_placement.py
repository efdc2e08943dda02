#!/usr/bin/env python3
# ============================================================================
# check_placement.py : routed cells against their placement regions
# ============================================================================

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_regions  # noqa: E402

RE_BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def region_of(name, prefixes):
    for prefix, region in prefixes:
        if name.startswith(prefix):
            return region
    return None


def inside(x, y, rectangles):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rectangles)


def check(routed, regions):
    """Cell counts of every region and the list of faults found."""
    modules = routed.get("modules", {})
    if len(modules) != 1:
        raise gen_regions.RegionError(f"the routed netlist holds {len(modules)} modules, not one")
    cells = next(iter(modules.values())).get("cells", {})
    if not cells:
        raise gen_regions.RegionError("the routed netlist holds no cell")

    prefixes = sorted(((p, name) for name, r in regions.items() for p in r["prefixes"]),
                      key=lambda item: -len(item[0]))
    counts = Counter()
    ebr = Counter()
    faults = []
    for name, cell in cells.items():
        if cell.get("type") not in gen_regions.PLACED_TYPES:
            continue
        region = region_of(name, prefixes)
        if region is None:
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = RE_BEL.match(bel)
        if not match:
            faults.append(f"{region}: {name} is not placed")
            continue
        x, y = int(match[1]), int(match[2])
        counts[region] += 1
        if cell["type"] == "DP16KD":
            ebr[region] += 1
            if not inside(x, y, regions[region]["rectangles"]):
                faults.append(f"{region}: EBR {name} at X{x}/Y{y} lies outside the band of its region")
        elif not inside(x, y, regions[region]["rectangles"]):
            faults.append(f"{region}: {name} at X{x}/Y{y} lies outside its region")
    if not counts:
        raise gen_regions.RegionError("no placed cell belongs to any region")
    return counts, ebr, faults


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check every routed cell of a region against its rectangles.")
    parser.add_argument("routed", help="routed.json of nextpnr, or the folder holding it")
    parser.add_argument("--table", default=str(gen_regions.TABLE))
    parser.add_argument("--units", default=str(gen_regions.UNITS))
    parser.add_argument("--out", help="report file, written as well as printed")
    args = parser.parse_args(argv)

    path = Path(args.routed)
    if path.is_dir():
        path = path / "routed.json"
    try:
        regions = gen_regions.read_table(args.table, gen_regions.read_units(args.units))
        counts, ebr, faults = check(json.loads(path.read_text()), regions)
    except (gen_regions.RegionError, OSError, ValueError) as error:
        print(f"check_placement: {error}", file=sys.stderr)
        return 1

    lines = [f"{'region':<12} {'cells':>7} {'ebr':>5}"]
    lines += [f"{name:<12} {counts[name]:>7} {ebr[name]:>5}" for name in regions]
    shown = faults[:40]
    lines += [f"FAIL {fault}" for fault in shown]
    if len(faults) > len(shown):
        lines.append(f"FAIL ... and {len(faults) - len(shown)} more cells outside their regions")
    lines.append(f"placement: {'failed' if faults else 'passed'}, {sum(counts.values())} cells in "
                 f"{len(regions)} regions, {len(faults)} outside")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
