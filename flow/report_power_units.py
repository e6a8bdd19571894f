#!/usr/bin/env python3
"""Power of the final netlist by cell group and by unit, from sign-off's per-instance power.

Every row of sign-off's instance table is placed in one group (clock network, registers, combinational,
macros, or fill, decap and tap) and in one row of the unit table. Units are the top's instances, known
by the prefix of a cell's name. Cells that flattening left at the top with names of their own are
placed by connectivity, clock buffers by their loads, and port and repair buffers stay at the top. Any
line, instance or cell kind that can't be placed stops the report with an ERROR line.
"""

import argparse
import json
import math
import re
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict

MW_PER_W = 1e3
TOLERANCE_MW = 0.1
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SIGNOFF_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                   "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]

# Cell kinds
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
MACRO_CELL = re.compile(r"^fakeram7_\w+$")
PHYSICAL_KIND = re.compile(r"^(DECAP|FILLER|TAPCELL)")
REGISTER_KIND = re.compile(r"^(SDF|DFF)")
GATE_KIND = re.compile(r"^ICG")
BUFFER_KIND = re.compile(r"^(BUF|INV|CKINV|HB)")
TIE_KIND = re.compile(r"^TIE(HI|LO)")
COMBINATIONAL_KIND = re.compile(
    r"^(A2O1A1|O2A1O1|AOI?|OAI?|N?AND|N?OR|XN?OR|MAJI?|FA|HA|BUF|INV|CKINV|HB|TIEHI|TIELO)[0-9A-Zx]")

# Pin directions
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
INPUT_PINS = {"A", "B", "C", "D", "E", "A1", "A2", "A3", "A4", "B1", "B2", "B3", "C1", "C2", "CI",
              "CLK", "SE", "SI", "ENA", "RESETN", "SETN"}
MACRO_CLOCK_PIN = "clk"
SCAN_PINS = {"SI", "SE"}

# Names at the top
UNIT_NAME = re.compile(r"^([A-Za-z][A-Za-z0-9_]*)[./]")
PORT_BUFFER_NAME = re.compile(r"^(input|output|port_buffer)\d+$")
REPAIR_BUFFER_NAME = re.compile(r"^(rebuffer|hold|load_slew|split|wire|max_cap|max_length)\d+$")
SPARE_NAME = re.compile(r"^spare_")
SPARE_IN_UNIT = re.compile(r"[./]spare_")
CONNECTIVITY_NAME = re.compile(r"^(_\d+_(_\d+)?|remap\d+|eco\d*_\w+)$")

CLOCK_TREE_ROW = "clock tree"
TOP_ROW = "top"
PHYSICAL_ROW = "fill, decap, tap"
GROUPS = ["clock network", "registers", "combinational", "macros", PHYSICAL_ROW]


class ReportError(Exception):
    pass


def kind_of(cell):
    match = STANDARD_CELL.match(cell)
    return match.group(1) if match else cell


def name_pattern(name):
    return re.sub(r"\d+", "#", name)


# Netlist

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<mark>[()\[\]{}:;,.=\#])
""", re.S | re.X)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Netlist:
    """One flat module: its ports, and every instance with the nets on each pin."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = self._scan()
        self.peeked = None
        self.ranges = {}
        self.ports = {}
        self.names = []
        self.cells = []
        self.pins = []
        self.aliases = []
        self._parse()

    def _line(self, position):
        return self.text.count("\n", 0, position) + 1

    def _fail(self, position, message):
        raise ReportError(f"{self.path} line {self._line(position)}: {message}")

    def _scan(self):
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                self._fail(position, f"unreadable text {self.text[position:match.start()][:40]!r}")
            position = match.end()
            if match.lastgroup != "space":
                yield match.lastgroup, match.group(), match.start()
        if position != len(self.text):
            self._fail(position, "unreadable text at the end")
        yield "end", "", position

    def _next(self):
        if self.peeked is not None:
            token, self.peeked = self.peeked, None
            return token
        return next(self.tokens)

    def _peek(self):
        if self.peeked is None:
            self.peeked = next(self.tokens)
        return self.peeked

    def _expect(self, text):
        kind, value, position = self._next()
        if value != text:
            self._fail(position, f"expected {text!r}, found {value or kind!r}")

    def _identifier(self):
        kind, value, position = self._next()
        if kind not in ("name", "escaped"):
            self._fail(position, f"expected a name, found {value or kind!r}")
        return value, position

    def _number(self):
        kind, value, position = self._next()
        if kind != "number":
            self._fail(position, f"expected a number, found {value or kind!r}")
        return int(value)

    def _range(self):
        self._expect("[")
        high = self._number()
        self._expect(":")
        low = self._number()
        self._expect("]")
        return high, low

    @staticmethod
    def _bits(high, low):
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def _expression(self):
        """Net bits of a connection or an assign, most significant first; None stands for a constant."""
        kind, value, position = self._peek()
        if value == "{":
            self._next()
            bits = self._expression()
            while self._peek()[1] == ",":
                self._next()
                bits += self._expression()
            self._expect("}")
            return bits
        if kind == "constant":
            self._next()
            width = value.split("'")[0]
            return [None] * (int(width) if width else 1)
        name, _ = self._identifier()
        if self._peek()[1] != "[":
            if name in self.ranges:
                return [f"{name}[{bit}]" for bit in self._bits(*self.ranges[name])]
            return [name]
        self._next()
        high = self._number()
        low = high
        if self._peek()[1] == ":":
            self._next()
            low = self._number()
        self._expect("]")
        return [f"{name}[{bit}]" for bit in self._bits(high, low)]

    def _declaration(self, keyword):
        span = self._range() if self._peek()[1] == "[" else None
        while True:
            name, _ = self._identifier()
            if span:
                self.ranges[name] = span
            if keyword in ("input", "output", "inout"):
                bits = [f"{name}[{bit}]" for bit in self._bits(*span)] if span else [name]
                for bit in bits:
                    self.ports[bit] = keyword
            kind, value, position = self._next()
            if value == ";":
                return
            if value != ",":
                self._fail(position, f"expected ',' or ';' in a declaration, found {value or kind!r}")

    def _instance(self, cell, position):
        if self._peek()[1] == "#":
            self._fail(position, f"parameters on an instance of {cell} are not read")
        name, _ = self._identifier()
        self._expect("(")
        pins = {}
        if self._peek()[1] != ")":
            while True:
                kind, value, where = self._next()
                if value != ".":
                    self._fail(where, f"{name}: connections by position are not read")
                pin, _ = self._identifier()
                self._expect("(")
                pins[pin] = self._expression() if self._peek()[1] != ")" else []
                self._expect(")")
                if self._peek()[1] != ",":
                    break
                self._next()
        self._expect(")")
        self._expect(";")
        self.names.append(name[1:] if name.startswith("\\") else name)
        self.cells.append(cell[1:] if cell.startswith("\\") else cell)
        self.pins.append(pins)

    def _parse(self):
        self._expect("module")
        self.top, _ = self._identifier()
        self._expect("(")
        while True:
            kind, value, position = self._next()
            if value == ")":
                break
            if kind not in ("name", "escaped", "mark") or value in DECLARATIONS:
                self._fail(position, "only port lists without declarations are read in the module header")
        self._expect(";")
        while True:
            kind, value, position = self._next()
            if value == "endmodule":
                break
            if kind == "end":
                self._fail(position, "the file ends before endmodule")
            if value in DECLARATIONS:
                self._declaration(value)
            elif value == "assign":
                target = self._expression()
                self._expect("=")
                source = self._expression()
                self._expect(";")
                if len(target) != len(source):
                    self._fail(position, "an assign joins nets of different widths")
                self.aliases.extend(zip(target, source))
            elif value == "module":
                self._fail(position, "a second module; only a flat netlist is read")
            elif kind in ("name", "escaped"):
                self._instance(value, position)
            else:
                self._fail(position, f"unexpected {value!r}")
        kind, value, position = self._next()
        if kind != "end":
            self._fail(position, f"text after endmodule: {value!r}")
        self.text = None

    def connect(self):
        """Drivers and loads of every net, with assigned nets joined into one."""
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for target, source in self.aliases:
            if target is not None and source is not None:
                parent[root(target)] = root(source)

        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = []
        self.inputs = []
        for net, direction in self.ports.items():
            if direction == "input":
                self.driver[root(net)] = ("port", net)
            elif direction == "output":
                self.loads[root(net)].append(("port", net))
            else:
                raise ReportError(f"{self.path}: inout port {net} is not read")
        for index, cell in enumerate(self.cells):
            outputs = []
            inputs = []
            for pin, bits in self.pins[index].items():
                if pin in OUTPUT_PINS or pin.endswith("_out"):
                    is_output = True
                elif pin in INPUT_PINS or pin.endswith("_in") or pin == MACRO_CLOCK_PIN:
                    is_output = False
                else:
                    raise ReportError(f"pin {pin} of {cell} ({self.names[index]}) has no known direction")
                for bit in bits:
                    if bit is None:
                        continue
                    net = root(bit)
                    if is_output:
                        if net in self.driver:
                            raise ReportError(f"net {net} has two drivers, {self._describe(self.driver[net])} "
                                              f"and {self.names[index]}/{pin}")
                        self.driver[net] = (index, pin)
                        outputs.append(net)
                    else:
                        self.loads[net].append((index, pin))
                        inputs.append((pin, net))
            self.outputs.append(outputs)
            self.inputs.append(inputs)
        self.root = root

    def _describe(self, end):
        owner, pin = end
        return f"port {pin}" if owner == "port" else f"{self.names[owner]}/{pin}"


# Sign-off's files

def read_instances(path):
    rows = []
    errors = []
    seen = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        raise ReportError(f"{path} line 1: the header is not {' '.join(TABLE_HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(TABLE_HEADER):
            errors.append(f"{path} line {number}: {len(fields)} fields, not {len(TABLE_HEADER)}: {line[:80]!r}")
            continue
        name, cell = fields[0], fields[1]
        try:
            power = [float(field) for field in fields[2:]]
        except ValueError:
            errors.append(f"{path} line {number}: a power figure is not a number: {line[:80]!r}")
            continue
        if not name or not cell:
            errors.append(f"{path} line {number}: no instance or cell name")
        elif not all(math.isfinite(value) for value in power):
            errors.append(f"{path} line {number}: a power figure is not finite")
        elif abs(sum(power[:3]) - power[3]) > 1e-9 * max(1.0, abs(power[3])) + 1e-15:
            errors.append(f"{path} line {number}: total_w is not internal_w + switching_w + leakage_w")
        elif name in seen:
            errors.append(f"{path} line {number}: instance {name} is also on line {seen[name]}")
        else:
            seen[name] = number
            rows.append((name, cell, power))
    return rows, len(lines) - 1, errors


def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ReportError(f"{path}: no figures section")
    missing = [name for name in SIGNOFF_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise ReportError(f"{path}: figures {', '.join(missing)} are missing")
    return figures


def read_macro_adders(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    adders = config.get("power", {}).get("macro_mw", {})
    if not isinstance(adders, dict) or not all(isinstance(value, (int, float)) for value in adders.values()):
        raise ReportError(f"{path}: power.macro_mw is not a table of figures")
    return {cell: float(value) for cell, value in adders.items()}


# Classification

def classify_kind(cell):
    """Group of a cell kind, before the clock trace: macro, physical, register, gate, buffer or logic."""
    if MACRO_CELL.match(cell):
        return "macro"
    kind = kind_of(cell)
    if kind == cell:
        return None
    if PHYSICAL_KIND.match(kind):
        return "physical"
    if REGISTER_KIND.match(kind):
        return "register"
    if GATE_KIND.match(kind):
        return "gate"
    if BUFFER_KIND.match(kind):
        return "buffer"
    if COMBINATIONAL_KIND.match(kind):
        return "logic"
    return None


def trace_clock(netlist, kinds, clock_port):
    """Cells on the clock nets from the clock port, and the clock source of every register."""
    start = netlist.root(clock_port)
    if netlist.driver.get(start) != ("port", clock_port):
        raise ReportError(f"{netlist.path}: no input port {clock_port}")
    clock_cells = set()
    sinks = Counter()
    data_pins = []
    queue = [start]
    seen = {start}
    while queue:
        net = queue.pop()
        for owner, pin in netlist.loads.get(net, []):
            if owner == "port":
                data_pins.append(f"port {pin}")
                continue
            kind = kinds[owner]
            follow = (kind == "buffer" and pin == "A") or (kind == "gate" and pin == "CLK")
            if follow:
                clock_cells.add(owner)
                for output in netlist.outputs[owner]:
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
            elif (kind == "register" and pin == "CLK") or (kind == "macro" and pin == MACRO_CLOCK_PIN):
                sinks[owner] += 1
            else:
                data_pins.append(f"{netlist.names[owner]}/{pin}")

    # Clock source of each register: free-running, behind its nearest gate, or not from the port
    source_of_net = {}

    def source(net):
        trail = []
        while True:
            if net is None:
                result = ("none", None)
                break
            if net in source_of_net:
                result = source_of_net[net]
                break
            trail.append(net)
            end = netlist.driver.get(net)
            owner = end[0] if end else None
            if owner is None:
                result = ("none", None)
            elif owner == "port":
                result = ("free", None) if net == start else ("none", None)
            elif owner in clock_cells and kinds[owner] == "buffer":
                net = dict(netlist.inputs[owner]).get("A")
                continue
            elif owner in clock_cells and kinds[owner] == "gate":
                above = source(dict(netlist.inputs[owner]).get("CLK"))
                result = ("gated", owner) if above[0] in ("free", "gated") else above
            elif TIE_KIND.match(kind_of(netlist.cells[owner])):
                result = ("tied", None)
            else:
                result = ("none", None)
            break
        for visited in trail:
            source_of_net[visited] = result
        return result

    register_source = {}
    for index, kind in enumerate(kinds):
        if kind == "register":
            clock = dict(netlist.inputs[index]).get("CLK")
            register_source[index] = source(clock) if clock is not None else ("none", None)
    return clock_cells, sinks, data_pins, register_source


def gate_kind(name):
    if CONNECTIVITY_NAME.match(name):
        return f"{name_pattern(name)} (unnamed gates)"
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"[./]u_icg$", "", name))


def place_by_connectivity(netlist, rows, transparent):
    """Unit of each cell placed by connectivity: where its fan-in comes from, else where its fan-out leads.

    A cell's vote is spread evenly over its drivers (or loads). A neighbour in a unit or at the top counts
    for that row, a neighbour that is itself placed by connectivity or is a port or repair buffer passes
    on its own vote, and ports and clock cells count for nothing. Scan pins are left out, because the
    chains and the scan enable run across units.
    """

    def votes(start, memo, neighbours):
        stack = [(start, False)]
        active = set()
        loops = 0
        while stack:
            index, expanded = stack.pop()
            if index in memo:
                continue
            near = neighbours(index)
            if not expanded:
                active.add(index)
                stack.append((index, True))
                for other in near:
                    if other in transparent and other not in memo and other not in active:
                        stack.append((other, False))
                continue
            active.discard(index)
            total = Counter()
            count = 0
            for other in near:
                if other in transparent:
                    vote = memo.get(other)
                    if vote is None:
                        loops += 1
                        continue
                    if vote:
                        total.update(vote)
                        count += 1
                elif rows.get(other) is not None:
                    total[rows[other]] += 1.0
                    count += 1
            memo[index] = {row: weight / count for row, weight in total.items()} if count else {}
        return loops

    def fan_in(index):
        found = []
        for pin, net in netlist.inputs[index]:
            if pin in SCAN_PINS:
                continue
            end = netlist.driver.get(net)
            if end is not None and end[0] != "port":
                found.append(end[0])
        return found

    def fan_out(index):
        return [owner for net in netlist.outputs[index] for owner, pin in netlist.loads.get(net, [])
                if owner != "port" and pin not in SCAN_PINS]

    def pick(vote):
        return max(sorted(vote), key=lambda row: vote[row])

    backward = {}
    forward = {}
    placed = {}
    disagree = []
    loops = 0
    for index in sorted(i for i in transparent if rows.get(i) is None):
        loops += votes(index, backward, fan_in)
        loops += votes(index, forward, fan_out)
        behind = backward[index]
        ahead = forward[index]
        if behind:
            placed[index] = pick(behind)
            if ahead and pick(ahead) != placed[index]:
                disagree.append(index)
        elif ahead:
            placed[index] = pick(ahead)
        else:
            placed[index] = TOP_ROW
    return placed, disagree, loops


# Tables

def simple_table(header, rows, right=()):
    table = [header] + rows
    widths = [max(len(str(row[column])) for row in table) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.rjust(widths[column]) if column in right else text.ljust(widths[column]))
        return "  ".join(cells).rstrip()

    return "\n".join([border, line(header), border] + [line(row) for row in rows] + [border])


def mw(value, places=2):
    text = f"{value:.{places}f}"
    return text[1:] if text.startswith("-") and float(text) == 0.0 else text


def wrap(text):
    if text.startswith("- "):
        return textwrap.fill(text, 110, subsequent_indent="  ", break_on_hyphens=False)
    return textwrap.fill(text, 110, break_on_hyphens=False)


def heading(text):
    return f"{text}\n{'-' * len(text)}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else ""


# Report

def build(arguments):
    errors = []
    rows, lines_read, row_errors = read_instances(arguments.instances)
    errors += row_errors
    figures = read_report(arguments.report)
    adders = read_macro_adders(arguments.config) if arguments.config else None
    netlist = Netlist(arguments.netlist)
    netlist.connect()

    # Kinds of cell
    kinds = [classify_kind(cell) for cell in netlist.cells]
    for index, kind in enumerate(kinds):
        if kind is None:
            errors.append(f"cell kind {netlist.cells[index]} of {netlist.names[index]} is not classified")
    index_of = {name: index for index, name in enumerate(netlist.names)}
    if len(index_of) != len(netlist.names):
        errors.append(f"{netlist.path}: {len(netlist.names) - len(index_of)} instance names are used twice")
    table_names = set()
    for name, cell, _ in rows:
        table_names.add(name)
        index = index_of.get(name)
        if index is None:
            if classify_kind(cell) != "physical":
                errors.append(f"instance {name} ({cell}) of {arguments.instances} is not in the netlist")
        elif netlist.cells[index] != cell:
            errors.append(f"instance {name} is a {cell} in {arguments.instances} and a "
                          f"{netlist.cells[index]} in the netlist")
    absent = [name for name in netlist.names if name not in table_names]
    for name in absent[:20]:
        errors.append(f"instance {name} of the netlist has no row in {arguments.instances}")
    if len(absent) > 20:
        errors.append(f"{len(absent) - 20} more instances of the netlist have no row")
    if errors:
        return None, errors

    clock_cells, sinks, data_pins, register_source = trace_clock(netlist, kinds, arguments.clock_port)

    # Rows by name
    unit_of = {}
    for index, name in enumerate(netlist.names):
        match = UNIT_NAME.match(name)
        if match:
            unit_of[index] = match.group(1)
    unit_members = defaultdict(list)
    for index, unit in unit_of.items():
        unit_members[unit].append(index)
    gate_units = {unit for unit, members in unit_members.items() if all(kinds[i] == "gate" for i in members)}

    row_of = {}
    how = {}
    top_kind = {}
    transparent = set()
    for index, name in enumerate(netlist.names):
        unit = unit_of.get(index)
        if unit in gate_units:
            row_of[index], how[index] = CLOCK_TREE_ROW, "clock gate at the top"
        elif unit:
            row_of[index], how[index] = unit, "name"
        elif index in clock_cells:
            continue
        elif CONNECTIVITY_NAME.match(name):
            transparent.add(index)
        elif kinds[index] == "buffer" and PORT_BUFFER_NAME.match(name):
            row_of[index], how[index], top_kind[index] = TOP_ROW, "name", "port buffers"
            transparent.add(index)
        elif kinds[index] == "buffer" and REPAIR_BUFFER_NAME.match(name):
            row_of[index], how[index], top_kind[index] = TOP_ROW, "name", "repair buffers"
            transparent.add(index)
        elif SPARE_NAME.match(name):
            row_of[index], how[index], top_kind[index] = TOP_ROW, "name", "spare cells"
        elif kinds[index] == "register":
            row_of[index], how[index], top_kind[index] = TOP_ROW, "name", "registers of the top"
        else:
            row_of[index], how[index] = TOP_ROW, "name"
            top_kind[index] = f"other names ({name_pattern(name)})"

    # Rows by connectivity; clock cells and gates at the top vote for the top
    voters = {index: (TOP_ROW if row == CLOCK_TREE_ROW else row) for index, row in row_of.items()}
    placed, disagree, loops = place_by_connectivity(netlist, voters, transparent)
    for index, row in placed.items():
        row_of[index], how[index] = row, "connectivity"
        if row == TOP_ROW:
            top_kind[index] = "logic placed at the top by connectivity"

    # The same rule on the units' own named logic, to measure how often it finds the right unit
    trial_cells = {index for index, row in row_of.items()
                   if how[index] == "name" and row not in (TOP_ROW, CLOCK_TREE_ROW) and index not in clock_cells
                   and kinds[index] in ("logic", "buffer") and not SPARE_IN_UNIT.search(netlist.names[index])}
    trial_voters = {index: row for index, row in voters.items() if index not in trial_cells}
    trial, _, _ = place_by_connectivity(netlist, trial_voters, transparent | trial_cells)
    trial_hits = {index for index in trial_cells if trial.get(index) == row_of[index]}

    # Clock cells at the top: a leaf goes to the unit holding most of its loads
    ties = 0
    for index in sorted(clock_cells):
        if index in row_of:
            continue
        sink_pins = [owner for net in netlist.outputs[index] for owner, pin in netlist.loads.get(net, [])
                     if owner in sinks and pin in ("CLK", MACRO_CLOCK_PIN)]
        if not sink_pins:
            row_of[index], how[index] = CLOCK_TREE_ROW, "clock tree"
            continue
        loads = Counter()
        for net in netlist.outputs[index]:
            for owner, _ in netlist.loads.get(net, []):
                row = row_of.get(owner) if owner != "port" and owner not in clock_cells else None
                if row not in (None, CLOCK_TREE_ROW):
                    loads[row] += 1
        if not loads:
            row_of[index], how[index] = CLOCK_TREE_ROW, "clock tree"
            continue
        best = max(loads.values())
        leaders = sorted(row for row, count in loads.items() if count == best)
        ties += len(leaders) > 1
        row_of[index], how[index] = leaders[0], "clock loads"

    # Groups and sums, one pass over sign-off's rows
    adder_total = 0.0
    adder_count = Counter()
    group_power = Counter()
    group_count = Counter()
    unit_power = defaultdict(Counter)
    unit_count = Counter()
    unit_how_power = defaultdict(Counter)
    top_power = Counter()
    top_count = Counter()
    component = [0.0, 0.0, 0.0, 0.0]
    placed_rows = 0
    for name, cell, power in rows:
        index = index_of.get(name)
        base = classify_kind(cell)
        if base == "macro":
            group = "macros"
        elif base == "physical":
            group = PHYSICAL_ROW
        elif base == "register":
            group = "registers"
        elif base == "gate" or index in clock_cells:
            group = "clock network"
        else:
            group = "combinational"
        row = PHYSICAL_ROW if base == "physical" else row_of.get(index)
        if row is None:
            errors.append(f"instance {name} ({cell}) is placed in no unit")
            continue
        value = power[3] * MW_PER_W
        if base == "macro" and adders is not None:
            value += adders.get(cell, 0.0)
            adder_total += adders.get(cell, 0.0)
            adder_count[cell] += 1
        for column in range(4):
            component[column] += power[column] * MW_PER_W
        group_power[group] += value
        group_count[group] += 1
        unit_power[row][group] += value
        unit_count[row] += 1
        unit_how_power[row][how.get(index, "name")] += value
        if row == TOP_ROW:
            top_power[top_kind.get(index, "other")] += value
            top_count[top_kind.get(index, "other")] += 1
        placed_rows += 1
    if errors:
        return None, errors

    return dict(rows=rows, lines_read=lines_read, figures=figures, adders=adders, adder_total=adder_total,
                adder_count=adder_count, netlist=netlist, kinds=kinds, clock_cells=clock_cells,
                data_pins=data_pins, register_source=register_source, row_of=row_of, how=how,
                group_power=group_power, group_count=group_count, unit_power=unit_power,
                unit_count=unit_count, unit_how_power=unit_how_power, top_power=top_power,
                top_count=top_count, component=component, placed_rows=placed_rows, disagree=disagree,
                loops=loops, ties=ties, index_of=index_of, trial_cells=trial_cells, trial_hits=trial_hits,
                trial=trial), []


def write(result, arguments):
    out = []
    figures = result["figures"]
    group_power = result["group_power"]
    group_count = result["group_count"]
    netlist = result["netlist"]
    rows = result["rows"]
    row_of = result["row_of"]
    kinds = result["kinds"]
    power_of = {result["index_of"][name]: power[3] * MW_PER_W for name, _, power in rows
                if name in result["index_of"]}

    out.append(heading("Sources"))
    out.append("")
    out.append(f"- Per-instance power: {arguments.instances}")
    out.append(f"- Sign-off report: {arguments.report}")
    out.append(f"- Netlist: {arguments.netlist} (module {netlist.top}, {len(netlist.names)} instances)")
    if arguments.config:
        adders = ", ".join(f"{cell} {value:g} mW" for cell, value in sorted(result["adders"].items())) or "none"
        out.append(f"- Configuration: {arguments.config} (power.macro_mw: {adders})")
    else:
        out.append("- Configuration: not given, so no fixed macro power is added to the table's figures")
    out.append("")

    # Power by group
    total = sum(group_power.values())
    logic = total - group_power["macros"]
    tsv_macro = sum(power[3] for _, cell, power in rows if classify_kind(cell) == "macro") * MW_PER_W
    signoff = {"clock network": figures["clock_power_mw"], "registers": figures["sequential_power_mw"],
               "combinational": figures["combinational_power_mw"], "macros": figures["macro_power_mw"]}
    names = {"clock network": "clock_power_mw", "registers": "sequential_power_mw",
             "combinational": "combinational_power_mw", "macros": "macro_power_mw"}
    table = []
    for group in GROUPS:
        theirs = signoff.get(group)
        table.append([group, group_count[group], mw(group_power[group]),
                      mw(theirs) if theirs is not None else "", names.get(group, "(none)"),
                      mw(group_power[group] - theirs) if theirs is not None else ""])
    signoff_logic = figures["power_mw"] - figures["macro_power_mw"]
    table.append(["total", sum(group_count.values()), mw(total), mw(figures["power_mw"]), "power_mw",
                  mw(total - figures["power_mw"])])
    table.append(["logic (total less macros)", sum(group_count.values()) - group_count["macros"], mw(logic),
                  mw(signoff_logic), "power_mw - macro_power_mw", mw(logic - signoff_logic)])
    out.append(heading("Power by group"))
    out.append("")
    out.append(simple_table(["Group", "Cells", "mW", "Sign-off mW", "Sign-off figure", "Difference mW"],
                            table, right={1, 2, 3, 5}))
    out.append("")
    out.append("The clock network is every ICG cell and every buffer or inverter on a net traced from the "
               f"{arguments.clock_port} port through buffers, inverters and clock gates. Registers are the "
               "SDF* and DFF* cells, macros the fakeram7 cells, and combinational is every other standard "
               "cell. Sign-off's figures come from the timer's power groups, not from this classification.")
    out.append("")
    differences = [group for group in signoff if abs(group_power[group] - signoff[group]) >= 0.005]
    if differences:
        for group in differences:
            out.append(f"- {group}: {mw(group_power[group])} mW here against {mw(signoff[group])} mW "
                       f"({names[group]}), a difference of {mw(group_power[group] - signoff[group])} mW.")
    else:
        out.append("- Each group agrees with sign-off's figure to within 0.005 mW. The two groupings can "
                   "still differ in cells that carry no power, which these sums do not show.")
    idle_gates = [index for index, kind in enumerate(kinds)
                  if kind == "gate" and index not in result["clock_cells"]]
    if idle_gates:
        out.append(f"- {len(idle_gates)} ICG cells are not on the clock tree (spares, for example), carry "
                   f"{mw(sum(power_of.get(index, 0.0) for index in idle_gates))} mW and are counted in the "
                   "clock network here by their kind.")
    if result["data_pins"]:
        sample = ", ".join(result["data_pins"][:5])
        out.append(f"- The clock reaches {len(result['data_pins'])} pins that are not clock pins ({sample}). "
                   "They are not followed here, and the timer may count the cells behind them as clock.")
    out.append(f"- Fill, decap and tap cells ({group_count[PHYSICAL_ROW]}) are a group of their own here and "
               f"carry {mw(group_power[PHYSICAL_ROW])} mW. They are not in the netlist and are placed by "
               "cell kind only.")

    # Reconciliation
    macro_count = sum(1 for _, cell, _ in rows if classify_kind(cell) == "macro")
    out.append(f"- The {macro_count} macros carry {mw(tsv_macro)} mW in the instance table, which is "
               "Liberty power only.")
    if result["adders"] is not None:
        out.append(f"- The configuration adds {mw(result['adder_total'])} mW for them ("
                   + ", ".join(f"{count} x {result['adders'].get(cell, 0.0):g} mW of {cell}"
                               for cell, count in sorted(result["adder_count"].items()))
                   + "), which this table includes in the macro group and in the units that hold them.")
        for cell in sorted(set(result["adder_count"]) - set(result["adders"])):
            out.append(f"- The configuration gives no power.macro_mw.{cell}, so nothing is added for {cell}.")
    table_total = result["component"][3]
    gap = figures["power_mw"] - table_total
    out.append(f"- The instance table sums to {mw(table_total)} mW, and sign-off's power_mw is "
               f"{mw(figures['power_mw'])} mW, {mw(gap)} mW more"
               + (f" ({mw(gap / macro_count)} mW per macro)." if macro_count else "."))
    difference = total - figures["power_mw"]
    if abs(difference) <= TOLERANCE_MW:
        out.append(f"- Reconciled: the table's total differs from power_mw by {mw(difference, 4)} mW, within "
                   f"{TOLERANCE_MW} mW.")
    else:
        out.append(f"- NOT RECONCILED: the table's total differs from power_mw by {mw(difference)} mW, beyond "
                   f"{TOLERANCE_MW} mW.")
    for column, name in enumerate(["internal", "switching", "leakage"]):
        figure = figures[f"{name}_power_mw"]
        out.append(f"- {name.capitalize()} power: {mw(result['component'][column], 4)} mW in the instance table, "
                   f"{mw(figure, 4)} mW in sign-off's {name}_power_mw.")
    out.append("")

    # Power by unit
    flops = Counter()
    free = Counter()
    gated = Counter()
    unclocked = Counter()
    gates_by_row = defaultdict(Counter)
    gate_flops = Counter()
    gate_rows = defaultdict(Counter)
    gate_instances = defaultdict(set)
    for index, (kind, gate) in result["register_source"].items():
        row = row_of[index]
        flops[row] += 1
        if kind == "free":
            free[row] += 1
        elif kind == "gated":
            gated[row] += 1
            label = gate_kind(netlist.names[gate])
            gates_by_row[row][label] += 1
            gate_flops[label] += 1
            gate_rows[label][row] += 1
            gate_instances[label].add(gate)
        else:
            unclocked[row, kind] += 1

    unit_power = result["unit_power"]
    order = sorted((row for row in unit_power if row not in (CLOCK_TREE_ROW, TOP_ROW, PHYSICAL_ROW)),
                   key=lambda row: -sum(unit_power[row].values()))
    order += [row for row in (CLOCK_TREE_ROW, TOP_ROW, PHYSICAL_ROW) if row in unit_power]
    table = []
    for row in order:
        power = unit_power[row]
        gates = ", ".join(f"{label} {count}" for label, count in sorted(gates_by_row[row].items()))
        for kind, label in (("tied", "clock tied off"), ("none", f"not clocked from {arguments.clock_port}")):
            if unclocked[row, kind]:
                gates = (gates + ", " if gates else "") + f"{label} {unclocked[row, kind]}"
        table.append([row, result["unit_count"][row], mw(sum(power.values())), mw(power["clock network"]),
                      mw(power["registers"]), mw(power["combinational"]), mw(power["macros"]),
                      mw(result["unit_how_power"][row]["connectivity"]), flops[row],
                      percent(free[row], flops[row]), percent(gated[row], flops[row]), gates])
    all_flops = sum(flops.values())
    table.append(["total", sum(result["unit_count"].values()), mw(total), mw(group_power["clock network"]),
                  mw(group_power["registers"]), mw(group_power["combinational"]), mw(group_power["macros"]),
                  mw(sum(power["connectivity"] for power in result["unit_how_power"].values())), all_flops,
                  percent(sum(free.values()), all_flops), percent(sum(gated.values()), all_flops), ""])
    out.append(heading("Power by unit"))
    out.append("")
    out.append(simple_table(["Unit", "Cells", "Total mW", "Clock mW", "Registers mW", "Comb. mW",
                             "Macros mW", "By connectivity mW", "Flops", "Free-running %", "Gated %",
                             "Flops behind each gate"], table, right=set(range(1, 11))))
    out.append("")
    out.append("A unit holds the cells whose names begin with its instance name. Clock buffers at the top "
               "that drive register or macro clock pins go to the unit holding most of their loads, and the "
               f"other clock buffers and the clock gates at the top form the {CLOCK_TREE_ROW} row. Port and "
               f"repair buffers, spare cells and the top's own registers form the {TOP_ROW} row. Cells left "
               "at the top under synthesis, restructuring or ECO names are placed by connectivity (their "
               "power is the By connectivity column). Each goes to the unit that most of its fan-in comes "
               "from, traced back through other such cells and buffers, or to the unit that its fan-out "
               "reaches when no fan-in is in a unit. A register is free-running when its clock pin traces "
               f"back to the {arguments.clock_port} port through buffers and inverters only, and gated when "
               "an ICG cell is on the way. Macros include the configuration's fixed power.")
    out.append("")
    placed_count = sum(1 for value in result["how"].values() if value == "connectivity")
    disagree = result["disagree"]
    disagree_mw = sum(power_of.get(index, 0.0) for index in disagree)
    connectivity_mw = sum(power["connectivity"] for power in result["unit_how_power"].values())
    out.append(f"- {placed_count} cells ({mw(connectivity_mw)} mW) were placed by connectivity. For "
               f"{len(disagree)} of them ({mw(disagree_mw)} mW) the fan-out leads to another unit than the "
               "fan-in, so these are the least certain.")
    trial_cells = result["trial_cells"]
    trial_hits = result["trial_hits"]
    if trial_cells:
        trial_units = Counter(row_of[index] for index in trial_cells)
        trial_mw = sum(power_of.get(index, 0.0) for index in trial_cells)
        hits_mw = sum(power_of.get(index, 0.0) for index in trial_hits)
        out.append(f"- As a measure of the rule, it was applied to the {len(trial_cells)} logic cells and buffers "
                   "that keep their unit's name ("
                   + ", ".join(f"{unit} {count}" for unit, count in trial_units.most_common())
                   + f"). It put {len(trial_hits)} of them ({percent(len(trial_hits), len(trial_cells))} %, "
                   f"{mw(hits_mw)} of {mw(trial_mw)} mW) back in their own unit. The largest misses: "
                   + ", ".join(f"{count} of {own} went to {went}" for (own, went), count in
                               Counter((row_of[index], result["trial"].get(index)) for index in trial_cells
                                       if index not in trial_hits).most_common(4))
                   + ".")
    else:
        out.append("- No unit keeps named logic, so the rule could not be measured on this netlist.")
    if result["loops"]:
        out.append(f"- {result['loops']} loops among cells placed by connectivity were cut while voting.")
    leaves = sum(1 for value in result["how"].values() if value == "clock loads")
    out.append(f"- {leaves} clock buffers at the top were placed by their loads"
               + (f", {result['ties']} of them with a tie between units, broken by name." if result["ties"]
                  else ", none of them with a tie."))
    out.append("")

    # Clock gates
    if gate_flops:
        table = []
        for label in sorted(gate_flops):
            spread = ", ".join(f"{row} {count}" for row, count in sorted(gate_rows[label].items(),
                                                                           key=lambda item: -item[1]))
            table.append([label, len(gate_instances[label]), gate_flops[label], spread])
        out.append(heading("Clock gates"))
        out.append("")
        out.append(simple_table(["Gate", "Instances", "Flops", "Flops by unit"], table, right={1, 2}))
        out.append("")
        out.append("A flop behind more than one gate is counted at the gate nearest to it.")
        out.append("")

    # The top row
    if result["top_power"]:
        table = [[kind, result["top_count"][kind], mw(value)] for kind, value in
                 sorted(result["top_power"].items(), key=lambda item: -item[1])]
        out.append(heading(f"The {TOP_ROW} row"))
        out.append("")
        out.append(simple_table(["Cells", "Count", "mW"], table, right={1, 2}))
        out.append("")

    # Completeness
    unit_rows = sum(result["unit_count"].values())
    group_rows = sum(group_count.values())
    unit_total = sum(sum(power.values()) for power in unit_power.values())
    in_netlist = sum(1 for name, _, _ in rows if name in result["index_of"])
    outside_mw = sum(power[3] for name, _, power in rows if name not in result["index_of"]) * MW_PER_W
    out.append(heading("Completeness"))
    out.append("")
    out.append(simple_table(["Count", "Rows", "mW"], [
        [f"rows after the header of {arguments.instances.rsplit('/', 1)[-1]}", result["lines_read"], ""],
        ["rows read", len(rows), mw(result["component"][3] + result["adder_total"])],
        ["rows placed in a unit", unit_rows, mw(unit_total)],
        ["rows placed in a group", group_rows, mw(total)],
        ["netlist instances", len(netlist.names), ""],
        ["rows found in the netlist", in_netlist, ""],
        ["rows not in the netlist (fill, decap, tap)", len(rows) - in_netlist, mw(outside_mw)],
    ], right={1, 2}))
    out.append("")
    ok = (result["lines_read"] == len(rows) == unit_rows == group_rows == result["placed_rows"]
          and in_netlist == len(netlist.names)
          and abs(unit_total - total) < 1e-6)
    text = "\n".join(line if "\n" in line or line.startswith("=") else wrap(line) for line in out)
    return text, ok


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--netlist", required=True, help="the final netlist that sign-off simulated")
    parser.add_argument("--config", help="sign-off configuration, for power.macro_mw")
    parser.add_argument("--clock-port", default="clk")
    arguments = parser.parse_args()

    try:
        result, errors = build(arguments)
    except (OSError, ValueError, ReportError, tomllib.TOMLDecodeError) as problem:
        result, errors = None, [str(problem)]
    if errors:
        for message in errors[:50]:
            print(f"ERROR: {message}")
        if len(errors) > 50:
            print(f"ERROR: {len(errors) - 50} more errors")
        return 1
    text, ok = write(result, arguments)
    print(text)
    if not ok:
        print("ERROR: the rows read, placed in units and placed in groups do not agree")
        return 1
    print(f"All {len(result['rows'])} rows were read and each was placed in exactly one unit and one group.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
