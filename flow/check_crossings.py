#!/usr/bin/env python3
# ============================================================================
# check_crossings.py : routed clock crossings against the crossing list
# ============================================================================
import re
import sys

CROSS = re.compile(r"^Info: Max delay (<async>|(?:posedge|negedge) \S+)\s+-> (<async>|(?:posedge|negedge) \S+)\s*:\s+([\d.]+) ns\s*$")
COLUMNS = ["source", "destination", "kind", "bound_ns", "cells"]
KINDS = {"gray", "handshake", "level", "pulse", "reset"}


def clock_name(text):
    """Reduces a nextpnr clock to the name used in the list, as 'edge net'."""
    if text == "<async>":
        return text
    edge, net = text.split(" ", 1)
    net = net.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")
    return f"{edge} {net}"


def listed_name(text):
    text = text.strip()
    return text if text.startswith(("posedge ", "negedge ")) else f"posedge {text}"


def read_list(path):
    bounds = {}
    problems = []
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    rows = [line for line in lines if line.strip() and not line.startswith("#")]
    if not rows or rows[0].split("\t") != COLUMNS:
        return {}, [f"{path}: the first row must be the header {' '.join(COLUMNS)}"]
    for number, line in enumerate(rows[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            problems.append(f"{path}: row {number} has {len(fields)} fields: {line!r}")
            continue
        source, destination, kind, bound, _cells = fields
        if kind not in KINDS:
            problems.append(f"{path}: row {number} has unknown kind {kind!r}")
            continue
        try:
            value = float(bound)
        except ValueError:
            problems.append(f"{path}: row {number} has bound {bound!r}")
            continue
        pair = (listed_name(source), listed_name(destination))
        # nextpnr gives the worst path of a pair, so the tightest bound holds
        bounds[pair] = min(value, bounds.get(pair, value))
    if not bounds and not problems:
        problems.append(f"{path}: no crossings listed")
    return bounds, problems


def read_log(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    if "Routing complete." not in text:
        return {}, [f"{path}: no completed routing"]

    # the summary printed after routing is the one that counts
    routed = text.split("Routing complete.")[-1]
    seen = {}
    problems = []
    for line in routed.splitlines():
        if "Max delay" not in line:
            continue
        match = CROSS.match(line.strip())
        if not match:
            problems.append(f"{path}: cannot read {line.strip()!r}")
            continue
        source, destination = clock_name(match.group(1)), clock_name(match.group(2))
        delay = float(match.group(3))
        pair = (source, destination)
        seen[pair] = max(delay, seen.get(pair, delay))
    if not seen and not problems:
        problems.append(f"{path}: no 'Max delay' lines after routing")
    return seen, problems


def main(log_path, list_path):
    try:
        bounds, problems = read_list(list_path)
        seen, log_problems = read_log(log_path)
    except OSError as error:
        print(f"check_crossings: {error}")
        return 1
    problems += log_problems

    # pairs with <async> are pin paths, and a clock to itself is no crossing
    crossings = {pair: delay for pair, delay in seen.items()
                 if "<async>" not in pair and pair[0].split(" ")[1] != pair[1].split(" ")[1]}

    print(f"  {'source':28s} {'destination':28s} {'delay':>7s} {'bound':>7s}")
    for pair in sorted(set(crossings) | set(bounds)):
        delay = crossings.get(pair)
        bound = bounds.get(pair)
        shown_delay = f"{delay:7.2f}" if delay is not None else "      -"
        shown_bound = f"{bound:7.2f}" if bound is not None else "      -"
        if bound is None:
            verdict = "NOT LISTED"
            problems.append(f"crossing {pair[0]} -> {pair[1]} ({delay:.2f} ns) is not in the list")
        elif delay is None:
            verdict = "NOT FOUND"
            problems.append(f"listed crossing {pair[0]} -> {pair[1]} is not in the routed log")
        elif delay > bound:
            verdict = "OVER"
            problems.append(f"crossing {pair[0]} -> {pair[1]} is {delay:.2f} ns, over its {bound:.2f} ns bound")
        else:
            verdict = "ok"
        print(f"  {pair[0]:28s} {pair[1]:28s} {shown_delay} {shown_bound} {verdict}")

    for problem in problems:
        print(f"check_crossings: {problem}")
    print(f"check_crossings: {len(crossings)} crossings in the log, {len(bounds)} listed, "
          f"{len(problems)} failing")
    return 1 if problems else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: check_crossings.py nextpnr.log crossings.tsv")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
