#!/usr/bin/env python3
# ============================================================================
# summarize.py : per-file RTL line coverage from an lcov file
# ============================================================================
import os
import sys


def read_info(path):
    """Returns {file: {line: count}}; a line counts as hit only when every
    coverage point on it was hit."""
    files = {}
    current = None
    with open(path, encoding="utf-8") as handle:
        for raw in handle:
            line = raw.strip()
            if line.startswith("SF:"):
                current = files.setdefault(os.path.relpath(line[3:]), {})
            elif line.startswith("DA:") and current is not None:
                number, count = line[3:].split(",")[:2]
                number, count = int(number), int(count)
                current[number] = min(count, current.get(number, count))
            elif line == "end_of_record":
                current = None
    return files


def main(path, minimum):
    try:
        files = read_info(path)
    except (OSError, ValueError) as error:
        print(f"coverage: cannot read {path}: {error}")
        return 1

    # the testbench, its models and library cells are not counted
    rtl = {name: lines for name, lines in files.items() if name.startswith("rtl/")}
    if not rtl:
        print(f"coverage: no RTL file in {path}")
        return 1

    total = hit = 0
    print(f"  {'file':40s} {'lines':>6s} {'hit':>6s} {'cover':>7s}")
    for name in sorted(rtl):
        lines = rtl[name]
        covered = sum(1 for count in lines.values() if count > 0)
        total += len(lines)
        hit += covered
        share = 100.0 * covered / len(lines) if lines else 100.0
        print(f"  {name:40s} {len(lines):6d} {covered:6d} {share:6.1f} %")
    share = 100.0 * hit / total if total else 0.0
    print(f"  {'total':40s} {total:6d} {hit:6d} {share:6.1f} %")

    if total == 0:
        print("coverage: no coverage points in the RTL")
        return 1
    if share < minimum:
        print(f"coverage: FAIL, {share:.1f} % of RTL lines is under {minimum:g} %")
        return 1
    print(f"coverage: PASS, {share:.1f} % of RTL lines (at least {minimum:g} %)")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: summarize.py coverage.info minimum_percent")
        sys.exit(2)
    sys.exit(main(sys.argv[1], float(sys.argv[2])))
