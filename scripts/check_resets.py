#!/usr/bin/env python3
# ============================================================================
# check_resets.py : same-clock paths out of asynchronously reset flops
# ============================================================================
"""Find flops that see another flop's asynchronous reset as a data change.

The netlist is a flattened Yosys JSON file, written after proc. A flop whose
asynchronous reset (or load) is driven, through logic or through the reset
pins of other flops, from one of the named reset ports changes at an
arbitrary point of its clock cycle when that reset is asserted. Every flop
or memory write port on the same clock that samples it must then be held by
the same reset. Any other one is reported, and the check fails.
"""

import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

# Pins that change a flop's output without its clock
ASYNC_PINS = {
    "$adff": ("ARST",), "$adffe": ("ARST",), "$aldff": ("ALOAD", "AD"), "$aldffe": ("ALOAD", "AD"),
    "$dffsr": ("SET", "CLR"), "$dffsre": ("SET", "CLR"),
}
SYNC_TYPES = ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce")
CONTROL_PINS = ("CLK",)


class Netlist:
    def __init__(self, data, top=None):
        modules = data["modules"]
        if top is None:
            if len(modules) != 1:
                raise ValueError("netlist holds several modules, name the top")
            top = next(iter(modules))
        if top not in modules:
            raise ValueError(f"module {top} is not in the netlist")
        module = modules[top]
        self.ports = {name: port["bits"] for name, port in module["ports"].items()}
        self.cells = module["cells"]
        self.names = {}
        self.synchronizer_bits = set()
        for name, net in module["netnames"].items():
            if net.get("attributes", {}).get("async_reg") in ("true", "1", 1):
                self.synchronizer_bits.update(bit for bit in net["bits"] if isinstance(bit, int))
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

        self.driver = {}
        self.readers = defaultdict(list)
        self.storage = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            if ("dff" in kind or "latch" in kind) and kind not in ASYNC_PINS and kind not in SYNC_TYPES:
                raise ValueError(f"cell {name} of type {kind} is not understood")
            if not kind.startswith("$"):
                raise ValueError(f"cell {name} of type {kind} is not a Yosys internal cell")
            if kind in ASYNC_PINS or kind in SYNC_TYPES:
                self.storage[name] = "flop"
            elif kind == "$memwr_v2":
                self.storage[name] = "memory write"
            elif kind == "$memrd_v2" and int(cell["parameters"]["CLK_ENABLE"], 2):
                self.storage[name] = "memory read"
            for port, direction in cell["port_directions"].items():
                for bit in cell["connections"][port]:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.readers[bit].append((name, port))
        self.port_of = {}
        for name, bits in self.ports.items():
            for bit in bits:
                if isinstance(bit, int):
                    self.port_of[bit] = name

    # A flop marked async_reg samples asynchronous changes by design
    def synchronizer(self, name):
        bits = self.cells[name]["connections"].get("Q", [])
        return any(bit in self.synchronizer_bits for bit in bits if isinstance(bit, int))

    def clock(self, name):
        return tuple(self.cells[name]["connections"]["CLK"])

    def label(self, name):
        cell = self.cells[name]
        if name.startswith("$driver$"):
            return name[len("$driver$"):]
        for port in ("Q", "DATA"):
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int) and bit in self.names:
                    text = self.names[bit]
                    return text.split("[")[0] if "[" in text else text
        memory = cell["parameters"].get("MEMID")
        return memory.lstrip("\\") if memory else name

    # Reset sources: back through logic and through the asynchronous pins of
    # flops, never through a clocked pin
    def roots(self, name, memo):
        if name in memo:
            return memo[name]
        memo[name] = frozenset()
        found = set()
        pins = ASYNC_PINS.get(self.cells[name]["type"], ())
        stack = [bit for pin in pins for bit in self.cells[name]["connections"][pin] if isinstance(bit, int)]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.port_of:
                found.add(self.port_of[bit])
                continue
            if bit not in self.driver:
                continue
            cell, _ = self.driver[bit]
            if cell in self.storage:
                if self.cells[cell]["type"] in ASYNC_PINS:
                    found |= self.roots(cell, memo)
                continue
            for port, direction in self.cells[cell]["port_directions"].items():
                if direction == "input":
                    stack.extend(b for b in self.cells[cell]["connections"][port] if isinstance(b, int))
        memo[name] = frozenset(found)
        return memo[name]

    # Same-clock consumers: forward through logic to clocked inputs
    def consumers(self, name):
        stack = [bit for bit in self.cells[name]["connections"]["Q"] if isinstance(bit, int)]
        seen, found = set(), set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for cell, port in self.readers[bit]:
                kind = self.cells[cell]["type"]
                if cell in self.storage:
                    if port not in CONTROL_PINS and port not in ASYNC_PINS.get(kind, ()):
                        found.add(cell)
                    continue
                for out, direction in self.cells[cell]["port_directions"].items():
                    if direction == "output":
                        stack.extend(b for b in self.cells[cell]["connections"][out] if isinstance(b, int))
        return found


def check(netlist, resets):
    memo = {}
    violations = set()
    producers = 0
    for name, kind in netlist.storage.items():
        if kind != "flop" or netlist.cells[name]["type"] not in ASYNC_PINS:
            continue
        own = netlist.roots(name, memo) & resets
        if not own:
            continue
        producers += 1
        for consumer in netlist.consumers(name):
            if netlist.clock(consumer) != netlist.clock(name) or netlist.synchronizer(consumer):
                continue
            held = netlist.roots(consumer, memo) if consumer in netlist.storage else frozenset()
            missing = own - held
            if missing:
                violations.add((netlist.label(name), netlist.label(consumer), ", ".join(sorted(missing))))
    return producers, sorted(violations)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flattened Yosys JSON netlist")
    parser.add_argument("--top", help="module to check")
    parser.add_argument("--reset", action="append", required=True, help="reset port to follow")
    args = parser.parse_args(argv)

    try:
        netlist = Netlist(json.loads(Path(args.netlist).read_text()), args.top)
    except (OSError, ValueError, KeyError) as error:
        print(f"check_resets: {error}", file=sys.stderr)
        print("reset check FAILED")
        return 1
    unknown = [reset for reset in args.reset if reset not in netlist.ports]
    if unknown:
        print(f"check_resets: no port {', '.join(unknown)}", file=sys.stderr)
        print("reset check FAILED")
        return 1

    producers, violations = check(netlist, frozenset(args.reset))
    print(f"{producers} flops reset asynchronously by {', '.join(args.reset)}")
    for producer, consumer, missing in violations:
        print(f"FAIL {producer} -> {consumer}: not held by {missing}")
    print("reset check " + ("FAILED" if violations else "passed"))
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
