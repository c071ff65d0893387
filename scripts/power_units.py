#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_units.py  Unnamed logic and layout buffers by design unit
# ------------------------------------------------------------------------------

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from power_report import PARTS, read_table, unit_of


def fail(message):
    print(f"power_units: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Output pins by cell kind. A cell that matches no kind stops the script, so
# that a new cell in the netlist is never traced with the wrong directions.
KINDS = (
    ("sram",       re.compile(r"RM_IHPSG13_1P_\d+x\d+_c2_bm_bist$"), {"A_DOUT"}),
    ("register",   re.compile(r"sg13g2_s?df\w+_\d+$"),               {"Q", "Q_N"}),
    ("latch",      re.compile(r"sg13g2_dl[lh]\w*_\d+$"),              {"Q", "Q_N"}),
    ("clock gate", re.compile(r"sg13g2_s?lgcp_\d+$"),                 {"GCLK"}),
    ("tie",        re.compile(r"sg13g2_tie(hi|lo)$"),                 {"L_HI", "L_LO"}),
    ("logic",      re.compile(r"sg13g2_(inv|buf|dlygate4sd[123]|and[234]|or[234]|nand[234]b?"
                              r"|nor[234]b?|xor2|xnor2|a21oi?|a22oi|a221oi|o21ai|mux[24])_\d+$"),
                   {"Y", "X"}),
)
SINK_KINDS = ("sram", "register", "latch", "clock gate")
BUFFER     = re.compile(r"sg13g2_(buf|inv|dlygate4sd[123])_\d+$")

# Names that the layout gives the cells it adds
ADDED  = re.compile(r"(rebuffer|fanout|hold|load_slew|remap|input|output)\d+$")
OTHER  = re.compile(r"(wire|split|max_cap|repeater|place)\d+$")
PREFIX = re.compile(r"[a-z_]+?(?=\d+$)")


def kind_of(cell):
    for kind, pattern, outputs in KINDS:
        if pattern.match(cell):
            return kind, outputs
    return None, None


# ------------------------------------------------------------------------------
# Units of the pins at the end of a cone
# ------------------------------------------------------------------------------

LANE = re.compile(r"g_lane\[(\d+)\]\.u_beam_lane\.")
BANK = re.compile(r"g_bank\[(\d+)\]\.u_delay_bank\.")
LANE_INPUT = re.compile(r"g_lane\[\d+\]\.u_beam_lane\.sample\[")

NAMED = (
    ("stave writer",        re.compile(r"u_stave_writer\.")),
    ("sequencer",           re.compile(r"u_beam_sequencer\.")),
    ("register port",       re.compile(r"u_reg_port\.")),
    ("output FIFO",         re.compile(r"u_beam_fifo\.")),
    ("beam adder",          re.compile(r"u_beam_adder\.")),
    ("reset synchronizers", re.compile(r"u_(compute|request)_reset\.")),
    ("scan chains",         re.compile(r"scan_lockup_")),
    ("spare cells",         re.compile(r"spare_")),
)

OUTPUT_PORTS = (
    ("output FIFO",   re.compile(r"beam_")),
    ("register port", re.compile(r"reg_")),
    ("stave writer",  re.compile(r"stave_")),
    ("scan chains",   re.compile(r"scan_out")),
)


# The crossbar has no register of its own, so its cells are found by the pins
# they feed. In the RTL only the crossbar drives the SRAM address pins and the
# lane input registers, and only the stave writer drives the SRAM data pins.
def sink_unit(name, pin):
    bank = BANK.match(name)
    if bank:
        if name.endswith("u_sram.u_sram"):
            if pin == "A_ADDR":
                return "crossbar"
            if pin == "A_DIN":
                return "stave writer"
        return f"bank {bank.group(1)}"
    lane = LANE.match(name)
    if lane:
        if pin == "D" and LANE_INPUT.match(name):
            return "crossbar"
        return f"lane {lane.group(1)}"
    for unit, pattern in NAMED:
        if pattern.match(name):
            return unit
    return None


def pin_class(name, pin):
    unit = sink_unit(name, pin)
    if unit is None:
        return None
    if name.endswith("u_sram.u_sram"):
        return f"SRAM {pin}"
    if unit == "crossbar":
        return "lane input register D pins"
    owner = {"lanes": "lane", "delay banks": "bank"}.get(row_of(unit), row_of(unit))
    return f"{owner} registers and clock gates"


def port_unit(port):
    for unit, pattern in OUTPUT_PORTS:
        if pattern.match(port):
            return unit
    return None


def row_of(key):
    if key.startswith("lane "):
        return "lanes"
    if key.startswith("bank "):
        return "delay banks"
    return key


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
                   r"|(\[\d+(?::\d+)?\])|(\d+)|([().,;{}]))")
RANGE = re.compile(r"\[(\d+)(?::(\d+))?\]")


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    lines = []
    line = 1
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: cannot parse near {text[position:position + 40]!r}")
        line += text.count("\n", position, match.start(match.lastindex))
        lines.append(line)
        escaped, word, constant, select, number, punctuation = match.groups()
        if escaped:
            tokens.append(("name", escaped[1:]))
        elif word:
            tokens.append(("name", word))
        elif constant:
            tokens.append(("constant", constant))
        elif select:
            tokens.append(("select", select))
        elif number:
            tokens.append(("number", number))
        else:
            tokens.append(("punct", punctuation))
        line += text.count("\n", match.start(match.lastindex), match.end())
        position = match.end()
    return tokens, lines


def bits(low_high):
    match = RANGE.fullmatch(low_high)
    first = int(match.group(1))
    last = int(match.group(2)) if match.group(2) is not None else first
    step = -1 if first > last else 1
    return list(range(first, last + step, step))


def constant_width(text):
    size = text.split("'")[0]
    return int(size) if size else 1


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as file:
                text = file.read()
        except (OSError, UnicodeDecodeError) as error:
            fail(f"cannot read {path}: {error}")
        self.path = path
        self.tokens, self.lines = tokenize(text, path)
        self.index = 0
        self.vectors = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.parse()

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value and token[1] != value):
            line = self.lines[min(self.index, len(self.lines) - 1)]
            fail(f"{self.path}:{line}: expected {value or kind}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def parse(self):
        self.take("name", "module")
        self.take("name")
        while self.peek() != ("punct", ";"):
            self.take()
        self.take("punct", ";")
        while True:
            kind, word = self.peek()
            if word == "endmodule":
                self.take()
                break
            if kind is None:
                fail(f"{self.path}: no endmodule")
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                fail(f"{self.path}: assign statements are not read")
            else:
                self.instance()
        if self.peek()[0] is not None:
            fail(f"{self.path}: more than one module")
        if not self.cells:
            fail(f"{self.path}: no instance")

    def declaration(self):
        direction = self.take("name")
        width = None
        if self.peek()[0] == "select":
            width = bits(self.take("select"))
        while True:
            name = self.take("name")
            if width:
                self.vectors[name] = width
            if direction == "input":
                self.inputs.update(self.expand(name))
            elif direction == "output":
                self.outputs.update(self.expand(name))
            elif direction == "inout":
                fail(f"{self.path}: inout port {name} is not read")
            if self.peek() == ("punct", ","):
                self.take()
                continue
            self.take("punct", ";")
            return

    def expand(self, name):
        if name in self.vectors:
            return [f"{name}[{bit}]" for bit in self.vectors[name]]
        return [name]

    def expression(self):
        kind, word = self.peek()
        if (kind, word) == ("punct", "{"):
            self.take()
            nets = []
            while True:
                nets += self.expression()
                if self.peek() == ("punct", ","):
                    self.take()
                    continue
                self.take("punct", "}")
                return nets
        if kind == "constant":
            return [None] * constant_width(self.take())
        if kind == "name":
            name = self.take()
            if self.peek()[0] == "select":
                return [f"{name}[{bit}]" for bit in bits(self.take())]
            return self.expand(name)
        if (kind, word) == ("punct", ")"):
            return []
        fail(f"{self.path}: unexpected {word!r} in a connection")

    def instance(self):
        cell = self.take("name")
        name = self.take("name")
        if name in self.cells:
            fail(f"{self.path}: instance {name} appears twice")
        self.take("punct", "(")
        pins = {}
        while self.peek() != ("punct", ")"):
            self.take("punct", ".")
            pin = self.take("name")
            self.take("punct", "(")
            pins[pin] = self.expression()
            self.take("punct", ")")
            if self.peek() == ("punct", ","):
                self.take()
        self.take("punct", ")")
        self.take("punct", ";")
        self.cells[name] = cell
        self.pins[name] = pins


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

PORT = "<port>"


class Graph:
    def __init__(self, netlist):
        self.netlist = netlist
        self.kind = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.output_nets = defaultdict(list)
        self.input_nets = defaultdict(list)
        for port in netlist.inputs:
            self.driver[port] = (PORT, port)
        for port in netlist.outputs:
            self.loads[port].append((PORT, port))

        for name, cell in netlist.cells.items():
            kind, outputs = kind_of(cell)
            if kind is None:
                fail(f"{netlist.path}: instance {name} is of unknown cell {cell}")
            self.kind[name] = kind
            for pin, nets in netlist.pins[name].items():
                for net in nets:
                    if net is None:
                        continue
                    if pin in outputs:
                        if net in self.driver:
                            fail(f"{netlist.path}: net {net} has two drivers, "
                                 f"{self.driver[net][0]} and {name}")
                        self.driver[net] = (name, pin)
                        self.output_nets[name].append(net)
                    else:
                        self.loads[net].append((name, pin))
                        self.input_nets[name].append((pin, net))

    def is_logic(self, name):
        return name != PORT and self.kind[name] == "logic"

    # Units reached by the output of every logic cell, through logic cells
    def cones(self, key=None):
        key = key or sink_unit
        cones = {}
        state = {}
        interned = {}
        for start in self.kind:
            if not self.is_logic(start) or start in cones:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in cones:
                    continue
                if expanded:
                    units = set()
                    for net in self.output_nets[name]:
                        for load, pin in self.loads[net]:
                            units |= self.endpoint(load, pin, cones, key)
                    units = frozenset(units)
                    cones[name] = interned.setdefault(units, units)
                    state[name] = 2
                    continue
                if state.get(name) == 1:
                    fail(f"combinational loop through {name}")
                state[name] = 1
                stack.append((name, True))
                for net in self.output_nets[name]:
                    for load, _ in self.loads[net]:
                        if self.is_logic(load) and load not in cones:
                            stack.append((load, False))
        return cones

    def endpoint(self, load, pin, cones, key):
        if load == PORT:
            unit = port_unit(pin)
            if unit is None:
                fail(f"output port {pin} belongs to no unit")
            return {unit if key is sink_unit else "output ports"}
        kind = self.kind[load]
        if kind == "logic":
            return cones[load]
        if kind in SINK_KINDS:
            unit = key(load, pin)
            if unit is None:
                fail(f"{kind} {load} belongs to no unit")
            return {unit}
        return set()


# ------------------------------------------------------------------------------
# Routed DEF: cell places and wire per net
# ------------------------------------------------------------------------------

POINT  = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def read_def(path):
    places = {}
    wire = defaultdict(float)
    scale = None
    section = None
    name = None
    try:
        with open(path) as file:
            for line in file:
                text = line.strip()
                if text.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(text.split()[3])
                    continue
                if text.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section = text.split()[0]
                    continue
                if text.startswith("END "):
                    section = None
                    continue
                if section is None:
                    continue
                if text.startswith("- "):
                    name = text.split()[1].replace("\\", "")
                    if section == "PINS":
                        name = PORT + name
                if section in ("COMPONENTS", "PINS"):
                    placed = PLACED.search(text)
                    if placed:
                        places[name] = (int(placed.group(1)), int(placed.group(2)))
                elif "ROUTED" in text or text.startswith("NEW"):
                    last = None
                    for x, y in POINT.findall(text):
                        point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                        if last is not None:
                            wire[name] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                        last = point
    except (OSError, UnicodeDecodeError, ValueError, IndexError, TypeError) as error:
        fail(f"cannot read {path}: {error}")
    if not scale or not places:
        fail(f"{path}: no units or no placed cells")
    places = {name: (x / scale, y / scale) for name, (x, y) in places.items()}
    wire = {name: length / scale for name, length in wire.items()}
    return places, wire


# ------------------------------------------------------------------------------
# Unit table
# ------------------------------------------------------------------------------

LANES = [f"lane {lane}" for lane in range(8)]
ROWS = ("lanes", *LANES, "delay banks", "stave writer", "crossbar", "sequencer",
        "register port", "beam adder", "output FIFO", "reset synchronizers", "scan chains",
        "SRAM macros", "clock tree", "spare and tie cells", "no endpoint", "fill and tap")

NAMED_ROW = {
    "spare cells": "spare and tie cells",
    "tie cells": "spare and tie cells",
    "reset synchronizers": "reset synchronizers",
    "scan lockup latches": "scan chains",
}
ATTRIBUTED_KINDS = ("unnamed logic", "repair cells", "port buffers")


def named_row(name, cell, group):
    unit, detail = unit_of(name, cell, group)
    if unit == "lanes":
        return detail
    if unit == "other":
        if detail in ATTRIBUTED_KINDS:
            return None
        if detail not in NAMED_ROW:
            fail(f"instance {name} ({cell}) fits no unit")
        return NAMED_ROW[detail]
    return unit


def fmt(value, width, digits=3):
    return f"{value:>{width}.{digits}f}"


def print_units(named, attributed, total):
    print("Power by design unit with unnamed logic and layout-added cells placed by fan-out cone, mW")
    print("(cells split between several units are counted by their share)\n")
    header = (f"{'unit':<22}{'named':>7}{'named mW':>10}{'cone cells':>11}{'internal':>10}"
              f"{'switching':>10}{'cone mW':>9}{'of which added':>15}{'cone share':>11}"
              f"{'unit mW':>9}{'share':>8}")
    print(header)
    cone_total = sum(attributed[row]["total_w"] for row in ROWS if not row.startswith("lane "))
    for row in ROWS:
        label = f"  {row}" if row.startswith("lane ") else row
        cone = attributed[row]
        name = named[row]
        unit_total = cone["total_w"] + name["total_w"]
        if not cone["cells"] and not name["cells"]:
            continue
        print(f"{label:<22}{name['cells']:>7.0f}{fmt(1e3 * name['total_w'], 10)}"
              f"{cone['cells']:>11.0f}{fmt(1e3 * cone['internal_w'], 10)}"
              f"{fmt(1e3 * cone['switching_w'], 10)}{fmt(1e3 * cone['total_w'], 9)}"
              f"{fmt(1e3 * cone['added_w'], 15)}"
              f"{100.0 * cone['total_w'] / cone_total:>10.1f}%"
              f"{fmt(1e3 * unit_total, 9)}{100.0 * unit_total / total:>7.1f}%")
    rows = [row for row in ROWS if not row.startswith("lane ")]
    sums = {part: math.fsum(attributed[row][part] + named[row][part] for row in rows)
            for part in ("cells", "total_w")}
    cone_sum = {part: math.fsum(attributed[row][part] for row in rows)
                for part in ("cells", "internal_w", "switching_w", "total_w", "added_w")}
    named_sum = {part: math.fsum(named[row][part] for row in rows) for part in ("cells", "total_w")}
    print(f"{'total':<22}{named_sum['cells']:>7.0f}{fmt(1e3 * named_sum['total_w'], 10)}"
          f"{cone_sum['cells']:>11.0f}{fmt(1e3 * cone_sum['internal_w'], 10)}"
          f"{fmt(1e3 * cone_sum['switching_w'], 10)}{fmt(1e3 * cone_sum['total_w'], 9)}"
          f"{fmt(1e3 * cone_sum['added_w'], 15)}{100.0:>10.1f}%"
          f"{fmt(1e3 * sums['total_w'], 9)}{100.0 * sums['total_w'] / total:>7.1f}%")
    return sums


# ------------------------------------------------------------------------------
# Layout-added cells
# ------------------------------------------------------------------------------

INDEX = re.compile(r"\[\d+\]")


def register_group(name):
    name = re.sub(r"\$.*$", "", name)
    return INDEX.sub("[*]", name)


def describe_units(units):
    if not units:
        return "nothing"
    rows = Counter(row_of(unit) for unit in units)
    parts = []
    for row in sorted(rows):
        if row == "lanes":
            parts.append("lane" if rows[row] == 1 else f"{rows[row]} lanes")
        elif row == "delay banks":
            parts.append("bank" if rows[row] == 1 else f"{rows[row]} banks")
        else:
            parts.append(row)
    return ", ".join(parts)


class Added:
    def __init__(self, graph, rows, cones, places, wire):
        self.graph = graph
        self.cones = cones
        self.places = places
        self.wire = wire
        self.power = {name: values for name, cell, group, values in rows}
        self.cells = {name: cell for name, cell, group, values in rows
                      if group != "clock tree" and ADDED.match(name)}

    def is_added_buffer(self, name):
        return name in self.cells and BUFFER.match(self.cells[name])

    # The net a buffer serves: up through added buffers to the first other driver
    def root(self, name):
        while self.is_added_buffer(name):
            nets = [net for pin, net in self.graph.input_nets[name]]
            if len(nets) != 1:
                fail(f"buffer {name} has {len(nets)} input nets")
            driver = self.graph.driver.get(nets[0])
            if driver is None:
                fail(f"net {nets[0]} into {name} has no driver")
            if not self.is_added_buffer(driver[0]):
                return driver, nets[0]
            name = driver[0]
        fail(f"{name} is not a buffer")

    def root_label(self, driver):
        source, pin = driver
        if source == PORT:
            return f"port {INDEX.sub('', pin)}"
        kind = self.graph.kind[source]
        if kind == "sram":
            return "SRAM read data"
        if kind in ("register", "latch"):
            return register_group(source)
        if kind == "clock gate":
            return "clock gate output"
        if kind == "tie":
            return "tie cell"
        prefix = PREFIX.match(source)
        what = f"{prefix.group(0)} cell" if ADDED.match(source) and prefix else "logic"
        return f"{what} into {describe_units(self.cones[source])}"

    # Pins that an added buffer reaches through other added buffers
    def endpoints(self, name):
        found = []
        stack = [name]
        while stack:
            cell = stack.pop()
            for net in self.graph.output_nets[cell]:
                for load, pin in self.graph.loads[net]:
                    if load != PORT and self.is_added_buffer(load):
                        stack.append(load)
                    else:
                        found.append((load, pin))
        return found

    def endpoint_label(self, load, pin):
        if load == PORT:
            return f"port {INDEX.sub('', pin)}"
        kind = self.graph.kind[load]
        if kind in SINK_KINDS:
            if kind == "sram":
                return f"SRAM {pin}"
            return f"{register_group(load)} {pin}"
        if kind == "logic":
            return f"{describe_units(self.cones[load])} logic"
        return f"{kind} {pin}"

    def span(self, driver, ends):
        source = PORT + driver[1] if driver[0] == PORT else driver[0]
        if source not in self.places:
            return None
        x0, y0 = self.places[source]
        far = [abs(self.places[end][0] - x0) + abs(self.places[end][1] - y0)
               for end, _ in ends if end != PORT and end in self.places]
        return max(far) if far else None


def print_added(added, rows_total, top):
    by_prefix = defaultdict(lambda: defaultdict(float))
    drives = defaultdict(Counter)
    for name, cell in added.cells.items():
        prefix = PREFIX.match(name).group(0)
        values = added.power[name]
        by_prefix[prefix]["cells"] += 1
        for part in PARTS:
            by_prefix[prefix][part] += values[part]
        drives[prefix][cell.replace("sg13g2_", "")] += 1
    total = math.fsum(group["total_w"] for group in by_prefix.values())
    order = sorted(by_prefix, key=lambda prefix: by_prefix[prefix]["total_w"], reverse=True)

    print("\nLayout-added cells by name prefix, mW")
    print(f"{'prefix':<11}{'cells':>7}{'internal':>10}{'switching':>10}{'total':>9}{'share':>8}"
          f"{'of all':>8}  cells by drive")
    for prefix in order:
        group = by_prefix[prefix]
        mix = ", ".join(f"{cell} {count}" for cell, count in drives[prefix].most_common(6))
        print(f"{prefix:<11}{group['cells']:>7.0f}{fmt(1e3 * group['internal_w'], 10)}"
              f"{fmt(1e3 * group['switching_w'], 10)}{fmt(1e3 * group['total_w'], 9)}"
              f"{100.0 * group['total_w'] / total:>7.1f}%{100.0 * group['total_w'] / rows_total:>7.2f}%"
              f"  {mix}")
    print(f"{'total':<11}{len(added.cells):>7}"
          f"{fmt(1e3 * math.fsum(g['internal_w'] for g in by_prefix.values()), 10)}"
          f"{fmt(1e3 * math.fsum(g['switching_w'] for g in by_prefix.values()), 10)}"
          f"{fmt(1e3 * total, 9)}{100.0:>7.1f}%{100.0 * total / rows_total:>7.2f}%")
    if not any(OTHER.match(name) for name in added.power):
        print("No cell is named wire, split, max_cap, repeater or place.")

    # What the buffers serve
    groups = defaultdict(lambda: {"cells": 0, "power": 0.0, "roots": defaultdict(set),
                                  "wire": 0.0, "drives": Counter()})
    for name, cell in added.cells.items():
        if not BUFFER.match(cell):
            continue
        prefix = PREFIX.match(name).group(0)
        driver, net = added.root(name)
        label = added.root_label(driver)
        if label.startswith(("logic", "remap")):
            ends = Counter(added.endpoint_label(load, pin) for load, pin in added.endpoints(name))
            end = ends.most_common(1)[0][0] if ends else "nothing"
            label = f"{label.split(' into ')[0]} to {end}"
        key = (prefix, label)
        group = groups[key]
        group["cells"] += 1
        group["power"] += added.power[name]["total_w"]
        ends = group["roots"][(driver, net)]
        group["drives"][cell.replace("sg13g2_", "")] += 1
        group["wire"] += sum(added.wire.get(out, 0.0) for out in added.graph.output_nets[name])
        ends.update(added.endpoints(name))
    for group in groups.values():
        spans = [added.span(driver, ends) for (driver, net), ends in group["roots"].items()]
        spans = [span for span in spans if span is not None]
        group["span"] = max(spans) if spans else None
        group["ends"] = sum(len(ends) for ends in group["roots"].values())

    print(f"\nLayout-added buffers by the net they serve (its first driver that is not an added "
          f"buffer), highest {top} of each prefix, mW")
    print(f"{'prefix':<11}{'serves':<52}{'nets':>6}{'cells':>7}{'total':>8}{'ends':>7}"
          f"{'wire mm':>9}{'reach um':>10}  cells by drive")
    for prefix in order:
        keys = sorted((key for key in groups if key[0] == prefix),
                      key=lambda key: groups[key]["power"], reverse=True)
        # The largest tree by cells is shown even when it draws nothing
        shown = keys[:top]
        largest = max(keys, key=lambda key: groups[key]["cells"])
        if largest not in shown:
            shown.append(largest)
        for key in shown:
            group = groups[key]
            span = f"{group['span']:.0f}" if group["span"] is not None else "-"
            mix = ", ".join(f"{cell} {count}" for cell, count in group["drives"].most_common(3))
            print(f"{prefix:<11}{key[1][:51]:<52}{len(group['roots']):>6}{group['cells']:>7}"
                  f"{fmt(1e3 * group['power'], 8)}{group['ends']:>7}{group['wire'] / 1e3:>9.2f}"
                  f"{span:>10}  {mix}")
        rest = [key for key in keys if key not in shown]
        if rest:
            print(f"{prefix:<11}{f'{len(rest)} more':<52}"
                  f"{sum(len(groups[key]['roots']) for key in rest):>6}"
                  f"{sum(groups[key]['cells'] for key in rest):>7}"
                  f"{fmt(1e3 * math.fsum(groups[key]['power'] for key in rest), 8)}")

    # Hold buffers by the pin they pad
    pins = Counter()
    power = defaultdict(float)
    by_pin = Counter()
    pin_power = defaultdict(float)
    for name, cell in added.cells.items():
        if not name.startswith("hold"):
            continue
        ends = added.endpoints(name)
        labels = {added.endpoint_label(load, pin) for load, pin in ends}
        label = labels.pop() if len(labels) == 1 else "several"
        pin = label.split()[-1] if label.startswith("SRAM ") or label.endswith(
            (" D", " SCD", " SCE", " RESET_B", " GATE")) else "other"
        for table, counts, key in ((power, pins, label), (pin_power, by_pin, pin)):
            counts[key] += 1
            table[key] += added.power[name]["total_w"]
    print(f"\nHold buffers by the pin at the end of their chain, highest {top}, mW")
    print(f"{'pin':<64}{'cells':>7}{'total':>9}")
    for label, count in sorted(pins.items(), key=lambda item: -power[item[0]])[:top]:
        print(f"{label[:63]:<64}{count:>7}{fmt(1e3 * power[label], 9, 4)}")
    print("By pin: " + ", ".join(f"{pin} {count} cells {1e3 * pin_power[pin]:.4f}"
                                 for pin, count in by_pin.most_common()))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Power of unnamed logic and layout-added cells by design unit, in mW.")
    parser.add_argument("table", help="power/instances.tsv of a sign-off power run")
    parser.add_argument("netlist", help="the routed netlist that the power run measured")
    parser.add_argument("--def", dest="def_file", metavar="DEF",
                        help="routed DEF, for wire per buffer and reach")
    parser.add_argument("--top", type=int, default=15, metavar="N",
                        help="rows of the buffer tables (default 15)")
    arguments = parser.parse_args()
    if arguments.top < 1:
        fail("--top takes a count of one or more")

    rows = read_table(arguments.table)
    total = math.fsum(values["total_w"] for *_, values in rows)
    netlist = Netlist(arguments.netlist)
    graph = Graph(netlist)

    # Same instances and cells on both sides
    placed = {name: cell for name, cell, group, values in rows if group != "fill and tap"}
    for name, cell in placed.items():
        if name not in netlist.cells:
            fail(f"instance {name} of the power table is not in {arguments.netlist}")
        if netlist.cells[name] != cell:
            fail(f"instance {name} is {cell} in the power table, {netlist.cells[name]} in the netlist")
    for name in netlist.cells:
        if name not in placed:
            fail(f"instance {name} of {arguments.netlist} is not in the power table")

    cones = graph.cones()
    named = defaultdict(lambda: defaultdict(float))
    attributed = defaultdict(lambda: defaultdict(float))
    single = defaultdict(float)

    def add(table, row, values, share, added):
        table[row]["cells"] += share
        for part in PARTS:
            table[row][part] += share * values[part]
        if added:
            table[row]["added_w"] += share * values["total_w"]

    for name, cell, group, values in rows:
        row = named_row(name, cell, group)
        if row is not None:
            add(named, row, values, 1.0, False)
            if row.startswith("lane "):
                add(named, "lanes", values, 1.0, False)
            continue
        if graph.kind[name] != "logic":
            fail(f"instance {name} ({cell}) has no unit in its name and is not logic")
        units = cones[name]
        added = bool(ADDED.match(name))
        if not units:
            add(attributed, "no endpoint", values, 1.0, added)
            continue
        if len(units) == 1:
            single["cells"] += 1
            single["total_w"] += values["total_w"]
        share = 1.0 / len(units)
        for unit in units:
            add(attributed, row_of(unit), values, share, added)
            if unit.startswith("lane "):
                add(attributed, unit, values, share, added)

    sums = print_units(named, attributed, total)
    if abs(sums["total_w"] - total) > 1e-9 * total or round(sums["cells"]) != len(rows):
        fail(f"the unit table holds {1e3 * sums['total_w']:.4f} mW in {sums['cells']:.1f} cells, "
             f"the power table {1e3 * total:.4f} mW in {len(rows)}")
    cone_total = math.fsum(attributed[row]["total_w"] for row in ROWS if not row.startswith("lane "))
    print(f"\n{len(rows)} instances, {1e3 * total:.4f} mW in all, of which {1e3 * cone_total:.4f} mW "
          f"placed by cone, {1e3 * single['total_w']:.3f} mW of it in {single['cells']:.0f} cells "
          f"whose cone reaches one unit")

    # Same cells by the kind of pin their cone ends at
    classes = graph.cones(pin_class)
    by_class = defaultdict(float)
    for name, cell, group, values in rows:
        if named_row(name, cell, group) is None:
            ends = classes[name] or {"no endpoint"}
            for end in ends:
                by_class[end] += values["total_w"] / len(ends)
    print("\nPlaced power by the pins its cone ends at, mW")
    for end in sorted(by_class, key=by_class.get, reverse=True):
        if by_class[end] >= 0.5e-6:
            print(f"  {end:<40}{fmt(1e3 * by_class[end], 8)}")

    places, wire = read_def(arguments.def_file) if arguments.def_file else ({}, {})
    print_added(Added(graph, rows, cones, places, wire), total, arguments.top)


if __name__ == "__main__":
    main()
