#!/usr/bin/env python3
# ============================================================================
# gen_regions.py : placement regions, their checks and pre-place script
# ============================================================================

import argparse
import csv
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "flow/regions.txt"
UNITS = ROOT / "flow/area_units.txt"
PINS = ROOT / "constraints/pins.csv"
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "7"]

# A region may hold at most this share of its logic cells by its budget
FILL_LIMIT = 0.80

# EBR columns up to this x lie left of the centre spine
EBR_CENTRE = 66

# Cell types bound to regions. I/O cells, clocks and PLLs stay where their
# pins and the clock network put them.
PLACED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")


class RegionError(Exception):
    pass


# ============================================================================
# Table
# ============================================================================
def read_units(path):
    units = {}
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) < 3 or not fields[1].isdigit():
            raise RegionError(f"{path}:{number}: cannot parse '{line}'")
        units[fields[0]] = int(fields[1])
    return units


def budget_of(text, units, where):
    if text.isdigit():
        return int(text)
    total = 0
    for name in text.split("+"):
        if name not in units:
            raise RegionError(f"{where}: unit '{name}' is not in {UNITS.relative_to(ROOT)}")
        total += units[name]
    return total


def read_table(path, units):
    regions = {}
    order = []
    section = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{Path(path).name}:{number}"
        line = raw.split("#", 1)[0].strip()
        if raw.startswith("# region"):
            section = "region"
            continue
        if raw.startswith("# rectangle"):
            section = "rectangle"
            continue
        if not line:
            continue
        fields = line.split()
        if section == "region":
            if len(fields) < 8:
                raise RegionError(f"{where}: a region row needs name, within, budget, ebr, ff, pins, side and cells")
            name, within, budget, ebr, flops, pins, side = fields[:7]
            if name in regions:
                raise RegionError(f"{where}: region {name} is listed twice")
            if (not ebr.isdigit() or not flops.isdigit() or not (pins == "-" or pins.isdigit())
                    or side not in ("left", "right", "-")):
                raise RegionError(f"{where}: cannot parse '{line}'")
            if within != "-" and within not in regions:
                raise RegionError(f"{where}: {name} lies within {within}, which is not listed above it")
            regions[name] = {
                "within": None if within == "-" else within,
                "budget": budget_of(budget, units, where),
                "ebr": int(ebr),
                "flops": int(flops),
                "pins": None if pins == "-" else int(pins),
                "side": side,
                "prefixes": fields[7:],
                "rectangles": [],
            }
            order.append(name)
        elif section == "rectangle":
            if len(fields) != 5 or not all(re.fullmatch(r"\d+", f) for f in fields[1:]):
                raise RegionError(f"{where}: a rectangle row is a region name and x0 y0 x1 y1")
            name = fields[0]
            if name not in regions:
                raise RegionError(f"{where}: rectangle of unknown region {name}")
            x0, y0, x1, y1 = map(int, fields[1:])
            if x0 > x1 or y0 > y1:
                raise RegionError(f"{where}: rectangle {x0} {y0} {x1} {y1} is empty")
            regions[name]["rectangles"].append((x0, y0, x1, y1))
        else:
            raise RegionError(f"{where}: row before any section title")
    if not regions:
        raise RegionError(f"{path} lists no region")
    for name in order:
        if not regions[name]["rectangles"]:
            raise RegionError(f"region {name} has no rectangle")
    prefixes = [p for name in order for p in regions[name]["prefixes"]]
    if len(prefixes) != len(set(prefixes)):
        raise RegionError("a cell prefix is given to two regions")
    return {name: regions[name] for name in order}


# ============================================================================
# Device
# ============================================================================
DUMP_SCRIPT = """
import json
tiles = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("TRELLIS_COMB", "DP16KD"):
        loc = ctx.getBelLocation(bel)
        entry = tiles.setdefault(f"{loc.x} {loc.y}", [0, 0])
        entry[0 if kind == "TRELLIS_COMB" else 1] += 1
with open(OUTPUT, "w") as handle:
    json.dump(tiles, handle)
"""


def read_device(cache=None):
    """Logic cells and EBR of every tile, listed by nextpnr's own database."""
    if cache and Path(cache).is_file():
        data = json.loads(Path(cache).read_text())
    else:
        with tempfile.TemporaryDirectory() as work:
            output = Path(work) / "tiles.json"
            script = Path(work) / "dump.py"
            script.write_text(f"OUTPUT = {str(output)!r}\n" + DUMP_SCRIPT)
            try:
                result = subprocess.run(["nextpnr-ecp5", *DEVICE, "--run", str(script), "-q"],
                                        capture_output=True, text=True, timeout=300)
            except (OSError, subprocess.TimeoutExpired) as error:
                raise RegionError(f"nextpnr-ecp5 could not list the device: {error}")
            if result.returncode != 0 or not output.is_file():
                raise RegionError(f"nextpnr-ecp5 could not list the device: {result.stderr.strip()[-300:]}")
            data = json.loads(output.read_text())
        if cache:
            Path(cache).parent.mkdir(parents=True, exist_ok=True)
            with tempfile.NamedTemporaryFile("w", dir=Path(cache).parent, delete=False, suffix=".tmp") as handle:
                json.dump(data, handle)
            Path(handle.name).replace(cache)
    tiles = {}
    for key, (logic, ebr) in data.items():
        x, y = map(int, key.split())
        tiles[(x, y)] = (logic, ebr)
    if sum(v[0] for v in tiles.values()) == 0 or sum(v[1] for v in tiles.values()) == 0:
        raise RegionError("the device listing holds no logic cell or no EBR")
    return tiles


def link_pins(path):
    """Rows and edge column of each link's pins, from the pin table."""
    pins = {}
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    for row in csv.DictReader(lines):
        port = row["port"]
        if not port.startswith("link_"):
            continue
        bit = int(row["bit"])
        link = bit // 3 if port.endswith("_data") else bit
        match = re.match(r"X(\d+)/Y(\d+)/", row["pio"])
        if not match:
            raise RegionError(f"{path}: cannot read the PIO of {port}[{bit}]")
        pins.setdefault(link, []).append((int(match[1]), int(match[2])))
    if not pins:
        raise RegionError(f"{path} lists no link pin")
    return pins


# ============================================================================
# Checks
# ============================================================================
def region_tiles(region, tiles):
    covered = set()
    for x0, y0, x1, y1 in region["rectangles"]:
        covered.update((x, y) for (x, y) in tiles if x0 <= x <= x1 and y0 <= y <= y1)
    return covered


def check(regions, tiles, pins):
    """Figures of every region and the list of faults found."""
    faults = []
    figures = {}
    owner = {}
    covers = {name: region_tiles(region, tiles) for name, region in regions.items()}
    xs = [x for (x, _), (logic, _) in tiles.items() if logic]
    left_edge, right_edge = min(xs), max(xs)
    for name, region in regions.items():
        covered = covers[name]
        parent = region["within"]
        if parent is not None:
            outside = covered - covers[parent]
            if outside:
                tile = min(outside)
                faults.append(f"{name}: tile X{tile[0]}/Y{tile[1]} lies outside {parent}")
        else:
            for tile in covered:
                if tile in owner:
                    faults.append(f"{name}: tile X{tile[0]}/Y{tile[1]} is also in {owner[tile]}")
                owner.setdefault(tile, name)
        logic = sum(tiles[t][0] for t in covered)
        ebr = sum(tiles[t][1] for t in covered)
        ebr_columns = sorted({x for (x, y) in covered if tiles[(x, y)][1]})
        fill = region["budget"] / logic if logic else float("inf")
        flop_fill = region["flops"] / logic if logic else float("inf")
        figures[name] = {"logic": logic, "ebr": ebr, "fill": fill, "budget": region["budget"],
                         "need": region["ebr"], "flops": region["flops"], "flop_fill": flop_fill}
        if fill > FILL_LIMIT:
            faults.append(f"{name}: budget {region['budget']} fills {fill:.0%} of {logic} logic cells "
                          f"(limit {FILL_LIMIT:.0%})")
        if flop_fill > FILL_LIMIT:
            faults.append(f"{name}: {region['flops']} flip-flops fill {flop_fill:.0%} of {logic} "
                          f"(limit {FILL_LIMIT:.0%})")
        if ebr < region["ebr"]:
            faults.append(f"{name}: {ebr} EBR for the {region['ebr']} that its units use")
        if region["side"] == "right" and any(x <= EBR_CENTRE for x in ebr_columns):
            faults.append(f"{name}: EBR left of the centre (x {ebr_columns[0]})")
        if region["side"] == "left" and any(x > EBR_CENTRE for x in ebr_columns):
            faults.append(f"{name}: EBR right of the centre (x {ebr_columns[-1]})")
        if region["pins"] is not None:
            link = region["pins"]
            if link not in pins:
                faults.append(f"{name}: link {link} has no pins in the pin table")
                continue
            edge = left_edge if pins[link][0][0] < left_edge else right_edge
            rows = sorted({y for _, y in pins[link]})
            touching = [r for r in region["rectangles"] if r[0] <= edge <= r[2]]
            if not touching:
                faults.append(f"{name}: no rectangle lies along the edge beside the pins of link {link}")
            elif not all(any(r[1] <= y <= r[3] for r in touching) for y in rows):
                faults.append(f"{name}: the strip along the edge misses pin rows {rows[0]} to {rows[-1]} "
                              f"of link {link}")
    # Cells of no region take the regions that hold no cell, so a tile left
    # out of every region would stretch their bounding box across the die
    left_out = sorted(tile for tile, (logic, ebr) in tiles.items() if (logic or ebr) and tile not in owner)
    if left_out:
        faults.append(f"tile X{left_out[0][0]}/Y{left_out[0][1]} and {len(left_out) - 1} more lie in no region")
    free = sum(logic for tile, (logic, _) in tiles.items() if tile not in owner)
    figures["(no region)"] = {"logic": free, "ebr": sum(e for t, (_, e) in tiles.items() if t not in owner),
                              "fill": 0.0, "budget": 0, "need": 0, "flops": 0, "flop_fill": 0.0}
    return figures, faults


# ============================================================================
# Pre-place script
# ============================================================================
PRE_PLACE = '''\
# Generated by scripts/gen_regions.py from flow/regions.txt. Do not edit.
REGIONS = {regions!r}
PREFIXES = {prefixes!r}
PLACED_TYPES = {types!r}
FREE = "(free)"
EBR_TYPE = "DP16KD"

# Cells by name prefix
bound = {{}}
for cell_name, cell in ctx.cells:
    if cell.type not in PLACED_TYPES:
        continue
    for prefix, region in PREFIXES:
        if cell_name.startswith(prefix):
            bound[cell_name] = region
            break

# The packer names the cells of carry chains afresh ($nextpnr_CCU2C_...), so
# they carry no prefix. Each takes the region of most of its neighbours, over
# nets of at most 32 pins, since constants and resets tell nothing of place.
def neighbour_region(cell):
    votes = {{}}
    for _, port in cell.ports:
        net = port.net
        if net is None:
            continue
        refs = [net.driver] + list(net.users)
        if len(refs) > 32:
            continue
        for ref in refs:
            if ref.cell is None or ref.cell.name == cell.name:
                continue
            region = bound.get(ref.cell.name)
            if region is not None:
                votes[region] = votes.get(region, 0) + 1
    return max(sorted(votes), key=lambda name: votes[name]) if votes else None

packer_cells = []
for cell_name, cell in ctx.cells:
    if cell.type in PLACED_TYPES and cell_name not in bound and cell_name.startswith("$nextpnr"):
        packer_cells.append((cell_name, cell))
for _ in range(4):
    found = {{name: neighbour_region(cell) for name, cell in packer_cells if name not in bound}}
    found = {{name: region for name, region in found.items() if region is not None}}
    if not found:
        break
    bound.update(found)

# A carry chain is placed as one cluster, so every cell of a chain takes
# the region that most of its bound cells have
chain_parent = {{}}

def chain_root(name):
    while chain_parent.get(name, name) != name:
        name = chain_parent[name]
    return name

for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_COMB":
        continue
    for port_name, port in cell.ports:
        if port_name != "FCO" or port.net is None:
            continue
        for user in port.net.users:
            if user.cell is not None and user.cell.type == "TRELLIS_COMB":
                chain_parent.setdefault(cell_name, cell_name)
                chain_parent.setdefault(user.cell.name, user.cell.name)
                chain_parent[chain_root(user.cell.name)] = chain_root(cell_name)

chains = {{}}
for cell_name in chain_parent:
    chains.setdefault(chain_root(cell_name), []).append(cell_name)
for members in chains.values():
    votes = {{}}
    for cell_name in members:
        if cell_name in bound:
            votes[bound[cell_name]] = votes.get(bound[cell_name], 0) + 1
    region = max(sorted(votes), key=lambda name: votes[name]) if votes else None
    for cell_name in members:
        if region is None:
            bound.pop(cell_name, None)
        else:
            bound[cell_name] = region

# A flip-flop fed on DI shares its slice with the LUT that feeds it, and the
# packer makes the pair one cluster, so both must take one region. A pair
# split between a region and free placement, or between two regions, has no
# legal place at all. The LUT's region wins, and a pair with a free LUT
# stays free.
def driver_of(cell, port_name):
    for name, port in cell.ports:
        if name == port_name and port.net is not None and port.net.driver.cell is not None:
            return port.net.driver
    return None

pairs_joined = 0
for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    driver = driver_of(cell, "DI")
    if driver is None or driver.cell.type != "TRELLIS_COMB":
        continue
    lut_region = bound.get(driver.cell.name)
    if bound.get(cell_name) == lut_region:
        continue
    pairs_joined += 1
    if lut_region is None:
        del bound[cell_name]
    else:
        bound[cell_name] = lut_region

# Each region is split into its logic cells and its EBR. The placer clamps
# a cell to the bounding box of its region's bels, so an EBR row segment
# beyond the logic would widen that box into the neighbouring regions.
#
# Every cell bound to no region is held to the bels of no occupied region,
# so that no bel belongs to two regions. The annealer swaps a cell with the
# one on its target bel without checking the displaced cell's region, and
# then loops for ever looking for a bel of that region near a place outside
# it. With disjoint regions both cells of a swap always share one region.
occupied = set(bound.values())
sites = {{}}
for name in REGIONS:
    for part in (name, name + "/ebr"):
        ctx.createRectangularRegion(part, 1, 1, 0, 0)
        sites[part] = {{}}
ctx.createRectangularRegion(FREE, 1, 1, 0, 0)
sites[FREE] = {{}}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in PLACED_TYPES:
        continue
    loc = ctx.getBelLocation(bel)
    held = False
    for name, rectangles in REGIONS.items():
        if any(x0 <= loc.x <= x1 and y0 <= loc.y <= y1 for x0, y0, x1, y1 in rectangles):
            part = name + "/ebr" if kind == EBR_TYPE else name
            ctx.addBelToRegion(part, bel)
            sites[part][kind] = sites[part].get(kind, 0) + 1
            held = held or name in occupied
    if not held:
        ctx.addBelToRegion(FREE, bel)
        sites[FREE][kind] = sites[FREE].get(kind, 0) + 1

used = {{part: {{}} for part in sites}}
for cell_name, cell in ctx.cells:
    if cell.type not in PLACED_TYPES:
        continue
    region = bound.get(cell_name)
    if region is None:
        part = FREE
    else:
        part = region + "/ebr" if cell.type == EBR_TYPE else region
    ctx.constrainCellToRegion(cell_name, part)
    used[part][cell.type] = used[part].get(cell.type, 0) + 1

# A region with more cells than bels of a kind cannot be placed, which is
# certain for the cells of no region once every region holds cells
short = [f"{{part}} {{kind}} {{count}}/{{sites[part].get(kind, 0)}}" for part in used
         for kind, count in used[part].items() if count > sites[part].get(kind, 0)]
if short:
    raise RuntimeError("regions: more cells than bels in " + ", ".join(short))

# Fill of every region by the cells bound to it
for part in sites:
    shown = [f"{{kind}} {{used[part].get(kind, 0)}}/{{sites[part].get(kind, 0)}}" for kind in PLACED_TYPES
             if sites[part].get(kind, 0)]
    print(f"region {{part}}: " + ", ".join(shown))
left = sum(1 for name, _ in packer_cells if name not in bound)
print(f"regions: {{len(bound)}} cells bound, {{left}} packer-made cells in no region, "
      f"{{pairs_joined}} LUT and flip-flop pairs joined")
'''


def write_pre_place(regions, path):
    prefixes = sorted(((p, name) for name, r in regions.items() for p in r["prefixes"]),
                      key=lambda item: -len(item[0]))
    text = PRE_PLACE.format(regions={n: r["rectangles"] for n, r in regions.items()}, prefixes=prefixes,
                            types=PLACED_TYPES)
    # Runs of several seeds regenerate the script side by side, so it is
    # replaced whole rather than rewritten in place.
    target = Path(path)
    target.parent.mkdir(parents=True, exist_ok=True)
    with tempfile.NamedTemporaryFile("w", dir=target.parent, delete=False, suffix=".tmp") as handle:
        handle.write(text)
    Path(handle.name).replace(target)


# ============================================================================
# Command line
# ============================================================================
def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the placement regions and write nextpnr's pre-place script.")
    parser.add_argument("--table", default=str(TABLE))
    parser.add_argument("--units", default=str(UNITS))
    parser.add_argument("--pins", default=str(PINS))
    parser.add_argument("--device-cache", help="listing of the device's tiles, made on the first run")
    parser.add_argument("--out", help="pre-place script to write when every check passes")
    args = parser.parse_args(argv)

    try:
        regions = read_table(args.table, read_units(args.units))
        tiles = read_device(args.device_cache)
        figures, faults = check(regions, tiles, link_pins(args.pins))
    except (RegionError, OSError, ValueError, KeyError) as error:
        print(f"gen_regions: {error}", file=sys.stderr)
        return 1

    print(f"{'region':<12} {'budget':>7} {'logic':>7} {'fill':>6} {'ff':>6} {'ff fill':>8} {'ebr':>4} {'need':>5}")
    for name, figure in figures.items():
        print(f"{name:<12} {figure['budget']:>7} {figure['logic']:>7} {figure['fill']:>6.0%} "
              f"{figure['flops']:>6} {figure['flop_fill']:>8.0%} {figure['ebr']:>4} {figure['need']:>5}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"gen_regions: {len(faults)} faults in {args.table}", file=sys.stderr)
        return 1
    if args.out:
        write_pre_place(regions, args.out)
        print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
