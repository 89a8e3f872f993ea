#!/usr/bin/env python3
# ============================================================================
# floorplan_regions.py : placement regions of the card from its pins
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pinplan import IODB, load_pins  # noqa: E402

TILEGRID = IODB.parent / "tilegrid.json"
TILE = re.compile(r"^R(\d+)C(\d+):PLC")
LOCATE = re.compile(r'^LOCATE COMP "([^"]+)" SITE "([^"]+)";', re.M)


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
# Each region is the box of its anchor pins' tiles, taken inward from the pin
# edge by reach tiles, grown along the edge by grow tiles at both ends and then
# to at least least tiles, and clipped to the logic tiles. Anchors on two
# opposite edges give a band across the die between them.
def rgmii_receive(side, port):
    return [f"{side}_rxd[{4 * port + bit}]" for bit in range(4)] + [f"{side}_rx_ctl[{port}]"]


def rgmii_all(side, port):
    return (rgmii_receive(side, port) + [f"{side}_rxc[{port}]", f"{side}_txc[{port}]",
                                          f"{side}_tx_ctl[{port}]"]
            + [f"{side}_txd[{4 * port + bit}]" for bit in range(4)])


def sram(ports):
    return sorted(port for port in ports if port.startswith("sram_"))


def rules(ports):
    table = []
    for port in range(4):
        table.append((f"g_rx[{port}].port.", rgmii_receive("n6", port), 21, 0, 24,
                      f"receive MAC and FIFO of N6 port {port}, beside its RXD and RX_CTL pins"))
    for port in range(4):
        table.append((f"g_rx[{4 + port}].port.", rgmii_receive("n3", port), 21, 0, 24,
                      f"receive MAC and FIFO of N3 port {port}, beside its RXD and RX_CTL pins"))
    for unit in ("lookup", "sched", "maint", "counter", "phy"):
        table.append((f"core.table_unit.{unit}.", sram(ports), 15, 0, 0,
                      f"stream table {unit}, clk_sram side, under the SRAM pins"))
    for lane in range(4):
        table.append((f"core.g_lane[{lane}].", rgmii_all("n6", lane) + rgmii_all("n3", lane), 0, 8, 0,
                      f"lane {lane}, across the die between N6 port {lane} and N3 port {lane}"))
    return table


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def logic_extent(path):
    try:
        grid = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"floorplan_regions: cannot read {path}: {error}")
    tiles = [TILE.match(name) for name in grid]
    rows = [int(m.group(1)) for m in tiles if m]
    cols = [int(m.group(2)) for m in tiles if m]
    if not rows:
        sys.exit(f"floorplan_regions: no logic tiles in {path}")
    return min(cols), min(rows), max(cols), max(rows)


def region(tiles, reach, grow, least, extent, die):
    x0 = min(x for x, _y in tiles)
    x1 = max(x for x, _y in tiles)
    y0 = min(y for _x, y in tiles)
    y1 = max(y for _x, y in tiles)
    edges = {edge for x, y in tiles for edge, on in (("left", x == 0), ("right", x == die[0]),
                                                       ("top", y == 0), ("bottom", y == die[1])) if on}
    if edges == {"left"}:
        x1 = x0 + reach
    elif edges == {"right"}:
        x0 = x1 - reach
    elif edges == {"top"}:
        y1 = y0 + reach
    elif edges == {"bottom"}:
        y0 = y1 - reach
    elif edges != {"left", "right"}:
        raise ValueError(f"anchors on edges {sorted(edges)}")

    along_y = edges & {"left", "right"}
    low, high = (y0, y1) if along_y else (x0, x1)
    low, high = low - grow, high + grow
    short = least - (high - low + 1)
    if short > 0:
        low, high = low - short // 2, high + short - short // 2
    if along_y:
        y0, y1 = low, high
    else:
        x0, x1 = low, high

    lx0, ly0, lx1, ly1 = extent
    return max(x0, lx0), max(y0, ly0), min(x1, lx1), min(y1, ly1)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Write the placement regions of upf_top from its pins.")
    parser.add_argument("--lpf", default=str(root / "constraints/upf.lpf"))
    parser.add_argument("--iodb", default=str(IODB))
    parser.add_argument("--tilegrid", default=str(TILEGRID))
    parser.add_argument("--out", default=str(root / "flow/floorplan.tsv"))
    args = parser.parse_args()

    pins = load_pins(args.iodb)
    try:
        located = dict(LOCATE.findall(Path(args.lpf).read_text()))
    except OSError as error:
        sys.exit(f"floorplan_regions: cannot read {args.lpf}: {error}")
    if not located:
        sys.exit(f"floorplan_regions: no LOCATE lines in {args.lpf}")
    extent = logic_extent(args.tilegrid)
    die = (max(p["col"] for p in pins.values()), max(p["row"] for p in pins.values()))

    lines = ["# ============================================================================",
             "# floorplan.tsv : placement regions of the card by unit",
             "# ============================================================================",
             "# Generated by tools/floorplan_regions.py from the LPF and the Trellis database.",
             "# Do not edit. Corners are tile columns (x) and rows (y), both inclusive.",
             "prefix\tx0\ty0\tx1\ty1\treason"]
    for prefix, anchors, reach, grow, least, reason in rules(located):
        missing = [port for port in anchors if port not in located]
        if missing or not anchors:
            sys.exit(f"floorplan_regions: {prefix} has anchor ports without a LOCATE: {missing or 'none'}")
        tiles = [(pins[located[port]]["col"], pins[located[port]]["row"]) for port in anchors]
        try:
            box = region(tiles, reach, grow, least, extent, die)
        except ValueError as error:
            sys.exit(f"floorplan_regions: {prefix}: {error}")
        lines.append("\t".join([prefix, *(str(value) for value in box), reason]))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"floorplan_regions: {len(lines) - 6} regions written to {args.out}")


if __name__ == "__main__":
    main()
