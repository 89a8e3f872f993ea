#!/usr/bin/env python3
# ============================================================================
# place_map.py : placement of a routed design by unit
# ============================================================================
"""Draws every placed cell of a nextpnr JSON (--write) as one pixel block.

Cells are coloured by the unit that their hierarchical name starts with, so
the picture shows where each unit sits on the die. The output is a PNG made
with the standard library alone. The cell count and bounding box of every
unit are printed, and with --regions the cells that lie outside the region
given to their prefix are counted too.
"""
import argparse
import json
import re
import struct
import sys
import zlib

SCALE = 4
UNITS = [
    ("core.table_unit",        (220, 40, 40),   "stream table"),
    ("core.meters",            (240, 160, 0),   "meters"),
    ("core.sessions",          (150, 90, 30),   "sessions"),
    ("core.g_lane[0].downlink", (40, 90, 220),   "downlink 0"),
    ("core.g_lane[1].downlink", (40, 160, 230),  "downlink 1"),
    ("core.g_lane[2].downlink", (30, 200, 200),  "downlink 2"),
    ("core.g_lane[3].downlink", (110, 60, 220),  "downlink 3"),
    ("core.g_lane[0].uplink",   (250, 230, 60),  "uplink 0"),
    ("core.g_lane[1].uplink",   (200, 200, 120), "uplink 1"),
    ("core.g_lane[2].uplink",   (250, 140, 90),  "uplink 2"),
    ("core.g_lane[3].uplink",   (180, 120, 60),  "uplink 3"),
    ("g_rx",                   (40, 170, 60),   "receive MACs"),
    ("g_tx",                   (150, 210, 60),  "transmit MACs"),
    ("core",                   (255, 120, 180), "core, other"),
    ("",                       (120, 120, 120), "top, other"),
]
BEL = re.compile(r"X(\d+)/Y(\d+)/")

# Cells that the placer moves; I/O cells and their registers are fixed by the pins
FABRIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"}
REGION_COLUMNS = ["prefix", "x0", "y0", "x1", "y1", "reason"]
# set by floorplan.py on every cell that it constrains
REGION_ATTRIBUTE = "floorplan_region"
OUTLINE = (0, 0, 0)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_regions(path):
    """Returns [(prefix, (x0, y0, x1, y1), reason)] or raises ValueError."""
    with open(path, encoding="utf-8") as handle:
        rows = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not rows or rows[0].split("\t") != REGION_COLUMNS:
        raise ValueError(f"{path}: the first row must be the header {' '.join(REGION_COLUMNS)}")
    regions = []
    for number, line in enumerate(rows[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(REGION_COLUMNS):
            raise ValueError(f"{path}: row {number} has {len(fields)} fields")
        prefix, *corners, reason = fields
        try:
            x0, y0, x1, y1 = (int(value) for value in corners)
        except ValueError:
            raise ValueError(f"{path}: row {number} has a corner that is not a tile number") from None
        if not prefix or x0 > x1 or y0 > y1:
            raise ValueError(f"{path}: row {number} has no prefix or an empty box")
        regions.append((prefix, (x0, y0, x1, y1), reason))
    if not regions:
        raise ValueError(f"{path}: no regions")
    return regions


def region_of(name, given, regions):
    """The region that floorplan.py gave the cell, else that of its longest prefix."""
    if given is not None:
        return next(((prefix, box) for prefix, box, _r in regions if prefix == given), (given, None))
    best = None
    for prefix, box, _reason in regions:
        if name.startswith(prefix) and (best is None or len(prefix) > len(best[0])):
            best = (prefix, box)
    return best


def placed_cells(json_path):
    with open(json_path) as handle:
        design = json.load(handle)
    if not isinstance(design, dict) or not isinstance(design.get("modules"), dict):
        raise ValueError("not a nextpnr JSON: no modules")
    cells = []
    for module in design["modules"].values():
        for name, cell in module.get("cells", {}).items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
            match = BEL.match(bel)
            if match:
                given = cell.get("attributes", {}).get(REGION_ATTRIBUTE)
                cells.append((int(match.group(1)), int(match.group(2)), name, cell.get("type", ""), given))
    return cells


def unit_of(name):
    for index, (prefix, _colour, _label) in enumerate(UNITS):
        if name.startswith(prefix):
            return index
    return len(UNITS) - 1


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def spread(points):
    """Bounding box and the box of the middle 90 % of the points."""
    xs = sorted(x for x, _y in points)
    ys = sorted(y for _x, y in points)
    low = len(xs) // 20
    high = len(xs) - 1 - low
    return (xs[0], ys[0], xs[-1], ys[-1]), (xs[low], ys[low], xs[high], ys[high])


def box_text(box):
    return f"X{box[0]}-{box[2]} Y{box[1]}-{box[3]}"


def report(cells, regions):
    """Prints the unit and region tables; returns the number of problems."""
    per_unit = [[] for _ in UNITS]
    per_region = {prefix: [] for prefix, _box, _reason in regions or []}
    # A floorplan run marks the cells that it constrained, and only those count
    marked = any(given is not None for _x, _y, _n, _k, given in cells)
    problems = 0
    for x, y, name, kind, given in cells:
        outside = 0
        found = None
        if regions and kind in FABRIC and (given is not None or not marked):
            found = region_of(name, given, regions)
        if found and found[1] is None:
            print(f"place_map: cell {name} was given region {given}, which the table does not hold")
            problems += 1
        elif found:
            prefix, (x0, y0, x1, y1) = found
            outside = int(not (x0 <= x <= x1 and y0 <= y <= y1))
            per_region[prefix].append((x, y, outside))
        per_unit[unit_of(name)].append((x, y, kind, outside))

    print(f"  {'unit':16s} {'cells':>7s} {'logic':>7s}  {'bounding box':18s} {'middle 90 %':18s}"
          + (f" {'outside':>7s}" if regions else ""))
    for (_prefix, _colour, label), members in zip(UNITS, per_unit):
        logic = [(x, y) for x, y, kind, _o in members if kind in FABRIC]
        line = f"  {label:16s} {len(members):7d} {len(logic):7d}  "
        if logic:
            whole, middle = spread(logic)
            line += f"{box_text(whole):18s} {box_text(middle):18s}"
        else:
            line += f"{'-':18s} {'-':18s}"
        if regions:
            line += f" {sum(o for _x, _y, _k, o in members):7d}"
        print(line)
    if not regions:
        return 0

    print(f"  {'region prefix':28s} {'region':18s} {'cells':>7s} {'outside':>7s}  bounding box")
    for prefix, box, _reason in regions:
        members = per_region[prefix]
        placed = box_text(spread([(x, y) for x, y, _o in members])[0]) if members else "-"
        print(f"  {prefix:28s} {box_text(box):18s} {len(members):7d} "
              f"{sum(o for _x, _y, o in members):7d}  {placed}")
        if not members:
            print(f"place_map: region prefix {prefix} matches no placed logic cell")
            problems += 1
    total = sum(o for members in per_region.values() for _x, _y, o in members)
    print(f"place_map: {total} logic cells outside their regions")
    return problems + (total > 0)


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(png_path, cells, regions):
    width = (max(cell[0] for cell in cells) + 1) * SCALE
    height = (max(cell[1] for cell in cells) + 1) * SCALE
    pixels = [[255] * (3 * width) for _ in range(height)]
    for x, y, name, _kind, _given in cells:
        colour = UNITS[unit_of(name)][1]
        for dy in range(SCALE - 1):
            row = pixels[y * SCALE + dy]
            for dx in range(SCALE - 1):
                base = 3 * (x * SCALE + dx)
                row[base:base + 3] = colour

    # region outlines on the tile borders
    for _prefix, (x0, y0, x1, y1), _reason in regions or []:
        left, right = x0 * SCALE, min((x1 + 1) * SCALE, width) - 1
        top, bottom = y0 * SCALE, min((y1 + 1) * SCALE, height) - 1
        for px in range(left, right + 1):
            pixels[top][3 * px:3 * px + 3] = OUTLINE
            pixels[bottom][3 * px:3 * px + 3] = OUTLINE
        for py in range(top, bottom + 1):
            pixels[py][3 * left:3 * left + 3] = OUTLINE
            pixels[py][3 * right:3 * right + 3] = OUTLINE
    write_png(png_path, width, height, pixels)
    print(f"place_map: {len(cells)} cells, {width} x {height} pixels")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Placement of a routed nextpnr JSON by unit.")
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    parser.add_argument("picture", nargs="?", help="PNG to draw")
    parser.add_argument("--regions", help="region table (prefix, x0, y0, x1, y1, reason)")
    args = parser.parse_args()

    try:
        cells = placed_cells(args.routed)
    except (OSError, ValueError) as error:
        print(f"place_map: cannot read {args.routed}: {error}")
        return 1
    if not cells:
        print(f"place_map: no placed cells in {args.routed}")
        return 1
    regions = None
    if args.regions:
        try:
            regions = read_regions(args.regions)
        except (OSError, ValueError) as error:
            print(f"place_map: cannot read regions: {error}")
            return 1

    if args.picture:
        draw(args.picture, cells, regions)
    return 1 if report(cells, regions) else 0


if __name__ == "__main__":
    sys.exit(main())
