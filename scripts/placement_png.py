#!/usr/bin/env python3
# ============================================================================
# placement_png.py : placement picture from a routed nextpnr netlist
# ============================================================================
import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

SCALE = 4
DEVICE_COLUMNS = 126
DEVICE_ROWS = 95
ROOT = Path(__file__).resolve().parent.parent

# Colour of each group, by instance-name prefix
GROUPS = [
    (re.compile(r"^g_link\[0\]"), (230, 25, 75)),
    (re.compile(r"^g_link\[1\]"), (60, 180, 75)),
    (re.compile(r"^g_link\[2\]"), (0, 130, 200)),
    (re.compile(r"^g_link\[3\]"), (245, 130, 48)),
    (re.compile(r"^g_link\[4\]"), (145, 30, 180)),
]
OTHER = (120, 120, 120)
BACKGROUND = (255, 255, 255)
GRID = (235, 235, 235)
SHARED_OUTLINE = (0, 0, 0)


def bel_location(cell):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    if not match:
        return None
    return int(match[1]), int(match[2])


def colour(name):
    for pattern, rgb in GROUPS:
        if pattern.search(name):
            return rgb
    return OTHER


def outline_colour(region):
    match = re.match(r"link(\d)", region)
    return GROUPS[int(match[1])][1] if match and int(match[1]) < len(GROUPS) else SHARED_OUTLINE


def draw_regions(pixels, table):
    """Outline of every region, drawn on the tile edges that face another region."""
    sys.path.insert(0, str(ROOT / "scripts"))
    import gen_regions

    regions = gen_regions.read_table(table, gen_regions.read_units(gen_regions.UNITS))
    height, width = len(pixels), len(pixels[0])
    for name, region in regions.items():
        tiles = {(x, y) for x0, y0, x1, y1 in region["rectangles"]
                 for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)}
        rgb = outline_colour(name)
        for x, y in tiles:
            left, top = x * SCALE - 1, y * SCALE - 1
            edges = []
            if (x - 1, y) not in tiles:
                edges += [(left, top + k) for k in range(SCALE + 1)]
            if (x + 1, y) not in tiles:
                edges += [(left + SCALE, top + k) for k in range(SCALE + 1)]
            if (x, y - 1) not in tiles:
                edges += [(left + k, top) for k in range(SCALE + 1)]
            if (x, y + 1) not in tiles:
                edges += [(left + k, top + SCALE) for k in range(SCALE + 1)]
            for px, py in edges:
                if 0 <= px < width and 0 <= py < height:
                    pixels[py][px] = rgb
    return len(regions)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                     chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Draw where each link's cells were placed.")
    parser.add_argument("routed", help="netlist written by nextpnr --write")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--regions", default=str(ROOT / "flow/regions.txt"),
                        help="region table whose outlines are drawn, or 'none'")
    args = parser.parse_args(argv)

    netlist = json.loads(Path(args.routed).read_text())
    tops = [module for module in netlist["modules"].values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("error: the netlist has no single top module")

    placed = []
    for name, cell in tops[0]["cells"].items():
        location = bel_location(cell)
        if location:
            placed.append((location, colour(name)))
    if not placed:
        sys.exit("error: no placed cell in the netlist (was it written after routing?)")

    # The picture covers the whole device even where the design is sparse
    columns = max(max(x for (x, _), _ in placed), DEVICE_COLUMNS) + 2
    rows = max(max(y for (_, y), _ in placed), DEVICE_ROWS) + 2
    width, height = columns * SCALE, rows * SCALE
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for y in range(0, height, SCALE * 10):
        pixels[y] = [GRID] * width

    for (x, y), rgb in placed:
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = rgb

    outlined = 0 if args.regions == "none" else draw_regions(pixels, args.regions)

    write_png(Path(args.png), width, height, pixels)
    print(f"{len(placed)} cells drawn, {columns} x {rows} tiles, {outlined} regions outlined")


if __name__ == "__main__":
    main()
