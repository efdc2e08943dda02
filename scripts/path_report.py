#!/usr/bin/env python3
# ============================================================================
# path_report.py : routed arrival at chosen register groups
# ============================================================================
"""Report the routed arrival time at chosen register groups of an image.

nextpnr prints one critical path per clock, so the slack of a loop that is
not the worst of its clock is not shown. With --detailed-timing-report its
report.json lists, for every register input, the latest arrival of any path
ending there, over every launching register and port. This script adds the
setup time of the input, takes the worst over the inputs of each group,
compares it with the group's clock period, and counts the failing inputs of
each clock by unit. A group is the registers whose cell name matches a
pattern, optionally narrowed to the always_ff process that assigns a named
register (synthesis keeps the process's source line on each flip-flop but
not the register's name). The script first checks each clock's critical
path against the arrival listed for its endpoint, so a misread report never
passes.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TRELLIS_TIMING = Path("/usr/local/share/trellis/database/ECP5/timing")


def load_setup(speed):
    """Slow-corner setup time in ns by cell kind and input, digits dropped."""
    path = TRELLIS_TIMING / f"speed_{speed}" / "cells.json"
    if not path.is_file():
        raise SystemExit(f"error: {path} is missing")
    setup = {}
    for name, entries in json.loads(path.read_text()).items():
        kind = {"SLOGICB": "TRELLIS_FF", "SDPRAME": "TRELLIS_COMB"}.get(name, name.split(":")[0])
        for entry in entries:
            if entry["type"] == "SetupHold" and isinstance(entry["pin"], str):
                key = (kind, re.sub(r"\d+$", "", entry["pin"]))
                setup[key] = max(setup.get(key, 0.0), max(entry["setup"]) / 1000.0)
    return setup


def cell_facts(routed):
    """Type and source process of every cell of the routed netlist."""
    module = next(iter(routed["modules"].values()))
    kinds = {}
    sources = {}
    for name, cell in module["cells"].items():
        kinds[name] = cell["type"]
        sources[name] = cell.get("attributes", {}).get("src", "")
    return kinds, sources


def process_line(file_name, register):
    """Line of the always_ff process that assigns the register."""
    path = Path(file_name)
    if not path.is_file():
        raise SystemExit(f"error: {file_name} is missing")
    lines = path.read_text().splitlines()
    found = set()
    for number, line in enumerate(lines, start=1):
        if re.search(r"\b" + re.escape(register) + r"(\[[^]]*\])?\s*<=", line):
            for back in range(number, 0, -1):
                if re.match(r"\s*always_ff\b", lines[back - 1]):
                    found.add(back)
                    break
    if len(found) != 1:
        raise SystemExit(f"error: {register} is assigned in {len(found)} always_ff processes of {file_name}")
    return found.pop()


def read_clocks(path):
    clocks = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            raise SystemExit(f"error: cannot parse clock line: {line}")
        name, pattern, mhz, kind = fields
        if kind == "timed":
            clocks.append((name, re.compile(pattern), float(mhz)))
    return clocks


def read_groups(path):
    groups = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) == 2:
            groups.append((fields[0], re.compile(fields[1]), None))
        elif len(fields) == 4:
            where = f"{fields[2]}:{process_line(fields[2], fields[3])}."
            groups.append((fields[0], re.compile(fields[1]), where))
        else:
            raise SystemExit(f"error: cannot parse group line: {line}")
    return groups


def clock_name(event, clocks):
    net = event.replace("posedge ", "").replace("negedge ", "").replace("$glbnet$", "")
    for name, pattern, _ in clocks:
        if pattern.search(net):
            return name
    return None


def unit_of(cell, depth):
    parts = re.split(r"\.(?![^\[]*\])", cell)
    return ".".join(parts[:depth]) if len(parts) > depth else ".".join(parts[:-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="place-and-route folder with report.json")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--depth", type=int, default=5, help="hierarchy levels that name a unit")
    parser.add_argument("--speed", default="7")
    parser.add_argument("--tolerance", type=float, default=0.01, help="ns")
    parser.add_argument("--out")
    args = parser.parse_args()

    for name in ("report.json", "routed.json"):
        if not (Path(args.run) / name).is_file():
            raise SystemExit(f"error: {Path(args.run) / name} is missing")
    path = Path(args.run) / "report.json"
    report = json.loads(path.read_text())
    kinds, sources = cell_facts(json.loads((Path(args.run) / "routed.json").read_text()))
    setup = load_setup(args.speed)
    for key in ("detailed_net_timings", "critical_paths"):
        if key not in report:
            raise SystemExit(f"error: {path} has no {key} (run nextpnr with --detailed-timing-report)")
    clocks = read_clocks(args.clocks)
    periods = {name: 1000.0 / mhz for name, _, mhz in clocks}

    # Register inputs with their latest arrival, same clock only
    endpoints = []
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            clock = clock_name(endpoint.get("event", ""), clocks)
            if clock is None or clock_name(net.get("event", ""), clocks) != clock:
                continue
            delay = endpoint["delay"]
            arrival = max(delay) if isinstance(delay, list) else float(delay)
            kind = kinds.get(endpoint["cell"], "")
            arrival += setup.get((kind, re.sub(r"\d+$", "", endpoint["port"])), 0.0)
            endpoints.append((arrival, clock, endpoint["cell"], endpoint["port"]))
    if not endpoints:
        raise SystemExit("error: no register input of a timed clock was found")

    lines = [f"path_report: {args.run}", ""]
    failed = False

    # Check against nextpnr's critical paths
    reference = {}
    critical_end = {}
    for critical in report["critical_paths"]:
        if critical["from"] == critical["to"]:
            clock = clock_name(critical["from"], clocks)
            if clock:
                reference[clock] = sum(step["delay"] for step in critical["path"])
                last = critical["path"][-1]["to"]
                critical_end[clock] = (last["cell"], last["port"])
    listed = {(cell, port): arrival for arrival, _, cell, port in endpoints}
    worst = {}
    for arrival, clock, cell, port in endpoints:
        if arrival > worst.get(clock, (-1.0,))[0]:
            worst[clock] = (arrival, cell, port)
    lines.append("Each clock's critical path, the arrival listed at its endpoint, and the")
    lines.append("worst arrival of the clock (over every launching clock and port):")
    lines.append("")
    lines.append("clock             period  critical  at its end  worst input  failing inputs")
    failing = defaultdict(int)
    for arrival, clock, _, _ in endpoints:
        if arrival > periods[clock]:
            failing[clock] += 1
    for name in periods:
        if name not in reference or name not in worst:
            lines.append(f"{name:16s} missing from {'the critical paths' if name not in reference else 'the inputs'}")
            failed = True
            continue
        at_end = listed.get(critical_end[name], -1.0)
        mark = "" if at_end >= reference[name] - args.tolerance else "  MISMATCH"
        failed |= bool(mark)
        lines.append(f"{name:16s} {periods[name]:7.2f} {reference[name]:9.2f} {at_end:11.2f}"
                     f" {worst[name][0]:12.2f} {failing[name]:15d}{mark}")
    lines.append("")

    # Groups
    records = []
    lines.append("The worst arrival at each register group:")
    lines.append("")
    lines.append("group                clock            inputs  failing  arrival   slack  worst input")
    for name, pattern, where in read_groups(args.groups):
        members = [entry for entry in endpoints if pattern.search(entry[2])
                   and (where is None or where in sources.get(entry[2], ""))]
        if not members:
            lines.append(f"{name:20s} no register input matches")
            failed = True
            continue
        by_clock = defaultdict(list)
        for entry in members:
            by_clock[entry[1]].append(entry)
        for clock, entries in sorted(by_clock.items()):
            arrival, _, cell, port = max(entries)
            slack = periods[clock] - arrival
            over = sum(1 for entry in entries if entry[0] > periods[clock])
            records.append({"group": name, "clock": clock, "inputs": len(entries), "failing": over,
                            "arrival": round(arrival, 3), "slack": round(slack, 3), "worst": f"{cell}.{port}"})
            lines.append(f"{name:20s} {clock:16s} {len(entries):6d} {over:8d} {arrival:8.2f} {slack:7.2f}"
                         f"  {cell}.{port}")
    lines.append("")

    # Failing inputs by unit
    lines.append(f"Failing register inputs by unit ({args.depth} hierarchy levels):")
    lines.append("")
    units = defaultdict(lambda: [0, 0.0])
    for arrival, clock, cell, _ in endpoints:
        if arrival > periods[clock]:
            entry = units[(clock, unit_of(cell, args.depth))]
            entry[0] += 1
            entry[1] = max(entry[1], arrival)
    for (clock, unit), (count, arrival) in sorted(units.items(), key=lambda item: -item[1][1])[:40]:
        lines.append(f"{clock:16s} {count:6d} {arrival:8.2f}  {unit}")
    if not units:
        lines.append("none")

    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
        Path(args.out).with_suffix(".json").write_text(json.dumps(records, indent=1) + "\n")
    sys.stdout.write(text)
    if failed:
        print("path_report: FAILED (a clock disagrees with nextpnr or a group is empty)", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
