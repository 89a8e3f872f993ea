#!/usr/bin/env python3
# ============================================================================
# pinplan.py : pin and bank plan, LPF and pin table
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
IODB = Path("/usr/local/share/trellis/database/ECP5") / DEVICE / "iodb.json"

# ----------------------------------------------------------------------------
# Bank plan
# ----------------------------------------------------------------------------
SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 6: "left", 7: "left", 8: "bottom"}
VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 4: "3.3", 6: "2.5", 7: "2.5"}
IO_TYPE = {"2.5": "LVCMOS25", "3.3": "LVCMOS33"}

# RGMII ports: (prefix, lane, bank). Two ports per bank, RXC on PCLKT<bank>_<lane % 2>.
RGMII = [("n6", 0, 6), ("n6", 1, 6), ("n6", 2, 7), ("n6", 3, 7),
         ("n3", 0, 3), ("n3", 1, 3), ("n3", 2, 2), ("n3", 3, 2)]

FREQ_PORT = {"osc_25": 25.0, "qspi_sclk": 50.0}
FREQ_NET = {"clk_tx": 125.0, "clk_core": 90.0, "clk_sram": 150.0, "clk_sram_ph": 150.0}
RXC_MHZ = 125.0


def bus(name, width):
    return [f"{name}[{i}]" for i in range(width)]


def rgmii_pins(prefix, lane):
    return ([f"{prefix}_rxc[{lane}]", f"{prefix}_rx_ctl[{lane}]"]
            + [f"{prefix}_rxd[{4 * lane + i}]" for i in range(4)]
            + [f"{prefix}_txc[{lane}]", f"{prefix}_tx_ctl[{lane}]"]
            + [f"{prefix}_txd[{4 * lane + i}]" for i in range(4)])


def sram_pins():
    dq = bus("sram_dq", 36)
    addr = bus("sram_a", 20)
    control = (bus("sram_bw_n", 4)
               + ["sram_we_n", "sram_ce_n", "sram_oe_n", "sram_adv_ld", "sram_cen_n", "sram_zz"])
    # Clock in the middle of the row, data at the ends, address and control between
    return dq[:18] + addr[:10] + control[:5] + ["sram_clk"] + control[5:] + addr[10:] + dq[18:]


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
def load_pins(path):
    try:
        db = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"pinplan: cannot read {path}: {error}")
    if PACKAGE not in db.get("packages", {}):
        sys.exit(f"pinplan: {PACKAGE} not in {path}")
    meta = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
    pins = {}
    for name, loc in db["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        if key not in meta:
            sys.exit(f"pinplan: pin {name} has no PIO metadata")
        m = meta[key]
        pins[name] = {"bank": m["bank"], "row": loc["row"], "col": loc["col"],
                      "pio": loc["pio"], "function": m.get("function", "")}
    return pins


def edge_order(pins, bank):
    names = [n for n, p in pins.items() if p["bank"] == bank]
    if SIDE[bank] in ("left", "right"):
        return sorted(names, key=lambda n: (pins[n]["row"], pins[n]["pio"]))
    return sorted(names, key=lambda n: (pins[n]["col"], pins[n]["pio"]))


def find_function(pins, function):
    found = [n for n, p in pins.items() if p["function"] == function]
    if len(found) != 1:
        sys.exit(f"pinplan: function {function} found on {len(found)} pins")
    return found[0]


# ----------------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------------
def nearest(order, pins, used, centre, count):
    index = order.index(centre)
    free = [n for n in order if n not in used]
    # Keep dedicated clock and PLL pins for their own use where possible
    free.sort(key=lambda n: (pins[n]["function"] != "", abs(order.index(n) - index)))
    if len(free) < count:
        sys.exit(f"pinplan: bank {pins[centre]['bank']} is full")
    return free[:count]


def take_in_order(order, pins, used, count):
    free = [n for n in order if n not in used]
    free.sort(key=lambda n: pins[n]["function"] != "")
    return free[:count]


def assign(pins):
    plan = {}
    used = set()

    def place(port, pin):
        plan[port] = pin
        used.add(pin)

    for prefix, lane, bank in RGMII:
        rxc = find_function(pins, f"PCLKT{bank}_{lane % 2}")
        names = rgmii_pins(prefix, lane)
        place(names[0], rxc)
        order = edge_order(pins, bank)
        for port, pin in zip(names[1:], nearest(order, pins, used, rxc, len(names) - 1)):
            place(port, pin)

    place("osc_25", find_function(pins, "LLC_GPLL0T_IN"))
    place("qspi_sclk", find_function(pins, "GR_PCLK3_0"))

    groups = [
        (6, ["n6_mdc", "n6_mdio"] + bus("n6_phy_rst_n", 4)),
        (3, ["n3_mdc", "n3_mdio"] + bus("n3_phy_rst_n", 4)),
        (3, ["qspi_cs_n"] + bus("qspi_io", 4) + ["irq_n"]),
        (4, ["card_rst_n"] + bus("led", 4)),
    ]
    for bank, names in groups:
        order = edge_order(pins, bank)
        if bank == 3:
            centre = plan["qspi_sclk"] if "qspi_cs_n" in names else order[-1]
            chosen = nearest(order, pins, used, centre, len(names))
        else:
            chosen = take_in_order(order, pins, used, len(names))
        for port, pin in zip(names, chosen):
            place(port, pin)

    top = edge_order(pins, 0) + edge_order(pins, 1)
    for port, pin in zip(sram_pins(), take_in_order(top, pins, used, len(sram_pins()))):
        place(port, pin)
    return plan


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def direction(port):
    if any(port.startswith(p) for p in ("sram_dq", "qspi_io", "n6_mdio", "n3_mdio")):
        return "inout"
    inputs = ("osc_25", "card_rst_n", "qspi_sclk", "qspi_cs_n", "_rxc[", "_rx_ctl[", "_rxd[")
    return "input" if any(s in port for s in inputs) else "output"


def expected_bank(port):
    for prefix, lane, bank in RGMII:
        if port in rgmii_pins(prefix, lane):
            return {bank}
    if port.startswith("n6_") or port == "osc_25":
        return {6, 7}
    if port.startswith("n3_") or port.startswith("qspi_") or port == "irq_n":
        return {2, 3}
    if port.startswith("sram_"):
        return {0, 1}
    return {4}


def check(plan, pins, top_ports):
    errors = []

    seen = {}
    for port, pin in plan.items():
        if pin not in pins:
            errors.append(f"{port}: pin {pin} is not a {PACKAGE} I/O pin")
            continue
        if pin in seen:
            errors.append(f"pin {pin} used by {seen[pin]} and {port}")
        seen[pin] = port

    for port, pin in plan.items():
        if pin not in pins:
            continue
        bank = pins[pin]["bank"]
        function = pins[pin]["function"]
        if bank not in expected_bank(port):
            errors.append(f"{port}: {pin} is in bank {bank} ({SIDE.get(bank)}), "
                          f"expected bank {sorted(expected_bank(port))}")
        if bank not in VCCIO:
            errors.append(f"{port}: bank {bank} has no VCCIO in the plan")
        if "_rxc[" in port:
            lane = int(port.split("[")[1].rstrip("]"))
            if not re.fullmatch(rf"PCLKT{bank}_\d", function):
                errors.append(f"{port}: {pin} is not a PCLKT pin of bank {bank} ({function or 'none'})")
            siblings = rgmii_pins(port.split("_")[0], lane)
            banks = {pins[plan[s]]["bank"] for s in siblings if plan.get(s) in pins}
            if len(banks) != 1:
                errors.append(f"{port}: RGMII port spans banks {sorted(banks)}")
        if port == "qspi_sclk" and not re.fullmatch(r"(GR_)?PCLK[TC]?\d_\d", function):
            errors.append(f"qspi_sclk: {pin} is not clock-capable ({function or 'none'})")
        if port == "osc_25" and not (function.endswith("GPLL0T_IN") or function.endswith("GPLL1T_IN")):
            errors.append(f"osc_25: {pin} is not a GPLL input ({function or 'none'})")
        if port == "osc_25" and SIDE.get(bank) != "left":
            errors.append(f"osc_25: {pin} is not on the left side")

    missing = sorted(top_ports - set(plan))
    extra = sorted(set(plan) - top_ports)
    errors += [f"{p}: top-level port has no pin" for p in missing]
    errors += [f"{p}: placed but not a top-level port" for p in extra]

    standards = {}
    for port, pin in plan.items():
        if pin in pins and pins[pin]["bank"] in VCCIO:
            standards.setdefault(pins[pin]["bank"], set()).add(IO_TYPE[VCCIO[pins[pin]["bank"]]])
    for bank, kinds in standards.items():
        if len(kinds) != 1:
            errors.append(f"bank {bank} mixes I/O standards {sorted(kinds)}")
    return errors


# ----------------------------------------------------------------------------
# Top-level ports from the RTL
# ----------------------------------------------------------------------------
def rtl_ports(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit(f"pinplan: cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"module\s+upf_top\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"pinplan: no upf_top port list in {path}")
    ports = set()
    width = None
    for item in match.group(1).split(","):
        item = item.strip()
        head = re.match(r"(input|output|inout)?\s*(wire|logic|reg)?\s*(\[(\d+):(\d+)\])?\s*(\w+)$", item)
        if not head:
            sys.exit(f"pinplan: cannot parse port declaration '{item}' in {path}")
        if head.group(1):
            width = (int(head.group(4)), int(head.group(5))) if head.group(3) else None
        name = head.group(6)
        if width:
            ports.update(f"{name}[{i}]" for i in range(min(width), max(width) + 1))
        else:
            ports.add(name)
    return ports


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
def write_lpf(path, plan, pins):
    lines = ["# " + "=" * 76,
             "# upf.lpf : pins, I/O standards and clocks of upf_top",
             "# " + "=" * 76,
             "# Generated by tools/pinplan.py from the Trellis database. Do not edit."]

    def section(title):
        lines.extend(["", "# " + "-" * 76, f"# {title}", "# " + "-" * 76])

    section("Clocks")
    for port, mhz in FREQ_PORT.items():
        lines.append(f'FREQUENCY PORT "{port}" {mhz:.1f} MHz;')
    for prefix, lane, _ in RGMII:
        lines.append(f'FREQUENCY PORT "{prefix}_rxc[{lane}]" {RXC_MHZ:.1f} MHz;')
    for net, mhz in FREQ_NET.items():
        lines.append(f'FREQUENCY NET "{net}" {mhz:.1f} MHz;')

    groups = [("Oscillator and card reset", lambda p: p in ("osc_25", "card_rst_n"))]
    for prefix, lane, _ in RGMII:
        names = rgmii_pins(prefix, lane)
        groups.append((f"RGMII {prefix.upper()} port {lane}", lambda p, n=names: p in n))
    groups += [("MDIO and PHY resets", lambda p: "_md" in p or "phy_rst" in p),
               ("Quad-SPI and interrupt", lambda p: p.startswith("qspi") or p == "irq_n"),
               ("SRAM", lambda p: p.startswith("sram_")),
               ("LEDs", lambda p: p.startswith("led"))]
    for title, member in groups:
        section(title)
        for port in sorted((p for p in plan if member(p)), key=port_key):
            pin = plan[port]
            kind = IO_TYPE[VCCIO[pins[pin]["bank"]]]
            extra = ""
            if direction(port) != "input":
                extra = " SLEWRATE=FAST" if port.startswith(("sram_", "n6_t", "n3_t")) else " SLEWRATE=SLOW"
            if port in ("card_rst_n", "qspi_cs_n") or "mdio" in port:
                extra += " PULLMODE=UP"
            lines.append(f'LOCATE COMP "{port}" SITE "{pin}";')
            lines.append(f'IOBUF PORT "{port}" IO_TYPE={kind}{extra};')
    Path(path).write_text("\n".join(lines) + "\n")


def port_key(port):
    match = re.match(r"(\w+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def write_rst(path, plan, pins):
    rows = []
    for port in sorted(plan, key=lambda p: (pins[plan[p]]["bank"], port_key(p))):
        pin = plan[port]
        bank = pins[pin]["bank"]
        rows.append((port, direction(port), pin, str(bank), SIDE[bank], VCCIO[bank] + " V",
                     IO_TYPE[VCCIO[bank]], pins[pin]["function"] or ""))
    head = ("Port", "Direction", "Pin", "Bank", "Side", "VCCIO", "I/O standard", "Pin function")
    widths = [max(len(r[i]) for r in rows + [head]) for i in range(len(head))]
    rule = "  ".join("=" * w for w in widths)

    def line(row):
        return "  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip()

    used = {}
    for pin in plan.values():
        used[pins[pin]["bank"]] = used.get(pins[pin]["bank"], 0) + 1
    total = {}
    for p in pins.values():
        total[p["bank"]] = total.get(p["bank"], 0) + 1
    bank_rows = [(str(b), SIDE[b], (VCCIO[b] + " V") if b in VCCIO else "board", str(total[b]), str(used.get(b, 0)))
                 for b in sorted(total)]
    bank_head = ("Bank", "Side", "VCCIO", "Pins", "Used")
    bank_widths = [max(len(r[i]) for r in bank_rows + [bank_head]) for i in range(len(bank_head))]
    bank_rule = "  ".join("=" * w for w in bank_widths)

    def bank_line(row):
        return "  ".join(v.ljust(w) for v, w in zip(row, bank_widths)).rstrip()

    text = [".. Generated by tools/pinplan.py from the Trellis database. Do not edit.",
            "",
            "Pin and Bank Plan",
            "=================",
            "",
            f"The card uses the {DEVICE} in the {PACKAGE} package. The N6 PHYs are placed on the",
            "left banks, the N3 PHYs and the quad-SPI host on the right banks, and the SRAM along",
            "the top. Every RGMII port is kept inside one bank, and its RXC is placed on a PCLKT pin",
            "of that bank. The oscillator is placed on the dedicated input of the lower-left PLL,",
            "and the quad-SPI clock on a primary clock pin of bank 3. The pinout is frozen at the",
            "shipping release.",
            "",
            "1 Banks",
            "-------",
            "",
            "The bank pin counts below are taken from the Trellis database for this package. Bank 8",
            "serves the configuration flash only.",
            "",
            bank_rule, bank_line(bank_head), bank_rule, *[bank_line(r) for r in bank_rows], bank_rule,
            "",
            "2 Pins",
            "------",
            "",
            "Every top-level port of upf_top is placed on the pin given below.",
            "",
            rule, line(head), rule, *[line(r) for r in rows], rule,
            ""]
    Path(path).write_text("\n".join(text))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Place the upf_top ports and write the LPF.")
    parser.add_argument("--iodb", default=str(IODB))
    parser.add_argument("--top", default=str(root / "rtl/io/upf_top.sv"))
    parser.add_argument("--lpf", default=str(root / "constraints/upf.lpf"))
    parser.add_argument("--rst", default=str(root / "doc/pins.rst"))
    parser.add_argument("--force", action="append", default=[], metavar="PORT=PIN",
                        help="override one placement, for checking the rules")
    parser.add_argument("--check-only", action="store_true", help="check without writing files")
    args = parser.parse_args()

    pins = load_pins(args.iodb)
    plan = assign(pins)
    for item in args.force:
        port, _, pin = item.partition("=")
        if not pin:
            sys.exit(f"pinplan: --force needs PORT=PIN, got '{item}'")
        plan[port] = pin

    errors = check(plan, pins, rtl_ports(args.top))
    if errors:
        for error in errors:
            print(f"pinplan: error: {error}", file=sys.stderr)
        sys.exit(f"pinplan: {len(errors)} rule violations, nothing written")

    counts = {}
    for pin in plan.values():
        counts[pins[pin]["bank"]] = counts.get(pins[pin]["bank"], 0) + 1
    print(f"pinplan: {len(plan)} ports placed; pins per bank "
          + ", ".join(f"{b}:{n}" for b, n in sorted(counts.items())))
    if not args.check_only:
        write_lpf(args.lpf, plan, pins)
        write_rst(args.rst, plan, pins)
        print(f"pinplan: wrote {args.lpf} and {args.rst}")


if __name__ == "__main__":
    main()
