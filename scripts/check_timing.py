#!/usr/bin/env python3
# ============================================================================
# check_timing.py : nextpnr-ecp5 log and report checker
# ============================================================================

import argparse
import json
import re
import shutil
import sys
from dataclasses import dataclass, field
from pathlib import Path

DEVICE_SETTINGS = {"arch.type": "lfe5u_85f", "arch.package": "CABGA554", "arch.speed": "7"}
DEVICE_OPTIONS = ("--85k", "--package CABGA554", "--speed 7")
FORBIDDEN_OPTIONS = ("--timing-allow-fail", "--lpf-allow-unconstrained", "--allow-fabric-eclk",
                     "--ignore-rel-clk", "--ignore-loops", "--force", "-f")
FORBIDDEN_SETTINGS = ("timing/allowFail", "timing/ignoreRelClk", "timing/ignoreLoops", "arch.fabric_eclk")

# A constraint equal to the requirement within this fraction; nextpnr rounds periods to 1 ps
CONSTRAINT_TOLERANCE = 0.001

FAILURE_KINDS = (
    "missing-section", "unrecognized-line", "missing-clock", "unexpected-clock", "failing-clock",
    "hold-violation", "unconstrained-clock", "constraint-mismatch", "eclk-fabric", "forbidden-option",
    "device", "crossing-unlisted", "crossing-bound", "report-mismatch", "nextpnr-error",
)

# ----------------------------------------------------------------------------
# Log grammar
# ----------------------------------------------------------------------------
EVENT = r"(?:<async>|(?:posedge|negedge) .+?)"
NUMBER = r"-?\d+(?:\.\d+)?"

RE_CONSTRAIN_PORT = re.compile(rf"^Info: constraining clock net '(?P<net>.+)' to (?P<mhz>{NUMBER}) MHz$")
RE_CONSTRAIN_DERIVED = re.compile(rf"^Info:\s+Derived frequency constraint of (?P<mhz>{NUMBER}) MHz for net (?P<net>.+)$")

RE_GLOBALS_START = re.compile(r"^Info: Routing globals\.\.\.$")
RE_GLOBALS_END = re.compile(r"^Info: Routing\.\.$")
GLOBALS_GRAMMAR = {
    "global": re.compile(r"^Info:\s+routing clock net (?P<net>.+) using global \d+$"),
    "eclk-try": re.compile(r"^Info:\s+trying dedicated routing for edge clock source (?P<net>.+)$"),
    "eclk-fabric": re.compile(r"^Info:\s+no route found, general routing will be used\.$"),
    # router2 runs inside this section and hands over to router1's legality check
    "router2-step": re.compile(r"^Info: (?:Running router2|Setting up routing resources|Running main router loop"
                               r"|Running router1 to check that route is legal)\.\.\.$"),
    "router2-iteration": re.compile(r"^Info:\s+iter=\d+ wires=\d+ overused=\d+ overuse=\d+ archfail=(?:NA|\d+)$"),
    "router2-time": re.compile(rf"^Info: Router2 time {NUMBER}s$"),
    "blank": re.compile(r"^(Info:)?\s*$"),
}

RE_ROUTING_COMPLETE = re.compile(r"^Info: Routing complete\.$")
TIMING_GRAMMAR = {
    "blank": re.compile(r"^(Info:)?\s*$"),
    "router-time": re.compile(rf"^Info: Router[12] time {NUMBER}s$"),
    "checksum": re.compile(r"^Info: Checksum: 0x[0-9a-f]+$"),
    "path-clock": re.compile(r"^Info: Critical path report for clock '(?P<clock>.+)' \((?:posedge|negedge) -> (?:posedge|negedge)\):$"),
    "path-cross": re.compile(rf"^Info: Critical path report for cross-domain path '(?P<source>{EVENT})' -> '(?P<target>{EVENT})':$"),
    "path-head": re.compile(r"^Info:\s+type\s+curr\s+total\s+name$"),
    "path-row": re.compile(rf"^Info:\s+(?:clk-to-q|source|logic|routing|setup|hold|clk-to-clk|clk-skew)\s+{NUMBER}\s+{NUMBER}\s+(?:Source|Net)\s+\S.*$"),
    "path-sink": re.compile(r"^Info:\s+Sink\s+\S.*$"),
    "path-defined": re.compile(r"^Info:\s+Defined in:$"),
    "path-source": re.compile(r"^Info:\s{10,}\S+:\d+(?:\.\d+)?(?:-\d+(?:\.\d+)?)?$"),
    "path-total": re.compile(rf"^Info: {NUMBER} ns logic, {NUMBER} ns routing$"),
    "hold-count": re.compile(r"^Info: (?P<count>\d+) Hold/min time violations \(showing 10 worst paths\):$"),
    "hold-path": re.compile(rf"^(?:ERROR|Warning): Hold/min time violation for (?:clock '(?P<clock>{EVENT})'|path '(?P<source>{EVENT})' -> '(?P<target>{EVENT})'):$"),
    "fmax": re.compile(rf"^(?P<level>Info|Warning|ERROR): Max frequency for clock\s+'(?P<clock>.+)': (?P<achieved>{NUMBER}|inf) MHz \((?P<verdict>PASS|FAIL) at (?P<target>{NUMBER}) MHz\)$"),
    "fmax-related": re.compile(rf"^(?P<level>Info|Warning|ERROR): Max frequency for\s+(?P<source>{EVENT})\s+->\s+(?P<target>{EVENT}): (?P<achieved>{NUMBER}|inf) MHz \((?P<verdict>PASS|FAIL) at (?P<required>{NUMBER}) MHz\)$"),
    "clock-delay": re.compile(rf"^Info: Clock to clock delay (?P<source>{EVENT})\s+->\s+(?P<target>{EVENT}): (?P<ns>{NUMBER}) ns$"),
    "max-delay": re.compile(rf"^Info: Max delay (?P<source>{EVENT})\s+->\s+(?P<target>{EVENT})\s*: (?P<ns>{NUMBER}) ns$"),
    "no-interior": re.compile(r"^Info: Clock '(?P<clock>.+)' has no interior paths$"),
    "no-fmax": re.compile(r"^Info: No Fmax available; no interior timing paths found in design\.$"),
    "histogram": re.compile(r"^Info: Slack histogram:$"),
    "histogram-legend": re.compile(r"^Info:\s+(?:legend: \* represents \d+|\+ represents \[1,\s*\d+\)) endpoint\(s\)$"),
    "histogram-bin": re.compile(r"^Info: \[\s*-?\d+,\s*-?\d+\) \|\**[+ ]?$"),
    "counts": re.compile(r"^(?P<warnings>\d+) warnings?, (?P<errors>\d+) errors?$"),
    "finished": re.compile(r"^Info: Program finished normally\.$"),
}

# ----------------------------------------------------------------------------
# Routed netlist: edge-clock pins and fabric wires
# ----------------------------------------------------------------------------
EDGE_CLOCK_PINS = {
    "ECLKSYNCB": ("ECLKI",),
    "ECLKBRIDGECS": ("CLK0", "CLK1"),
    "TRELLIS_ECLKBUF": ("ECLKI",),
    "CLKDIVF": ("CLKI",),
    "IOLOGIC": ("ECLK",),
}
RE_EDGE_SINK = re.compile(r"^(?:ECLKI_(?:BRG)?ECLKSYNC\d+|JCLK[01]_ECLKBRIDGECS\d+|JECLK\d+|CLKI_CLKDIV\d+|ECLK[A-D]_IOLOGIC)$")
RE_FABRIC_WIRE = re.compile(r"^(?:[HV]0[0-6][NSEWB]\d{4}|[HV]P[BTS]X\d{4}|J?[A-DFMQ]\d|JCE\d|JLSR\d|.*ECLKCIB\d*)$")
RE_PIP = re.compile(r"^X(?P<x>\d+)/Y(?P<y>\d+)/(?P<sx>-?\d+)_(?P<sy>-?\d+)_(?P<src>.+)->(?P<dx>-?\d+)_(?P<dy>-?\d+)_(?P<dst>.+)$")


@dataclass
class Clock:
    name: str
    pattern: re.Pattern
    mhz: float
    kind: str


@dataclass
class Crossing:
    source: re.Pattern
    target: re.Pattern
    mechanism: str


@dataclass
class Result:
    failures: list = field(default_factory=list)
    sections: list = field(default_factory=list)
    data: dict = field(default_factory=dict)

    def fail(self, kind, message):
        assert kind in FAILURE_KINDS, kind
        self.failures.append((kind, message))

    def kinds(self):
        return sorted({kind for kind, _ in self.failures})


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings files
# ----------------------------------------------------------------------------
def table_rows(path, columns):
    rows = []
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, columns - 1)
        if len(fields) != columns:
            raise InputError(f"{path}:{number}: expected {columns} columns")
        rows.append((number, fields))
    return rows


def read_clocks(path):
    clocks = []
    for number, (name, pattern, mhz, kind) in table_rows(path, 4):
        if kind not in ("timed", "derived"):
            raise InputError(f"{path}:{number}: kind must be timed or derived")
        clocks.append(Clock(name, re.compile(pattern), float(mhz), kind))
    if not clocks:
        raise InputError(f"{path}: no clocks listed")
    return clocks


def read_crossings(path):
    return [Crossing(re.compile(source), re.compile(target), mechanism)
            for _, (source, target, mechanism) in table_rows(path, 3)]


def worst_hold_ns(database):
    cells = Path(database) / "ECP5" / "timing" / "speed_7" / "cells.json"
    if not cells.is_file():
        raise InputError(f"timing database {cells} is missing")
    holds = [max(entry["hold"]) for entries in json.loads(cells.read_text()).values()
             for entry in entries if entry.get("type") == "SetupHold"]
    if not holds:
        raise InputError(f"{cells} holds no hold times")
    return max(holds) / 1000.0


def default_database():
    packer = shutil.which("ecppack")
    if packer:
        candidate = Path(packer).resolve().parent.parent / "share" / "trellis" / "database"
        if candidate.is_dir():
            return candidate
    return Path("/usr/local/share/trellis/database")


# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------
def parse_constraints(lines):
    constraints = {}
    for line in lines:
        match = RE_CONSTRAIN_PORT.match(line) or RE_CONSTRAIN_DERIVED.match(line)
        if match:
            constraints[match["net"]] = float(match["mhz"])
    return constraints


def parse_globals(lines, result):
    starts = [i for i, line in enumerate(lines) if RE_GLOBALS_START.match(line)]
    if not starts:
        result.fail("missing-section", "log has no global and edge-clock routing section")
        return
    section = []
    for line in lines[starts[-1] + 1:]:
        if RE_GLOBALS_END.match(line):
            break
        section.append(line)
    else:
        result.fail("missing-section", "global routing section does not end in 'Routing..'")
        return
    result.sections.append("global and edge-clock routing")

    edge_sources = []
    for line in section:
        kind = next((name for name, pattern in GLOBALS_GRAMMAR.items() if pattern.match(line)), None)
        if kind is None:
            result.fail("unrecognized-line", f"global routing: {line}")
        elif kind == "eclk-try":
            edge_sources.append(GLOBALS_GRAMMAR[kind].match(line)["net"])
        elif kind == "eclk-fabric":
            source = edge_sources[-1] if edge_sources else "?"
            result.fail("eclk-fabric", f"nextpnr routed edge clock source {source} through general routing")
    result.data["edge_sources"] = sorted(set(edge_sources))


def parse_timing(lines, result):
    starts = [i for i, line in enumerate(lines) if RE_ROUTING_COMPLETE.match(line)]
    if not starts:
        result.fail("missing-section", "log has no 'Routing complete.', so no routed timing section")
        return None
    timing = {"fmax": {}, "related": [], "max_delay": [], "no_interior": [], "hold_paths": [], "counts": None}
    seen = set()
    for line in lines[starts[-1] + 1:]:
        kind = next((name for name, pattern in TIMING_GRAMMAR.items() if pattern.match(line)), None)
        if kind is None:
            result.fail("unrecognized-line", f"timing section: {line}")
            continue
        seen.add(kind)
        match = TIMING_GRAMMAR[kind].match(line)
        if kind == "fmax":
            timing["fmax"][match["clock"]] = {
                "achieved": float(match["achieved"]), "target": float(match["target"]),
                "verdict": match["verdict"]}
        elif kind == "fmax-related":
            timing["related"].append(match.groupdict())
        elif kind == "max-delay":
            timing["max_delay"].append((match["source"], match["target"], float(match["ns"])))
        elif kind == "no-interior":
            timing["no_interior"].append(match["clock"])
        elif kind == "hold-count":
            result.fail("hold-violation", f"nextpnr reports {match['count']} hold/min time violation(s)")
        elif kind == "hold-path":
            where = match["clock"] or f"{match['source']} -> {match['target']}"
            timing["hold_paths"].append(where)
        elif kind == "counts":
            timing["counts"] = (int(match["warnings"]), int(match["errors"]))

    if "fmax" not in seen and "no-fmax" in seen:
        seen.add("fmax")
    for kind, label in (("fmax", "maximum frequency per clock"), ("histogram", "slack histogram"),
                        ("finished", "normal end of program")):
        if kind not in seen:
            result.fail("missing-section", f"routed timing section has no {label}")
    result.sections.append("routed timing")
    return timing


# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
def base_nets(clock):
    """Net names whose constraint a nextpnr clock name carries."""
    name = clock[len("$glbnet$"):] if clock.startswith("$glbnet$") else clock
    names = {clock, name}
    for suffix in ("$TRELLIS_IO_IN", "$TRELLIS_IO_OUT"):
        if name.endswith(suffix):
            names.add(name[: -len(suffix)])
    return names


def close(value, required):
    return abs(value - required) <= CONSTRAINT_TOLERANCE * required


def match_entry(name, clocks, result, kinds):
    hits = [clock for clock in clocks if clock.kind in kinds and clock.pattern.search(name)]
    if len(hits) > 1:
        result.fail("unexpected-clock", f"clock {name} matches {', '.join(c.name for c in hits)} in the clock list")
    elif not hits:
        result.fail("unexpected-clock", f"clock {name} is not in the clock list")
    return hits[0] if len(hits) == 1 else None


def check_clocks(timing, constraints, clocks, result):
    rows = []
    found = {clock.name: [] for clock in clocks}
    for name, fmax in sorted(timing["fmax"].items()):
        entry = match_entry(name, clocks, result, ("timed",))
        if entry is None:
            continue
        found[entry.name].append(name)
        constrained = any(net in constraints for net in base_nets(name))
        status = "ok"
        if not constrained:
            result.fail("unconstrained-clock", f"clock {name} ({entry.name}) has no frequency constraint, "
                        f"nextpnr timed it at its default {fmax['target']:.2f} MHz")
            status = "unconstrained"
        elif not close(fmax["target"], entry.mhz):
            result.fail("constraint-mismatch", f"clock {name} ({entry.name}) is constrained to "
                        f"{fmax['target']:.2f} MHz, the clock list requires {entry.mhz:g} MHz")
            status = "wrong constraint"
        elif fmax["verdict"] != "PASS" or fmax["achieved"] < entry.mhz:
            result.fail("failing-clock", f"clock {name} ({entry.name}) reaches {fmax['achieved']:.2f} MHz "
                        f"against {entry.mhz:g} MHz")
            status = "FAIL"
        rows.append((entry.name, name, entry.mhz, fmax["target"], fmax["achieved"], status))

    for clock in clocks:
        if clock.kind == "timed" and not found[clock.name]:
            result.fail("missing-clock", f"{clock.name} ({clock.mhz:g} MHz) is not among the routed clocks")
    check_constraint_lines(constraints, clocks, result, ("derived",))

    for related in timing["related"]:
        if related["verdict"] != "PASS":
            result.fail("failing-clock", f"related clocks {related['source']} -> {related['target']} reach "
                        f"{related['achieved']} MHz against {related['required']} MHz")
    result.data["clocks"] = rows
    return rows


def check_constraint_lines(constraints, clocks, result, kinds):
    """Each listed clock of these kinds has a constraint line in the log, at its required frequency."""
    result.sections.append("clock constraints")
    for clock in clocks:
        if clock.kind not in kinds:
            continue
        nets = {net: mhz for net, mhz in constraints.items() if clock.pattern.search(net)}
        if not nets:
            kind = "unconstrained-clock" if clock.kind == "timed" else "missing-clock"
            result.fail(kind, f"{clock.name} ({clock.mhz:g} MHz) has no frequency constraint in the log")
        for net, mhz in sorted(nets.items()):
            if not close(mhz, clock.mhz):
                result.fail("constraint-mismatch", f"net {net} ({clock.name}) is constrained to {mhz:g} MHz, "
                            f"the clock list requires {clock.mhz:g} MHz")


# ----------------------------------------------------------------------------
# Report JSON: fmax cross-check, hold margin
# ----------------------------------------------------------------------------
def check_report(report, timing, result, need_detail):
    for key in ("fmax", "critical_paths", "utilization"):
        if key not in report:
            result.fail("missing-section", f"report JSON has no '{key}' section")
    fmax = report.get("fmax", {})
    if timing is not None and fmax:
        if set(fmax) != set(timing["fmax"]):
            result.fail("report-mismatch", f"report clocks {sorted(fmax)} differ from log clocks {sorted(timing['fmax'])}")
        for name, values in fmax.items():
            logged = timing["fmax"].get(name)
            if logged and abs(values["achieved"] - logged["achieved"]) > 0.01:
                result.fail("report-mismatch", f"clock {name}: report {values['achieved']:.2f} MHz, "
                            f"log {logged['achieved']:.2f} MHz")
    if need_detail and "detailed_net_timings" not in report:
        result.fail("missing-section", "report JSON has no 'detailed_net_timings' section (hold data)")


def check_hold(report, hold_ns, result):
    worst = {}
    for net in report.get("detailed_net_timings", []):
        for endpoint in net.get("endpoints", []):
            event = endpoint["event"]
            if event == "<async>":
                continue
            arrival = endpoint["delay"][0]
            if event not in worst or arrival < worst[event][0]:
                worst[event] = (arrival, f"{endpoint['cell']}.{endpoint['port']}", net["net"])
    rows = []
    for event, (arrival, pin, net) in sorted(worst.items()):
        margin = arrival - hold_ns
        network = "global" if event_clock(event).startswith("$glbnet$") else "other"
        rows.append((event, arrival, hold_ns, margin, pin, network))
        if margin < 0:
            result.fail("hold-violation", f"{event}: earliest arrival {arrival:.3f} ns at {pin} (net {net}) "
                        f"is below the {hold_ns:.3f} ns hold time")
    result.data["hold"] = rows
    return rows


# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
def event_clock(event):
    return None if event == "<async>" else event.split(" ", 1)[1]


def check_crossings(timing, report, clocks, crossings, result, require_listed):
    names = {}
    for clock_name in timing["fmax"]:
        entry = next((c for c in clocks if c.kind == "timed" and c.pattern.search(clock_name)), None)
        names[clock_name] = entry
    routing = {}
    for path in report.get("critical_paths", []):
        if path["from"] != path["to"]:
            share = sum(s["delay"] for s in path["path"] if s["type"] == "routing")
            routing[(path["from"], path["to"])] = share

    rows, io_rows = [], []
    for source, target, ns in timing["max_delay"]:
        source_clock, target_clock = event_clock(source), event_clock(target)
        if source_clock is None or target_clock is None:
            io_rows.append((source, target, ns))
            continue
        source_entry, target_entry = names.get(source_clock), names.get(target_clock)
        source_name = source_entry.name if source_entry else source_clock
        target_name = target_entry.name if target_entry else target_clock
        listed = next((c for c in crossings if c.source.fullmatch(source_name) and c.target.fullmatch(target_name)), None)
        period = 1000.0 / target_entry.mhz if target_entry else None
        status = "ok"
        if listed is None and require_listed:
            result.fail("crossing-unlisted", f"crossing {source_name} -> {target_name} is not in the crossing list")
            status = "unlisted"
        if period is not None and ns > period:
            result.fail("crossing-bound", f"crossing {source_name} -> {target_name}: {ns:.2f} ns exceeds the "
                        f"{period:.2f} ns capture period")
            status = "over bound"
        rows.append((source_name, target_name, ns, routing.get((source, target)), period,
                     listed.mechanism if listed else "-", status))
    result.data["crossings"] = rows
    result.data["io_paths"] = io_rows
    return rows


# ----------------------------------------------------------------------------
# Edge clocks in the routed netlist
# ----------------------------------------------------------------------------
def pip_source(pip):
    match = RE_PIP.match(pip)
    if not match:
        return None
    x = int(match["x"]) + int(match["sx"])
    y = int(match["y"]) + int(match["sy"])
    return f"X{x}/Y{y}/{match['src']}"


def local_name(wire):
    return wire.rsplit("/", 1)[-1]


def check_edge_clocks(routed, result):
    modules = routed.get("modules", {})
    if len(modules) != 1:
        result.fail("missing-section", "routed netlist does not hold exactly one module")
        return
    module = next(iter(modules.values()))
    cells, nets = module.get("cells", {}), module.get("netnames", {})

    pins = 0
    for cell in cells.values():
        for port in EDGE_CLOCK_PINS.get(cell["type"], ()):
            if cell.get("connections", {}).get(port):
                pins += 1

    sinks = 0
    for name, net in nets.items():
        routing = net.get("attributes", {}).get("ROUTING")
        if not routing:
            continue
        fields = routing.split(";")
        driver = {}
        for i in range(0, len(fields) - 2, 3):
            driver[fields[i]] = pip_source(fields[i + 1]) if fields[i + 1] else None
        sources = {src for src in driver.values() if src}
        fabric_paths = []
        for wire in driver:
            if wire in sources or not RE_EDGE_SINK.match(local_name(wire)):
                continue
            sinks += 1
            cursor, visited, through = wire, set(), []
            while cursor and cursor not in visited:
                visited.add(cursor)
                if RE_FABRIC_WIRE.match(local_name(cursor)):
                    through.append(cursor)
                cursor = driver.get(cursor)
            if through:
                fabric_paths.append(f"{wire} through {through[0]}")
        if fabric_paths:
            result.fail("eclk-fabric", f"net {name} reaches edge-clock pins through fabric wires: "
                        + "; ".join(fabric_paths[:3]) + (" ..." if len(fabric_paths) > 3 else ""))
    result.data["edge_clock_pins"] = (pins, sinks)
    if sinks != pins:
        result.fail("eclk-fabric", f"{pins} edge-clock pins in the netlist but {sinks} routed edge-clock sinks "
                    "were traced, so the dedicated routing could not be confirmed")


# ----------------------------------------------------------------------------
# Command and settings
# ----------------------------------------------------------------------------
def check_command(command, result):
    tokens = command.split()
    padded = " " + " ".join(tokens) + " "
    for option in FORBIDDEN_OPTIONS:
        if option in tokens:
            result.fail("forbidden-option", f"nextpnr was run with {option}")
    for option in DEVICE_OPTIONS:
        if f" {option} " not in padded:
            result.fail("device", f"nextpnr was run without {option}")


def check_settings(settings, result):
    for key in FORBIDDEN_SETTINGS:
        value = settings.get(key)
        if value is not None and value.strip("0 ") != "":
            result.fail("forbidden-option", f"nextpnr setting {key} is on")
    for key, expected in DEVICE_SETTINGS.items():
        if settings.get(key) != expected:
            result.fail("device", f"nextpnr setting {key} is {settings.get(key)!r}, not {expected!r}")


# ----------------------------------------------------------------------------
# Report text
# ----------------------------------------------------------------------------
def rule(title):
    return ["", "=" * 78, title, "=" * 78]


def format_report(result, mode, folder):
    lines = [f"timing check of {folder} ({mode})"]
    clocks = result.data.get("clocks")
    if clocks:
        lines += rule("Clocks")
        lines.append(f"{'clock':<14} {'nextpnr name':<40} {'req MHz':>8} {'constr':>8} {'fmax':>8}  status")
        for name, net, required, target, achieved, status in clocks:
            lines.append(f"{name:<14} {net:<40} {required:>8.2f} {target:>8.2f} {achieved:>8.2f}  {status}")
    hold = result.data.get("hold")
    if hold is not None:
        lines += rule("Hold margin (earliest data arrival less the largest hold time)")
        lines.append(f"{'capture clock':<44} {'network':<7} {'arrival':>8} {'hold':>7} {'margin':>8}  endpoint")
        for event, arrival, hold_ns, margin, pin, network in hold:
            lines.append(f"{event:<44} {network:<7} {arrival:>8.3f} {hold_ns:>7.3f} {margin:>8.3f}  {pin}")
        lines.append("On the global network nextpnr models no clock skew. On other clock nets the")
        lines.append("arrival includes the launch clock delay, and only nextpnr's own check has the skew.")
    crossings = result.data.get("crossings")
    if crossings is not None:
        lines += rule("Clock crossings (worst routed path)")
        lines.append(f"{'from':<14} {'to':<14} {'path ns':>8} {'route ns':>8} {'period':>8}  {'status':<10} mechanism")
        for source, target, ns, route, period, mechanism, status in crossings:
            route_text = f"{route:8.2f}" if route is not None else f"{'-':>8}"
            period_text = f"{period:8.2f}" if period is not None else f"{'-':>8}"
            lines.append(f"{source:<14} {target:<14} {ns:>8.2f} {route_text} {period_text}  {status:<10} {mechanism}")
    io_rows = result.data.get("io_paths")
    if io_rows:
        lines += rule("I/O paths (not timed against the board)")
        for source, target, ns in io_rows:
            lines.append(f"{source:<44} -> {target:<44} {ns:8.2f} ns")
    if "edge_clock_pins" in result.data:
        pins, sinks = result.data["edge_clock_pins"]
        lines += rule("Edge clocks")
        lines.append(f"edge-clock pins {pins}, traced routed sinks {sinks}")
        for source in result.data.get("edge_sources", []):
            lines.append(f"dedicated routing tried for {source}")
    lines += rule("Result")
    lines.append("sections read: " + ", ".join(result.sections))
    for kind, message in result.failures:
        lines.append(f"FAIL {kind}: {message}")
    lines.append("timing check " + ("FAILED" if result.failures else "passed"))
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Driver
# ----------------------------------------------------------------------------
def read_json(path, result, label):
    if not path.is_file():
        result.fail("missing-section", f"{label} {path} is missing")
        return None
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        result.fail("missing-section", f"{label} {path} is not valid JSON: {error}")
        return None


def run_check(folder, mode, clocks, crossings=None, hold_database=None):
    folder = Path(folder)
    result = Result()

    log_path = folder / "nextpnr.log"
    if not log_path.is_file():
        result.fail("missing-section", f"nextpnr log {log_path} is missing")
        return result
    lines = [line.rstrip() for line in log_path.read_text(errors="replace").splitlines()]
    constraints = parse_constraints(lines)
    result.data["constraints"] = constraints

    command_path = folder / "command.txt"
    if command_path.is_file():
        check_command(command_path.read_text(), result)
    else:
        result.fail("missing-section", f"nextpnr command record {command_path} is missing")

    routed = read_json(folder / "routed.json", result, "routed netlist")
    if routed is not None:
        module = next(iter(routed.get("modules", {}).values()), {})
        check_settings(module.get("settings", {}), result)

    if mode == "pack":
        check_constraint_lines(constraints, clocks, result, ("timed", "derived"))
        return result

    report = read_json(folder / "report.json", result, "report JSON")
    if mode == "full":
        parse_globals(lines, result)
    timing = parse_timing(lines, result)
    if report is not None:
        check_report(report, timing, result, need_detail=True)
    if timing is None:
        return result
    check_clocks(timing, constraints, clocks, result)
    errors = timing["counts"][1] if timing["counts"] else 0
    if errors and not any(kind in ("failing-clock", "constraint-mismatch", "hold-violation")
                          for kind, _ in result.failures):
        result.fail("nextpnr-error", f"nextpnr reported {errors} error(s)")
    if report is not None:
        if hold_database is not None:
            check_hold(report, worst_hold_ns(hold_database), result)
        check_crossings(timing, report, clocks, crossings or [], result, require_listed=(mode == "full"))
    if mode == "full" and routed is not None:
        check_edge_clocks(routed, result)
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check a nextpnr-ecp5 run folder.")
    parser.add_argument("folder", help="run folder: nextpnr.log, report.json, routed.json, command.txt")
    parser.add_argument("--mode", choices=("full", "pack", "ooc"), default="full")
    parser.add_argument("--clocks", help="clock list (name, pattern, MHz, kind)")
    parser.add_argument("--clock", action="append", default=[], help="ooc clock as port=MHz")
    parser.add_argument("--crossings", help="crossing list (from, to, mechanism)")
    parser.add_argument("--database", help="Trellis database folder")
    parser.add_argument("--out", help="write the report text here as well")
    parser.add_argument("--json-out", help="write the result as JSON")
    args = parser.parse_args(argv)

    try:
        if args.mode == "ooc":
            clocks = []
            for text in args.clock:
                port, mhz = text.split("=")
                clocks.append(Clock(port, re.compile(rf"^(\$glbnet\$)?{re.escape(port)}$"), float(mhz), "timed"))
            if not clocks:
                raise InputError("ooc mode needs at least one --clock port=MHz")
        else:
            if not args.clocks:
                raise InputError("--clocks is required")
            clocks = read_clocks(args.clocks)
        crossings = None
        if args.mode == "full":
            if not args.crossings:
                raise InputError("--crossings is required in full mode")
            crossings = read_crossings(args.crossings)
        database = None
        if args.mode != "pack":
            database = Path(args.database) if args.database else default_database()
            worst_hold_ns(database)
    except (InputError, OSError, ValueError) as error:
        print(f"check_timing: {error}", file=sys.stderr)
        print("timing check FAILED")
        return 1

    result = run_check(args.folder, args.mode, clocks, crossings, database)
    text = format_report(result, args.mode, args.folder)
    sys.stdout.write(text)
    if args.out:
        Path(args.out).write_text(text)
    if args.json_out:
        summary = {"mode": args.mode, "failures": result.failures, "kinds": result.kinds(),
                   "clocks": result.data.get("clocks", []), "hold": result.data.get("hold", []),
                   "crossings": result.data.get("crossings", [])}
        Path(args.json_out).write_text(json.dumps(summary, indent=1) + "\n")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
