#!/usr/bin/env python3
# ============================================================================
# check_pnr.py : nextpnr timing, crossing and utilization checks
# ============================================================================
"""Reads a nextpnr-ecp5 log and JSON report and fails on any unmet figure.

Every clock of the LPF must appear with PASS. Every path between two clocks
must be shorter than the faster clock's period, which bounds the skew seen by
Gray-coded pointers and held handshake buses.
"""
import json
import re
import sys

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
CROSS = re.compile(r"Max delay (posedge|negedge) (\S+)\s+-> (posedge|negedge) (\S+)\s*:\s+([\d.]+) ns")
# Clocks that reach only an I/O cell have no register path for nextpnr to
# time; they are reported as such instead of failing.
IO_ONLY_CLOCKS = {"clk_sram_ph": "drives only the ODDRX1F of sram_clk"}
LPF_FREQ = re.compile(r"^\s*FREQUENCY\s+(PORT|NET)\s+\"([^\"]+)\"\s+([\d.]+)\s*MHz", re.M)


def main(log_path, report_path, lpf_path):
    problems = []
    try:
        log = open(log_path, encoding="utf-8", errors="replace").read()
        report = json.load(open(report_path))
        lpf = open(lpf_path).read()
    except (OSError, ValueError) as error:
        print(f"check_pnr: cannot read inputs: {error}")
        return 1

    # only the timing after routing counts
    if "Routing complete." not in log:
        problems.append("the log has no completed routing")
    log = log.split("Routing complete.")[-1]

    # clocks
    clocks = {}
    for name, achieved, verdict, target in FMAX.findall(log):
        clocks[name] = (float(achieved), verdict, float(target))
    if not clocks:
        problems.append("no 'Max frequency' lines in the log")
    print(f"  {'clock':48s} {'Fmax':>9s} {'target':>9s}")
    for name, (achieved, verdict, target) in sorted(clocks.items()):
        print(f"  {name:48s} {achieved:9.2f} {target:9.2f} {verdict}")
        if verdict != "PASS":
            problems.append(f"clock {name} fails: {achieved} MHz against {target} MHz")

    constrained = LPF_FREQ.findall(lpf)
    if not constrained:
        problems.append("no FREQUENCY constraint in the LPF")
    for _kind, name, _mhz in constrained:
        if any(name in clock for clock in clocks):
            continue
        if name in IO_ONLY_CLOCKS:
            print(f"  not timed: {name} ({IO_ONLY_CLOCKS[name]})")
        else:
            problems.append(f"constrained clock {name} has no timing result")

    # crossings
    periods = {name: 1000.0 / target for name, (_a, _v, target) in clocks.items()}
    for _edge_a, source, _edge_b, sink, delay in CROSS.findall(log):
        if source == sink or "<async>" in (source, sink):
            continue
        bound = min(periods.get(source, 1e9), periods.get(sink, 1e9))
        verdict = "ok" if float(delay) <= bound else "OVER"
        print(f"  crossing {source} -> {sink}: {float(delay):.2f} ns (bound {bound:.2f} ns) {verdict}")
        if verdict != "ok":
            problems.append(f"crossing {source} -> {sink} is {delay} ns, over {bound:.2f} ns")

    # utilization
    used = report.get("utilization", {})
    if not used:
        problems.append("no utilization in the report")
    for cell in ("TRELLIS_SLICE", "TRELLIS_COMB", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO", "DCCA"):
        if cell in used:
            print(f"  {cell:16s} {used[cell]['used']:7d} of {used[cell]['available']:7d}")

    for problem in problems:
        print(f"check_pnr: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: check_pnr.py nextpnr.log report.json upf.lpf")
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
