#!/usr/bin/env python3
# ============================================================================
# check_pnr.py : nextpnr timing, hold, crossing and utilization checks
# ============================================================================
import json
import re
import sys

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
CROSS = re.compile(r"Max delay (posedge|negedge) (\S+)\s+-> (posedge|negedge) (\S+)\s*:\s+([\d.]+) ns")
LPF_FREQ = re.compile(r"^\s*FREQUENCY\s+(PORT|NET)\s+\"([^\"]+)\"\s+([\d.]+)\s*MHz", re.M)

# nextpnr prints the hold section only when it has found a violation, so a
# clean log has no such line. Any other line naming hold/min time is unparsed
# and fails the check.
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing \d+ worst paths\):\s*$")
HOLD_PATH = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for (clock '[^']*'|path '[^']*' -> '[^']*'):\s*$")
ERROR_LINE = re.compile(r"^ERROR: (.*)$")

# nextpnr 0.11.1 applies the delay between two clocks that share a driver
# with the wrong sign, so it flags the safe direction and misses the real
# hold failure. Such a pair fails the check instead of being trusted.
RELATED_PAIR = re.compile(r"^Info: Clock to clock delay (.+?)\s*:\s+(-?[\d.]+) ns\s*$")
RELATED_SEGMENT = re.compile(r"^(?:Info|ERROR|Warning):\s+clk-to-clk\s")

# Clocks that reach only an I/O cell have no register path for nextpnr to
# time; they are reported as such instead of failing.
IO_ONLY_CLOCKS = {"clk_sram_ph": "drives only the ODDRX1F of sram_clk"}


# ----------------------------------------------------------------------------
# Log completeness
# ----------------------------------------------------------------------------
def check_complete(log, problems):
    """Returns the part of the log after routing; a cut or crashed log fails."""
    if "Info: Routing complete." not in log:
        problems.append("the log has no completed routing")
        return ""
    routed = log.split("Info: Routing complete.")[-1]
    if "Info: Slack histogram:" not in routed:
        problems.append("the log has no slack histogram after routing")
    lines = [line for line in log.splitlines() if line.strip()]
    if not lines or lines[-1].strip() != "Info: Program finished normally.":
        problems.append("the log does not end with 'Program finished normally.'")
    return routed


# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
def check_hold(log, complete, problems):
    counts = []
    paths = []
    pairs = []
    segments = 0
    for line in log.splitlines():
        pair = RELATED_PAIR.match(line)
        if pair:
            pairs.append(" ".join(pair.group(1).split()))
        segments += bool(RELATED_SEGMENT.match(line))
        if "Hold/min time" not in line:
            continue
        count = HOLD_COUNT.match(line)
        path = HOLD_PATH.match(line)
        if count:
            counts.append(int(count.group(1)))
        elif path:
            paths.append(path.group(1))
        else:
            problems.append(f"unparsed hold line: {line.strip()!r}")

    for pair in sorted(set(pairs)):
        problems.append(f"related clocks {pair}: the nextpnr hold and setup results for them are not valid")
    if segments and not pairs:
        problems.append(f"{segments} clock-to-clock path segments: the nextpnr results for related clocks are not valid")

    violations = max(counts[-1] if counts else 0, len(paths))
    if violations == 0 and not complete:
        print("  hold: not judged, the log is incomplete")
    elif violations == 0:
        print("  hold: no violation reported by nextpnr")
    else:
        print(f"  hold: {violations} violations reported by nextpnr")
        for name in sorted(set(paths)):
            print(f"    {paths.count(name):3d} shown for {name}")
        problems.append(f"nextpnr reports {violations} hold/min time violations")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main(log_path, report_path, lpf_path):
    problems = []
    try:
        log = open(log_path, encoding="utf-8", errors="replace").read()
        report = json.load(open(report_path))
        lpf = open(lpf_path).read()
    except (OSError, ValueError) as error:
        print(f"check_pnr: cannot read inputs: {error}")
        return 1

    routed = check_complete(log, problems)
    complete = not problems

    # clocks after routing
    clocks = {}
    for name, achieved, verdict, target in FMAX.findall(routed):
        clocks[name] = (float(achieved), verdict, float(target))
    if not clocks:
        problems.append("no 'Max frequency' lines after routing")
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

    check_hold(log, complete, problems)

    # other errors
    for line in log.splitlines():
        error = ERROR_LINE.match(line)
        if error and not FMAX.search(line) and "Hold/min time" not in line:
            problems.append(f"nextpnr error: {error.group(1).strip()}")

    # crossings
    # A crossing must be shorter than the faster clock's period, which bounds
    # the skew seen by Gray-coded pointers and held handshake buses.
    periods = {name: 1000.0 / target for name, (_a, _v, target) in clocks.items()}
    for _edge_a, source, _edge_b, sink, delay in CROSS.findall(routed):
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
