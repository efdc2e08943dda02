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


def bind(cells, regions):
    """Region of every bound cell, by the rules of the pre-place script."""
    prefixes = sorted(((p, name) for name, r in regions.items() for p in r["prefixes"]),
                      key=lambda item: -len(item[0]))
    bound = {}
    for name, cell in cells.items():
        if cell.get("type") in gen_regions.PLACED_TYPES:
            region = region_of(name, prefixes)
            if region is not None:
                bound[name] = region

    pins = {}
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if isinstance(bit, int):
                    pins.setdefault(bit, []).append((name, port, cell.get("port_directions", {}).get(port)))

    # Packer-made cells take the region of most of their neighbours
    packer_cells = [name for name, cell in cells.items()
                    if cell.get("type") in gen_regions.PLACED_TYPES and name not in bound and name.startswith("$nextpnr")]
    for _ in range(4):
        found = {}
        for name in packer_cells:
            if name in bound:
                continue
            votes = Counter()
            for bits in cells[name].get("connections", {}).values():
                for bit in bits:
                    refs = pins.get(bit, []) if isinstance(bit, int) else []
                    if len(refs) > 32:
                        continue
                    for other, _, _ in refs:
                        if other != name and other in bound:
                            votes[bound[other]] += 1
            if votes:
                found[name] = max(sorted(votes), key=lambda region: votes[region])
        if not found:
            break
        bound.update(found)

    # A carry chain takes the region of most of its bound cells
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for name, cell in cells.items():
        if cell.get("type") != "TRELLIS_COMB":
            continue
        for bit in cell.get("connections", {}).get("FCO", []):
            for other, port, _ in pins.get(bit, []) if isinstance(bit, int) else []:
                if port == "FCI" and other != name and cells[other].get("type") == "TRELLIS_COMB":
                    parent.setdefault(name, name)
                    parent.setdefault(other, other)
                    parent[root(other)] = root(name)
    chains = {}
    for name in parent:
        chains.setdefault(root(name), []).append(name)
    for members in chains.values():
        votes = Counter(bound[name] for name in members if name in bound)
        region = max(sorted(votes), key=lambda item: votes[item]) if votes else None
        for name in members:
            if region is None:
                bound.pop(name, None)
            else:
                bound[name] = region

    # A flip-flop fed on DI takes the region of its LUT
    for name, cell in cells.items():
        if cell.get("type") != "TRELLIS_FF":
            continue
        for bit in cell.get("connections", {}).get("DI", []):
            drivers = [(other, port) for other, port, direction in pins.get(bit, []) if direction == "output"]
            if not drivers or cells[drivers[0][0]].get("type") != "TRELLIS_COMB":
                continue
            lut_region = bound.get(drivers[0][0])
            if lut_region is None:
                bound.pop(name, None)
            else:
                bound[name] = lut_region
    return bound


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

    bound = bind(cells, regions)
    occupied = {region: regions[region]["rectangles"] for region in set(bound.values())}
    counts = Counter()
    ebr = Counter()
    faults = []
    for name, cell in cells.items():
        region = bound.get(name)
        if region is None:
            # A cell of no region must keep out of every occupied region
            match = RE_BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
            if match and cell.get("type") in gen_regions.PLACED_TYPES:
                x, y = int(match[1]), int(match[2])
                for other, rectangles in occupied.items():
                    if inside(x, y, rectangles):
                        faults.append(f"{other}: {name} of no region lies inside it at X{x}/Y{y}")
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


# ============================================================================
# Boundary crossings
# ============================================================================
FREE = "(no region)"
CLOCK_PORTS = {"CLK", "WCK", "ECLK", "SCLK", "CLKI", "CLKA", "CLKB"}
REGISTER_INPUTS = {"TRELLIS_FF": {"DI", "M"}}
CONTROL_INPUTS = {"TRELLIS_FF": {"CE", "LSR"}}


def is_register_output(cell, port):
    return (cell["type"] == "TRELLIS_FF" and port == "Q") or (cell["type"] == "DP16KD" and port.startswith("DO"))


def is_register_input(cell, port):
    # EBR inputs and LUT RAM write ports are sampled on their clock edge
    return port in REGISTER_INPUTS.get(cell["type"], set()) or cell["type"] in ("DP16KD", "TRELLIS_RAMW")


def crossings(routed, regions):
    """Nets between regions, each with whether a register sits on both sides."""
    cells = next(iter(routed["modules"].values()))["cells"]
    names = {}
    for name, net in next(iter(routed["modules"].values())).get("netnames", {}).items():
        for bit in net.get("bits", []):
            if isinstance(bit, int) and (bit not in names or not net.get("hide_name")):
                names[bit] = name
    bound = bind(cells, regions)
    drivers = {}
    sinks = {}
    for name, cell in cells.items():
        region = bound.get(name, FREE)
        for port, bits in cell.get("connections", {}).items():
            direction = cell.get("port_directions", {}).get(port)
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    drivers[bit] = (name, port, region)
                elif port not in CLOCK_PORTS:
                    sinks.setdefault(bit, []).append((name, port, region))

    found = {}
    for bit, (source, source_port, source_region) in drivers.items():
        if cells[source]["type"] == "GND" or cells[source]["type"] == "VCC" or source.startswith("$PACKER_"):
            continue
        for sink, sink_port, sink_region in sinks.get(bit, []):
            if sink_region == source_region:
                continue
            source_cell, sink_cell = cells[source], cells[sink]
            if sink_port in CONTROL_INPUTS.get(sink_cell["type"], set()):
                kind = "control"
            elif is_register_output(source_cell, source_port) and is_register_input(sink_cell, sink_port):
                kind = "registered"
            elif is_register_output(source_cell, source_port):
                kind = "logic at sink"
            elif is_register_input(sink_cell, sink_port):
                kind = "logic at source"
            else:
                kind = "logic both sides"
            signal = re.sub(r"\[\d+\]$", "", names.get(bit, f"net {bit}"))
            key = (source_region, sink_region, kind)
            entry = found.setdefault(key, {"nets": set(), "signals": {}})
            entry["nets"].add(bit)
            entry["signals"][signal] = entry["signals"].get(signal, 0) + 1
    return found


def crossing_report(found, examples=6):
    lines = [f"{'from':<12} {'to':<12} {'kind':<17} {'nets':>6}  signals (sinks)"]
    for (source, sink, kind), entry in sorted(found.items(), key=lambda item: (item[0][2] == "registered",
                                                                              item[0][0], item[0][1], item[0][2])):
        top = sorted(entry["signals"].items(), key=lambda item: -item[1])[:examples]
        shown = ", ".join(f"{signal} ({count})" for signal, count in top)
        more = len(entry["signals"]) - len(top)
        if more > 0:
            shown += f", {more} more"
        lines.append(f"{source:<12} {sink:<12} {kind:<17} {len(entry['nets']):>6}  {shown}")
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check every routed cell of a region against its rectangles.")
    parser.add_argument("routed", help="routed.json of nextpnr, or the folder holding it")
    parser.add_argument("--table", default=str(gen_regions.TABLE))
    parser.add_argument("--units", default=str(gen_regions.UNITS))
    parser.add_argument("--out", help="report file, written as well as printed")
    parser.add_argument("--crossings", help="file listing every net between regions and its registers")
    args = parser.parse_args(argv)

    path = Path(args.routed)
    if path.is_dir():
        path = path / "routed.json"
    try:
        regions = gen_regions.read_table(args.table, gen_regions.read_units(args.units))
        routed = json.loads(path.read_text())
        counts, ebr, faults = check(routed, regions)
        if args.crossings:
            Path(args.crossings).write_text(crossing_report(crossings(routed, regions)))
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
                 f"{len(regions)} regions, {len(faults)} misplaced")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
