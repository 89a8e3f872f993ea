#!/usr/bin/env python3
# ============================================================================
# unit_usage.py : cells of each unit in the synthesized card
# ============================================================================
"""Count the cells of each unit in the flattened netlist of synth_ecp5.

Yosys names every cell after a net of its own hierarchy, so a cell belongs to
the first unit whose pattern matches its name. The units are the rows of the
requirements' estimate, with the sessions and the remainder added.
"""

import argparse
import collections
import json
import re
import sys

# Unit rows, first match wins
UNITS = [
    ("RGMII MAC with FIFOs and counters", 8, 2000, 3,
     r"^(g_rx\[\d\]\.|g_tx\[\d\]\.|n3_|n6_)"),
    ("N6 parser and key extractor", 4, 800, 0,
     r"^core\.g_lane\[\d\]\.downlink\.ingress\."),
    ("Stream table", 1, 6000, 6, r"^core\.table_unit\."),
    ("Meters", 1, 3000, 32, r"^core\.(meters|meter_tap|g_meter_request\[\d\])\."),
    ("QoS-flow mapper and GTP-U encapsulator", 4, 2500, 10, r"^core\.g_lane\[\d\]\.downlink\."),
    ("GTP-U decapsulator and TEID/QFI check", 4, 1500, 6, r"^core\.g_lane\[\d\]\.uplink\."),
    ("Sessions and peers", 1, None, None, r"^core\.sessions\."),
    ("Register bus and table maintenance", 1, 2000, 4,
     r"^(qspi[._]|master[._]|registers[._]|core\.(bridge|g_slice\[\d\]|g_near\[\d\])\.)"),
    ("Clocks, resets and the rest", 1, None, None, r""),
]

KINDS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON netlist written by synth_ecp5")
    parser.add_argument("--top", default="upf_top")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
        cells = design["modules"][args.top]["cells"]
    except (OSError, ValueError, KeyError) as error:
        print(f"unit_usage: FAIL, cannot read {args.netlist}: {error}")
        return 1

    patterns = [re.compile(unit[4]) for unit in UNITS]
    counts = [collections.Counter() for _ in UNITS]
    totals = collections.Counter()
    for name, cell in cells.items():
        kind = cell["type"]
        if kind not in KINDS:
            continue
        totals[kind] += 1
        for index, pattern in enumerate(patterns):
            if pattern.search(name):
                counts[index][kind] += 1
                break

    # Every counted unit must hold cells, or a renamed hierarchy went unseen
    empty = [UNITS[i][0] for i in range(len(UNITS)) if not counts[i]]
    header = f"{'Unit':40s} {'Count':>5s} {'LUT4':>7s} {'CCU2C':>6s} {'LUTRAM':>6s} " \
             f"{'FF':>7s} {'EBR':>4s} {'MULT':>4s} {'LUT est':>8s} {'EBR est':>7s}"
    print(header)
    for (label, count, lut_each, ebr_each, _), counter in zip(UNITS, counts):
        lut_estimate = f"{count * lut_each:,}" if lut_each else "-"
        ebr_estimate = f"{count * ebr_each}" if ebr_each is not None else "-"
        print(f"{label:40s} {count:5d} {counter['LUT4']:7,d} {counter['CCU2C']:6,d} "
              f"{counter['TRELLIS_DPR16X4']:6,d} {counter['TRELLIS_FF']:7,d} "
              f"{counter['DP16KD']:4d} {counter['MULT18X18D']:4d} {lut_estimate:>8s} {ebr_estimate:>7s}")
    print(f"{'Card':40s} {'':5s} {totals['LUT4']:7,d} {totals['CCU2C']:6,d} "
          f"{totals['TRELLIS_DPR16X4']:6,d} {totals['TRELLIS_FF']:7,d} "
          f"{totals['DP16KD']:4d} {totals['MULT18X18D']:4d} {'46,200':>8s} {'130':>7s}")

    if empty:
        print("unit_usage: FAIL, no cells matched " + ", ".join(empty))
        return 1
    print(f"unit_usage: {totals['LUT4']} LUT4, {totals['CCU2C']} CCU2C, "
          f"{totals['TRELLIS_DPR16X4']} LUT RAM, {totals['DP16KD']} EBR")
    return 0


if __name__ == "__main__":
    sys.exit(main())
