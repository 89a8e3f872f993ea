#!/usr/bin/env python3
# ============================================================================
# check_pads.py : SRAM pad registers sit in I/O logic
# ============================================================================
"""Reads a netlist packed by nextpnr and fails unless every SRAM pad register
was taken into an I/O logic cell and every SRAM pin has one."""
import json
import sys

PINS = 36 + 20 + 4 + 3 + 1  # data, address, byte writes, WE/CE/OE, clock


def main(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = list(design["modules"].values())
    if len(modules) != 1:
        sys.exit(f"check_pads: expected one module in {path}")
    cells = modules[0]["cells"]
    logic = [name for name, cell in cells.items() if cell["type"] in ("IOLOGIC", "SIOLOGIC")]
    fabric = [name for name, cell in cells.items()
              if cell["type"] in ("TRELLIS_FF", "TRELLIS_SLICE") and "pad" in name.split(".")[-1]]
    print(f"check_pads: {len(logic)} I/O logic cells, {len(fabric)} pad registers in the fabric")
    if len(logic) != PINS or fabric:
        for name in fabric[:10]:
            print(f"check_pads: in the fabric: {name}")
        sys.exit(1)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_pads.py PACKED_JSON")
    main(sys.argv[1])
