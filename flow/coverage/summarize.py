#!/usr/bin/env python3
# ============================================================================
# summarize.py : RTL line coverage per file and unit from lcov
# ============================================================================
import os
import sys

KNOWN = ("TN:", "FN:", "FNDA:", "FNF:", "FNH:", "BRDA:", "BRF:", "BRH:", "LF:", "LH:")


def read_info(path):
    """Returns {file: {line: count}}; a line counts as hit only when every
    coverage point on it was hit."""
    files = {}
    current = None
    with open(path, encoding="utf-8") as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if line.startswith("SF:"):
                if current is not None:
                    raise ValueError(f"line {number}: SF inside a record")
                current = files.setdefault(os.path.relpath(line[3:]), {})
            elif line.startswith("DA:"):
                if current is None:
                    raise ValueError(f"line {number}: DA outside a record")
                fields = line[3:].split(",")
                if len(fields) < 2:
                    raise ValueError(f"line {number}: {line}")
                row, count = int(fields[0]), int(fields[1])
                current[row] = min(count, current.get(row, count))
            elif line == "end_of_record":
                if current is None:
                    raise ValueError(f"line {number}: end_of_record outside a record")
                current = None
            elif not line.startswith(KNOWN):
                raise ValueError(f"line {number}: {line[:60]}")
    if current is not None:
        raise ValueError("last record has no end_of_record")
    return files


def share(hit, total):
    return 100.0 * hit / total if total else 100.0


def main(path, minimum, uncovered_path=None):
    try:
        files = read_info(path)
    except (OSError, ValueError) as error:
        print(f"coverage: FAIL, cannot read {path}: {error}")
        return 1

    # Only the RTL counts, units not yet built included. The testbench, its
    # models and the primitive models are left out.
    rtl = {name: lines for name, lines in files.items() if name.startswith("rtl/")}
    if not rtl:
        print(f"coverage: FAIL, no RTL file in {path}")
        return 1

    # ------------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------------
    units = {}
    total = hit = 0
    print(f"  {'file':40s} {'lines':>6s} {'hit':>6s} {'cover':>7s}")
    for name in sorted(rtl):
        lines = rtl[name]
        covered = sum(1 for count in lines.values() if count > 0)
        total += len(lines)
        hit += covered
        unit = units.setdefault(os.path.dirname(name), [0, 0])
        unit[0] += len(lines)
        unit[1] += covered
        print(f"  {name:40s} {len(lines):6d} {covered:6d} {share(covered, len(lines)):6.1f} %")

    # ------------------------------------------------------------------------
    # Units
    # ------------------------------------------------------------------------
    print()
    print(f"  {'unit':40s} {'lines':>6s} {'hit':>6s} {'cover':>7s}")
    for name in sorted(units):
        lines, covered = units[name]
        print(f"  {name:40s} {lines:6d} {covered:6d} {share(covered, lines):6.1f} %")
    print(f"  {'total':40s} {total:6d} {hit:6d} {share(hit, total):6.1f} %")

    if uncovered_path:
        with open(uncovered_path, "w", encoding="utf-8") as handle:
            for name in sorted(rtl):
                missed = sorted(row for row, count in rtl[name].items() if count == 0)
                if missed:
                    handle.write(f"{name}: {' '.join(str(row) for row in missed)}\n")

    if total == 0:
        print("coverage: FAIL, no coverage points in the RTL")
        return 1
    figure = share(hit, total)
    if figure < minimum:
        print(f"coverage: FAIL, {figure:.1f} % of RTL lines is under {minimum:g} %")
        return 1
    print(f"coverage: PASS, {figure:.1f} % of RTL lines (at least {minimum:g} %)")
    return 0


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        print("usage: summarize.py coverage.info minimum_percent [uncovered.txt]")
        sys.exit(2)
    sys.exit(main(sys.argv[1], float(sys.argv[2]), sys.argv[3] if len(sys.argv) == 4 else None))
