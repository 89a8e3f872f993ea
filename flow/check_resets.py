#!/usr/bin/env python3
# ============================================================================
# check_resets.py : reset fan-out and synchronizer inputs in the netlist
# ============================================================================
import argparse
import json
import re
import sys
from collections import defaultdict, deque

# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------
BITWISE = {"$and", "$or", "$xor", "$xnor"}
UNARY_BITWISE = {"$not", "$pos", "$buf"}
REDUCING = {"$logic_not", "$logic_and", "$logic_or", "$reduce_and", "$reduce_or",
            "$reduce_bool", "$reduce_xor", "$reduce_xnor", "$eq", "$ne", "$eqx",
            "$nex", "$lt", "$le", "$gt", "$ge"}
CARRY = {"$add", "$sub", "$neg"}
WHOLE = {"$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$shl", "$shr",
         "$sshl", "$sshr", "$shift", "$shiftx", "$lut", "$sop", "$alu", "$macc"}
IGNORED = {"$scopeinfo", "$meminit", "$meminit_v2", "$print", "$check", "$assert",
           "$assume", "$cover"}
# Sequential cells after proc, with their sampled and asynchronous pins
SEQUENTIAL = {
    "$dff":   (["D"], []),
    "$dffe":  (["D", "EN"], []),
    "$sdff":  (["D", "SRST"], []),
    "$sdffe": (["D", "EN", "SRST"], []),
    "$sdffce": (["D", "EN", "SRST"], []),
    "$adff":  (["D"], ["ARST"]),
    "$adffe": (["D", "EN"], ["ARST"]),
    "$aldff": (["D"], ["ALOAD", "AD"]),
    "$aldffe": (["D", "EN"], ["ALOAD", "AD"]),
    "$dffsr": (["D"], ["SET", "CLR"]),
    "$dffsre": (["D", "EN"], ["SET", "CLR"]),
}
MEMORY_WRITE = "$memwr_v2"
MEMORY_READ = "$memrd_v2"
RESET_CELLS = {"reset_sync.sv", "reset_local.sv"}


class NetlistError(Exception):
    pass


def number(text):
    return int(text, 2) if isinstance(text, str) else int(text)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        try:
            with open(path, encoding="utf-8") as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise NetlistError(f"cannot read {path}: {error}") from error
        modules = data.get("modules", {})
        tops = [name for name, module in modules.items()
                if number(module.get("attributes", {}).get("top", "0"))]
        if len(tops) != 1:
            raise NetlistError(f"{path}: expected one top module, found {len(tops)}")
        self.top = tops[0]
        module = modules[self.top]
        self.blackboxes = {name for name, body in modules.items()
                           if name != self.top and not body.get("cells")}
        self.directions = {name: {port: info["direction"] for port, info in body.get("ports", {}).items()}
                           for name, body in modules.items()}
        self.cells = module.get("cells", {})
        self.ports = module.get("ports", {})
        self.names = {}
        self.async_reg = set()
        for name, net in module.get("netnames", {}).items():
            hidden = net.get("hide_name", 0) or "$" in name
            bits = net["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                label = name if len(bits) == 1 else f"{name}[{index}]"
                rank = (hidden, label.count("."), len(label))
                if bit not in self.names or rank < self.names[bit][0]:
                    self.names[bit] = (rank, label)
                if net.get("attributes", {}).get("ASYNC_REG", "").upper() in ("TRUE", "1"):
                    self.async_reg.add(bit)

        self.input_bits = set()
        for port in self.ports.values():
            if port["direction"] in ("input", "inout"):
                self.input_bits.update(b for b in port["bits"] if not isinstance(b, str))

        # combinational dependencies, output bit to input bits
        self.depends = {}
        self.position = {}
        self.readers = defaultdict(list)
        self.driver = {}
        self.flops = {}
        self.sinks = []
        for name, cell in self.cells.items():
            self._add_cell(name, cell)
        for bit in self.input_bits:
            self.driver.setdefault(bit, ("input", None))

    def name(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        return self.names.get(bit, (None, f"net {bit}"))[1]

    def _add_cell(self, name, cell):
        kind = cell["type"]
        pins = cell["connections"]
        params = cell.get("parameters", {})
        if kind in IGNORED:
            return
        if kind in SEQUENTIAL:
            sampled, asynchronous = SEQUENTIAL[kind]
            self.flops[name] = cell
            for bit in pins["Q"]:
                self._drive(bit, ("flop", name))
            for pin in sampled + asynchronous + ["CLK"]:
                for index, bit in enumerate(pins.get(pin, [])):
                    if not isinstance(bit, str):
                        self.readers[bit].append((name, pin, index))
            return
        if kind == MEMORY_WRITE:
            for pin in ("EN", "ADDR", "DATA", "CLK"):
                for index, bit in enumerate(pins.get(pin, [])):
                    if not isinstance(bit, str):
                        self.readers[bit].append((name, pin, index))
            self.sinks.append(name)
            return
        if kind == MEMORY_READ:
            if number(params.get("CLK_ENABLE", "0")):
                for pin in ("EN", "ADDR", "ARST", "SRST", "CLK"):
                    for index, bit in enumerate(pins.get(pin, [])):
                        if not isinstance(bit, str):
                            self.readers[bit].append((name, pin, index))
                for bit in pins["DATA"]:
                    self._drive(bit, ("memory", name))
                self.sinks.append(name)
            else:
                inputs = [b for b in pins.get("ADDR", []) + pins.get("EN", []) if not isinstance(b, str)]
                for bit in pins["DATA"]:
                    self._comb(name, bit, inputs)
            return
        if kind in self.blackboxes or not kind.startswith("$"):
            directions = self.directions.get(kind, {})
            for pin, bits in pins.items():
                direction = cell.get("port_directions", {}).get(pin, directions.get(pin))
                if direction is None:
                    raise NetlistError(f"cell {name} of type {kind} has pin {pin} of unknown direction")
                if direction in ("output", "inout"):
                    for bit in bits:
                        self._drive(bit, ("blackbox", name))
            return

        a = pins.get("A", [])
        b = pins.get("B", [])
        y = pins.get("Y", [])
        signed_a = number(params.get("A_SIGNED", "0"))
        signed_b = number(params.get("B_SIGNED", "0"))

        def extended(bits, index, signed):
            if index < len(bits):
                return [bits[index]]
            return [bits[-1]] if signed and bits else []

        if kind in UNARY_BITWISE:
            for index, bit in enumerate(y):
                self._comb(name, bit, extended(a, index, signed_a), index)
        elif kind in BITWISE:
            for index, bit in enumerate(y):
                self._comb(name, bit, extended(a, index, signed_a) + extended(b, index, signed_b), index)
        elif kind in REDUCING:
            for index, bit in enumerate(y):
                self._comb(name, bit, a + b, index)
        elif kind in CARRY:
            for index, bit in enumerate(y):
                self._comb(name, bit, a[:index + 1] + b[:index + 1]
                           + (a[-1:] if signed_a else []) + (b[-1:] if signed_b else []))
        elif kind in WHOLE:
            inputs = [bit for pin, bits in pins.items() if pin not in ("Y", "X", "CO") for bit in bits]
            for pin in ("Y", "X", "CO"):
                for bit in pins.get(pin, []):
                    self._comb(name, bit, inputs)
        elif kind == "$mux":
            for index, bit in enumerate(y):
                self._comb(name, bit, [a[index], b[index]] + pins["S"], index)
        elif kind == "$bwmux":
            for index, bit in enumerate(y):
                self._comb(name, bit, [a[index], b[index], pins["S"][index]], index)
        elif kind == "$pmux":
            width = len(y)
            for index, bit in enumerate(y):
                self._comb(name, bit, [a[index]] + b[index::width] + pins["S"], index)
        elif kind == "$bmux":
            width = len(y)
            for index, bit in enumerate(y):
                self._comb(name, bit, a[index::width] + pins["S"], index)
        elif kind == "$demux":
            width = len(a)
            for index, bit in enumerate(y):
                self._comb(name, bit, [a[index % width]] + pins["S"], index)
        else:
            raise NetlistError(f"cell {name} has type {kind}, which this check cannot read")

    def _drive(self, bit, source):
        if isinstance(bit, str):
            return
        if bit in self.driver:
            raise NetlistError(f"{self.name(bit)} has two drivers")
        self.driver[bit] = source

    def _comb(self, name, bit, inputs, position=None):
        if isinstance(bit, str):
            return
        self._drive(bit, ("comb", name))
        self.position[bit] = position
        inputs = [i for i in inputs if not isinstance(i, str)]
        self.depends[bit] = (name, inputs)
        for index in inputs:
            self.readers[index].append((name, "comb", bit))

    # ------------------------------------------------------------------------
    # Flip-flop pins
    # ------------------------------------------------------------------------
    def async_pins(self, name):
        """Asynchronous control pins of a flip-flop as (bit, active level, Q index or None)."""
        cell = self.flops[name]
        kind = cell["type"]
        pins = cell["connections"]
        params = cell.get("parameters", {})
        result = []
        if kind in ("$adff", "$adffe"):
            result.append((pins["ARST"][0], number(params["ARST_POLARITY"]), None))
        elif kind in ("$aldff", "$aldffe"):
            result.append((pins["ALOAD"][0], number(params["ALOAD_POLARITY"]), None))
        elif kind in ("$dffsr", "$dffsre"):
            set_level = number(params["SET_POLARITY"])
            clear_level = number(params["CLR_POLARITY"])
            for index, bit in enumerate(pins["SET"]):
                result.append((bit, set_level, index))
            for index, bit in enumerate(pins["CLR"]):
                result.append((bit, clear_level, index))
        return result

    def reset_values(self, name):
        """Q values while the asynchronous control is active, None where not constant."""
        cell = self.flops[name]
        kind = cell["type"]
        pins = cell["connections"]
        params = cell.get("parameters", {})
        width = len(pins["Q"])
        if kind in ("$adff", "$adffe"):
            text = params["ARST_VALUE"]
            text = text.rjust(width, "0")[-width:]
            return [int(c) if c in "01" else None for c in reversed(text)]
        if kind in ("$aldff", "$aldffe"):
            return [int(b) if b in ("0", "1") else None for b in pins["AD"]]
        return [None] * width


# ----------------------------------------------------------------------------
# Three-valued evaluation
# ----------------------------------------------------------------------------
def evaluate(netlist, name, index, values):
    """Known value of output bit index of a combinational cell, or None."""
    cell = netlist.cells[name]
    kind = cell["type"]
    pins = cell["connections"]
    params = cell.get("parameters", {})

    def value(bit):
        if bit in ("0", "1"):
            return int(bit)
        if isinstance(bit, str):
            return None
        return values.get(bit)

    def operand(pin, position):
        bits = pins.get(pin, [])
        if position < len(bits):
            return value(bits[position])
        if bits and number(params.get(f"{pin}_SIGNED", "0")):
            return value(bits[-1])
        return 0

    def truth(pin):
        bits = [value(bit) for bit in pins.get(pin, [])]
        if 1 in bits:
            return 1
        return 0 if all(v == 0 for v in bits) else None

    if kind in ("$not", "$pos", "$buf"):
        v = operand("A", index)
        return v if kind != "$not" or v is None else 1 - v
    if kind in BITWISE:
        p, q = operand("A", index), operand("B", index)
        if kind == "$and":
            return 0 if 0 in (p, q) else (1 if p == q == 1 else None)
        if kind == "$or":
            return 1 if 1 in (p, q) else (0 if p == q == 0 else None)
        if p is None or q is None:
            return None
        return (p ^ q) if kind == "$xor" else 1 - (p ^ q)
    if kind in ("$logic_not", "$reduce_bool", "$reduce_or", "$logic_and", "$logic_or",
                "$reduce_and", "$eq", "$ne"):
        if index:
            return 0
        if kind == "$logic_not":
            v = truth("A")
            return None if v is None else 1 - v
        if kind in ("$reduce_bool", "$reduce_or"):
            return truth("A")
        if kind == "$reduce_and":
            bits = [value(bit) for bit in pins["A"]]
            return 0 if 0 in bits else (1 if all(v == 1 for v in bits) else None)
        if kind in ("$logic_and", "$logic_or"):
            p, q = truth("A"), truth("B")
            if kind == "$logic_and":
                return 0 if 0 in (p, q) else (1 if p == q == 1 else None)
            return 1 if 1 in (p, q) else (0 if p == q == 0 else None)
        width = max(len(pins["A"]), len(pins["B"]))
        pairs = [(operand("A", i), operand("B", i)) for i in range(width)]
        if any(p is not None and q is not None and p != q for p, q in pairs):
            equal = 0
        elif all(p is not None and q is not None for p, q in pairs):
            equal = 1
        else:
            return None
        return equal if kind == "$eq" else 1 - equal
    if kind == "$mux":
        select = value(pins["S"][0])
        p, q = value(pins["A"][index]), value(pins["B"][index])
        if select is not None:
            return q if select else p
        return p if p is not None and p == q else None
    if kind == "$pmux":
        width = len(pins["Y"])
        selects = [value(bit) for bit in pins["S"]]
        choices = [value(pins["B"][k * width + index]) for k in range(len(selects))]
        if all(v is not None for v in selects):
            chosen = [c for c, v in zip(choices, selects) if v]
            if not chosen:
                return value(pins["A"][index])
            return chosen[0] if len(chosen) == 1 else None
        possible = [value(pins["A"][index])] + [c for c, v in zip(choices, selects) if v != 0]
        return possible[0] if possible[0] is not None and all(c == possible[0] for c in possible) else None
    return None


def assert_forward(netlist, forced):
    """Propagates forced bit values; returns the values and the flip-flops whose
    asynchronous control becomes active."""
    values = dict(forced)
    held = set()
    queue = deque(forced)
    while queue:
        bit = queue.popleft()
        for name, pin, extra in netlist.readers.get(bit, ()):
            if pin == "comb":
                if extra in values:
                    continue
                position = netlist.position[extra]
                v = None if position is None else evaluate(netlist, name, position, values)
                if v is not None:
                    values[extra] = v
                    queue.append(extra)
            elif name in netlist.flops and name not in held:
                for control, level, index in netlist.async_pins(name):
                    if control == bit and values.get(bit) == level:
                        held.add(name)
                        q_bits = netlist.flops[name]["connections"]["Q"]
                        resets = netlist.reset_values(name)
                        targets = range(len(q_bits)) if index is None else [index]
                        for i in targets:
                            q = q_bits[i]
                            v = resets[i] if index is None else (1 if pin == "SET" else 0)
                            if v is not None and not isinstance(q, str) and q not in values:
                                values[q] = v
                                queue.append(q)
                        break
    return values, held


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
def cell_label(netlist, name):
    """Hierarchical register or memory name of a cell."""
    cell = netlist.cells[name]
    if "MEMID" in cell.get("parameters", {}):
        return "memory " + cell["parameters"]["MEMID"].replace("\\", "")
    text = name.replace("$flatten\\", "").replace("\\", "")
    if "$driver$" in text:
        prefix, register = text.split("$driver$", 1)
        return prefix + register
    return text


def leaves(netlist, bits):
    """Sequential outputs, inputs and black-box outputs behind combinational logic."""
    found = set()
    seen = set()
    stack = [b for b in bits if not isinstance(b, str)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in netlist.depends:
            stack.extend(netlist.depends[bit][1])
        else:
            found.add(bit)
    return found


def instance(netlist, name):
    """Hierarchical instance path of a flip-flop cell."""
    return cell_label(netlist, name).rpartition(".")[0]


def first_stages(netlist):
    """Flip-flop bits of a synchronizer's first stage: ASYNC_REG bits whose data
    input is not an ASYNC_REG flip-flop of the same instance."""
    stages = {}
    for name, cell in netlist.flops.items():
        pins = cell["connections"]
        for index, q in enumerate(pins["Q"]):
            if q not in netlist.async_reg:
                continue
            d = pins["D"][index]
            if isinstance(d, str):
                continue
            kind, source = netlist.driver.get(d, (None, None))
            if kind == "flop" and d in netlist.async_reg and instance(netlist, source) == instance(netlist, name):
                continue
            stages[(name, index)] = d
    return stages


def reset_cells(netlist):
    """Flip-flops of reset_sync and reset_local instances."""
    cells = set()
    for name in netlist.flops:
        source = netlist.cells[name].get("attributes", {}).get("src", "")
        if source.split(":")[0].rsplit("/", 1)[-1] in RESET_CELLS:
            cells.add(name)
    return cells


def reset_sources(netlist):
    """Reset synchronizer outputs, and flip-flop bits that, set by their own
    asynchronous control, assert an asynchronous pin elsewhere.
    Returns bit -> (value, flip-flops held)."""
    async_bits = set()
    for name in netlist.flops:
        for control, _level, _index in netlist.async_pins(name):
            if not isinstance(control, str):
                async_bits.add(control)
    candidates = set()
    for bit in leaves(netlist, async_bits):
        kind, name = netlist.driver.get(bit, (None, None))
        if kind == "flop" and netlist.async_pins(name):
            candidates.add(bit)

    # a stage that only feeds the next stage of its own cell is no output
    synchronizers = reset_cells(netlist)
    for name in synchronizers:
        for bit in netlist.flops[name]["connections"]["Q"]:
            if any(reader != name for reader, _pin, _extra in netlist.readers.get(bit, ())):
                candidates.add(bit)

    sources = {}
    for bit in candidates:
        kind, name = netlist.driver[bit]
        index = netlist.flops[name]["connections"]["Q"].index(bit)
        value = netlist.reset_values(name)[index]
        if value is None:
            if name in synchronizers:
                raise NetlistError(f"reset synchronizer {cell_label(netlist, name)} has no constant reset value")
            continue
        _values, held = assert_forward(netlist, {bit: value})
        held.discard(name)
        if held or name in synchronizers:
            sources[bit] = (value, held)
    return sources


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def check(netlist):
    stages = first_stages(netlist)
    stage_cells = defaultdict(set)
    for name, index in stages:
        stage_cells[name].add(index)
    sources = reset_sources(netlist)
    problems = []
    held_memo = {}

    def holding(bit, value):
        """Flip-flops held when bit alone takes value."""
        if (bit, value) not in held_memo:
            held_memo[(bit, value)] = assert_forward(netlist, {bit: value})[1]
        return held_memo[(bit, value)]

    if not stages:
        problems.append("no synchronizer first stage (ASYNC_REG flip-flop) in the netlist")
    if not sources:
        problems.append("no reset synchronizer output in the netlist")

    # causes of each source's assertion, with the value that asserts it
    causes = {}
    for bit, (value, _held) in sources.items():
        _kind, name = netlist.driver[bit]
        controls = [c for c, _l, _i in netlist.async_pins(name)]
        roots = []
        for root in leaves(netlist, controls):
            asserting = [v for v in (0, 1) if name in holding(root, v)]
            roots.append((root, asserting[0] if len(asserting) == 1 else None))
        causes[bit] = roots

    covered_memo = {}

    def covered(source, flop, trail=()):
        """True when every asynchronous assertion of source also holds flop."""
        key = (source, flop)
        if key in covered_memo:
            return covered_memo[key]
        if flop in sources[source][1]:
            result = True
        elif source in trail:
            result = False
        else:
            roots = causes[source]
            result = bool(roots) and all(
                value is not None and (flop in holding(root, value)
                                       or (root in sources and covered(root, flop, trail + (source,))))
                for root, value in roots)
        covered_memo[key] = result
        return result

    # R1
    r1 = defaultdict(lambda: [set(), None])
    for source in sorted(sources):
        parent = {source: None}
        queue = deque([source])
        while queue:
            bit = queue.popleft()
            for name, pin, extra in netlist.readers.get(bit, ()):
                if pin == "comb":
                    if extra not in parent:
                        parent[extra] = bit
                        queue.append(extra)
                    continue
                if name == netlist.driver[source][1]:
                    continue
                if name in netlist.flops:
                    asynchronous = SEQUENTIAL[netlist.flops[name]["type"]][1]
                    if pin in asynchronous:
                        continue
                    if pin == "D" and extra in stage_cells.get(name, ()):
                        continue
                    if pin != "CLK" and covered(source, name):
                        continue
                target = re.sub(r"\[\d+\]$", "", cell_label(netlist, name))
                entry = r1[(target, pin, source)]
                entry[0].add(extra)
                if entry[1] is None:
                    path = []
                    walk = bit
                    while walk is not None:
                        label = netlist.name(walk)
                        if walk == source or "$" not in label:
                            path.append(label)
                        walk = parent[walk]
                    entry[1] = list(reversed(path))

    # R2
    r2 = []
    for (name, index), d in sorted(stages.items()):
        bit = d
        kind, driver = netlist.driver.get(bit, (None, None))
        if kind == "comb" and netlist.cells[driver]["type"] in ("$not", "$logic_not") \
                and len(netlist.depends[bit][1]) == 1:
            bit = netlist.depends[bit][1][0]
            kind, driver = netlist.driver.get(bit, (None, None))
        if kind in ("flop", "input", "blackbox"):
            continue
        roots = sorted(netlist.name(b) for b in leaves(netlist, [d]))
        gate = netlist.cells[driver]["type"] if kind == "comb" else str(kind)
        r2.append((cell_label(netlist, name), index, gate, roots))

    return stages, sources, r1, r2, problems


# ----------------------------------------------------------------------------
# Waivers
# ----------------------------------------------------------------------------
WAIVER_FIELDS = ("rule", "register", "pin", "source", "reason")


def name_pattern(*fields):
    """Tab-joined fields, in which every * stands for one and the same run of
    characters inside one level of the name."""
    parts = [re.escape(part) for part in "\t".join(fields).split("*")]
    pattern = parts[0]
    for index, part in enumerate(parts[1:]):
        pattern += (r"([^.\[\]\t]+)" if index == 0 else r"\1") + part
    return re.compile(pattern + r"\Z")


class Waiver:
    def __init__(self, line, register, pin, source, reason):
        self.line = line
        self.register = register
        self.pin = pin
        self.source = source
        self.reason = reason
        self.used = 0
        self.group = name_pattern(register, pin, source)
        self.stage = name_pattern(register)

    def matches(self, register, pin, source):
        return bool(self.group.match("\t".join((register, pin, source))))

    def matches_stage(self, stage):
        return self.pin == "D" and bool(self.stage.match(stage))

    def __str__(self):
        return f"on line {self.line} ({self.register} pin {self.pin} samples {self.source})"


def read_waivers(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except (OSError, ValueError) as error:
        raise NetlistError(f"cannot read waivers {path}: {error}") from error

    waivers = []
    for line, text in enumerate(lines, 1):
        if not text.strip() or text.startswith("#"):
            continue
        where = f"cannot read waivers {path} line {line}"
        fields = text.split("\t")
        if len(fields) != len(WAIVER_FIELDS):
            raise NetlistError(f"{where}: {len(fields)} fields, expected {len(WAIVER_FIELDS)} "
                               f"separated by tabs ({', '.join(WAIVER_FIELDS)})")
        if any(not field or field != field.strip() for field in fields):
            raise NetlistError(f"{where}: a field is empty or has spaces around it")
        rule, register, pin, source, reason = fields
        if rule == "R2":
            raise NetlistError(f"waivers {path} line {line}: R2 violations cannot be waived")
        if rule != "R1":
            raise NetlistError(f"{where}: rule {rule}, expected R1")
        if "*" in pin or " " in pin:
            raise NetlistError(f"{where}: pin {pin} is not a pin name")
        waivers.append(Waiver(line, register, pin, source, reason))
    return waivers


def main():
    parser = argparse.ArgumentParser(prog="check_resets.py")
    parser.add_argument("netlist", help="flat generic netlist, Yosys JSON")
    parser.add_argument("--waivers", help="R1 waiver list, tab-separated")
    arguments = parser.parse_args()

    try:
        waivers = read_waivers(arguments.waivers) if arguments.waivers else []
        netlist = Netlist(arguments.netlist)
        stages, sources, r1, r2, problems = check(netlist)
    except NetlistError as error:
        print(f"check_resets: {error}")
        return 1

    print(f"check_resets: {netlist.top}, {len(netlist.flops)} flip-flop cells, "
          f"{len(stages)} synchronizer first-stage bits, {len(sources)} reset sources")
    for bit in sorted(sources, key=netlist.name):
        value, held = sources[bit]
        print(f"  source {netlist.name(bit)} (asserted {value}) holds {len(held)} flip-flop cells")

    unwaived = 0
    waived = 0
    order = sorted(r1.items(), key=lambda item: (item[0][0], item[0][1], netlist.name(item[0][2])))
    for (register, pin, source), (targets, path) in order:
        group = f"R1 {register} pin {pin} samples {netlist.name(source)} ({len(targets)} bits)"
        matching = [w for w in waivers if w.matches(register, pin, netlist.name(source))]
        for waiver in matching:
            waiver.used += 1
        if len(matching) > 1:
            problems.append(f"{group} is matched by the waivers on lines "
                            f"{', '.join(str(w.line) for w in matching)}")
        if matching:
            waived += 1
            print(f"waived {group}")
        else:
            unwaived += 1
            print(group)
        print(f"     path: {' -> '.join(path)}")
        if matching:
            print(f"     reason (line {matching[0].line}): {matching[0].reason}")
    for stage, index, gate, roots in r2:
        shown = ", ".join(roots[:6]) + (f" and {len(roots) - 6} more" if len(roots) > 6 else "")
        print(f"R2 {stage} bit {index} pin D is driven by {gate} of {shown}")
        for waiver in waivers:
            if waiver.matches_stage(stage):
                waiver.used += 1
                problems.append(f"the waiver {waiver} matches R2 {stage} bit {index}, "
                                "and R2 violations cannot be waived")
    for waiver in waivers:
        if not waiver.used:
            problems.append(f"stale waiver {waiver}: it matches no violation")
    for problem in problems:
        print(f"check_resets: {problem}")

    failing = unwaived + len(r2) + len(problems)
    print(f"check_resets: {unwaived} R1 and {len(r2)} R2 violations, {waived} waived")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
