#!/usr/bin/env python3
# ============================================================================
# check_synth.py : synthesis log checks and resource summary
# ============================================================================
"""Fails on a missing log or statistics section, or on an error in the log."""
import re
import sys

FATAL = [re.compile(p) for p in (
    r"^ERROR",
    r"Latch inferred",
    r"multiple conflicting drivers",
    r"is used but has no driver",
)]
COUNTED = ("LUT4", "TRELLIS_FF", "DP16KD", "PDPW16KD", "MULT18X18D",
           "TRELLIS_DPR16X4", "EHXPLLL", "IDDRX1F", "ODDRX1F", "DELAYG", "CCU2C")


def main(path):
    try:
        text = open(path, encoding="utf-8", errors="replace").read()
    except OSError as error:
        print(f"check_synth: cannot read {path}: {error}")
        return 1

    problems = []
    for line in text.splitlines():
        for pattern in FATAL:
            if pattern.search(line):
                problems.append(line.strip())

    # last statistics block is the whole design after mapping
    blocks = text.split("Printing statistics.")
    if len(blocks) < 2:
        print("check_synth: no statistics section in the log")
        return 1
    stat = blocks[-1]
    counts = {}
    for name in COUNTED:
        found = re.findall(rf"^\s+(\d+)\s+{name}\s*$", stat, re.M)
        found += re.findall(rf"^\s+{name}\s+(\d+)\s*$", stat, re.M)
        counts[name] = max((int(value) for value in found), default=0)
    if counts["LUT4"] == 0:
        problems.append("no LUT4 count found in the statistics")

    for name in COUNTED:
        print(f"  {name:16s} {counts[name]:8d}")
    ebr = counts["DP16KD"] + counts["PDPW16KD"]
    print(f"  {'EBR':16s} {ebr:8d} of 208")
    print(f"  {'LUT4':16s} {counts['LUT4']:8d} of 83640")

    for problem in problems:
        print(f"check_synth: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: check_synth.py yosys.log")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
