#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# holding_registers.py  Clock-pin power of registers that hold in the window
# ------------------------------------------------------------------------------
"""Counts, for every register of a netlist, the edges of its own clock (clk,
reg_clk or a clock gate's output) in the power window of a workload dump, and
of those the edges at which it kept its value. The held edges, at the clock
pin energy of the register's cell in a Liberty file, bound what ideal clock
gating of holding registers could save.

usage: holding_registers.py --vcd VCD --log SIM_LOG --netlist NETLIST
                            --liberty LIB --config TOML [options]
"""

import argparse
import re
import sys
import tomllib
from collections import defaultdict

UNITS = (
    ("lanes",               re.compile(r"g_lane\[\d+\]\.u_beam_lane\.")),
    ("delay banks",         re.compile(r"g_bank\[\d+\]\.u_delay_bank\.")),
    ("sequencer",           re.compile(r"u_beam_sequencer\.")),
    ("stave writer",        re.compile(r"u_stave_writer\.")),
    ("crossbar",            re.compile(r"u_stave_crossbar\.")),
    ("beam adder",          re.compile(r"u_beam_adder\.")),
    ("register port",       re.compile(r"u_reg_port\.")),
    ("output FIFO",         re.compile(r"u_beam_fifo\.")),
    ("reset synchronizers", re.compile(r"u_(compute|request)_reset\.")),
)

FLOP     = re.compile(r"sg13g2_s?df")
GATE     = re.compile(r"sg13g2_s?lgcp")
LATCH    = re.compile(r"sg13g2_dl")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
REGISTER = re.compile(r"(?:(.+)\.)?([A-Za-z_]\w*)(?:\[(\d+)\])?\$_\w+")
BUSY     = 0.5
VALUE    = {"0": 0, "1": 1}


def fail(message):
    print(f"holding_registers: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path, errors="replace") as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Each register bit: (name, scope path, variable, bit, cell, clock, root),
# where the clock is a clock port or the path of a clock_gate instance, and
# the root is the clock port behind it.
def read_netlist(path, root_clocks):
    text = read_text(path)
    gates, flops, srams = {}, [], 0
    for cell, name, pins_text in INSTANCE.findall(text):
        name = name.lstrip("\\")
        pins = dict(PIN.findall(pins_text))
        if GATE.match(cell):
            if not name.endswith(".u_cell") or "GCLK" not in pins:
                fail(f"{path}: clock gate {name} is not a clock_gate wrapper's cell")
            gates[pins["GCLK"]] = (name[:-len(".u_cell")], pins.get("CLK"))
        elif FLOP.match(cell):
            flops.append((name, cell, pins.get("CLK")))
        elif LATCH.match(cell):
            fail(f"{path}: latch {name} ({cell}) is not handled")
        elif "A_CLK" in pins:
            srams += 1
    if not flops:
        fail(f"{path}: no flip-flops found")

    registers = []
    for name, cell, clock_net in flops:
        found = REGISTER.fullmatch(name)
        if not found:
            fail(f"{path}: register name {name} not understood")
        if clock_net in root_clocks:
            clock, root = clock_net, clock_net
        elif clock_net in gates and gates[clock_net][1] in root_clocks:
            clock, root = gates[clock_net]
        else:
            fail(f"{path}: clock net {clock_net} of {name} is neither a clock port nor a gate output")
        scope, variable, bit = found.groups()
        registers.append((name.split("$")[0], scope or "", variable,
                          None if bit is None else int(bit), cell, clock, root))
    gate_roots = [source for _, source in gates.values()]
    return registers, gate_roots, srams


def unit_of(name):
    for unit, pattern in UNITS:
        if pattern.match(name):
            return unit
    fail(f"register {name} belongs to no unit")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def braced(text, start, what):
    opening = text.find("{", start)
    depth = 0
    for index in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[opening + 1:index]
    fail(f"unbalanced braces in {what}")


def interpolate(group, slew, what):
    values = re.search(r'values\s*\(\s*\\?\s*"([^"]*)"', group)
    if not values:
        fail(f"{what}: no values")
    points = [float(value) for value in values.group(1).split(",")]
    index = re.search(r'index_1\s*\(\s*"([^"]*)"', group)
    if len(points) == 1:
        return points[0]
    if not index:
        fail(f"{what}: a table without index_1")
    slews = [float(value) for value in index.group(1).split(",")]
    if len(slews) != len(points):
        fail(f"{what}: {len(points)} values for {len(slews)} slews")
    slew = min(max(slew, slews[0]), slews[-1])
    for low in range(len(slews) - 1):
        if slew <= slews[low + 1]:
            share = (slew - slews[low]) / (slews[low + 1] - slews[low])
            return points[low] + share * (points[low + 1] - points[low])


# A when condition must be a product of pin literals. It is true when every
# literal holds in the state, and unknown when only pins absent from the
# state are left.
def holds(condition, state, what):
    literals = condition.strip().strip("()").replace("&", "*").split("*")
    result = True
    for literal in (literal.strip() for literal in literals):
        found = re.fullmatch(r"(!?)(\w+)", literal)
        if not found:
            fail(f"{what}: when condition '{condition}' is not a product of pins")
        pin = found.group(2)
        if pin not in state:
            result = None
        elif state[pin] == (found.group(1) == "!"):
            return False
    return result


def clock_pin(text, cell):
    start = re.search(rf'\bcell\s*\(\s*"?{cell}"?\s*\)', text)
    if not start:
        fail(f"cell {cell} is not in the Liberty file")
    body = braced(text, start.start(), cell)
    pin = re.search(r'\bpin\s*\(\s*"?CLK"?\s*\)', body)
    if not pin:
        fail(f"{cell} has no pin CLK")
    return braced(body, pin.start(), f"{cell} CLK")


def clock_capacitance(text, cell):
    found = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)\s*;", clock_pin(text, cell))
    if not found:
        fail(f"{cell} CLK has no capacitance")
    return float(found.group(1))


# Rise plus fall energy at the clock pin, in pJ, at the values of D and Q
# before the edge, out of reset and out of scan
def clock_energy(text, cell, d, q, slew):
    pin_body = clock_pin(text, cell)
    state = {"D": d, "Q": q, "RESET_B": True, "SCE": False}
    chosen, default = [], None
    for group in re.finditer(r"\binternal_power\s*\(\s*\)", pin_body):
        power = braced(pin_body, group.start(), f"{cell} CLK internal_power")
        when = re.search(r'\bwhen\s*:\s*"([^"]*)"', power)
        rise = re.search(r"\brise_power\s*\(", power)
        fall = re.search(r"\bfall_power\s*\(", power)
        if not rise or not fall:
            fail(f"{cell} CLK: internal_power without rise_power and fall_power")
        energy = sum(interpolate(braced(power, part.start(), cell), slew, f"{cell} CLK")
                     for part in (rise, fall))
        if when is None:
            default = energy
            continue
        verdict = holds(when.group(1), state, f"{cell} CLK")
        if verdict is None:
            fail(f"{cell} CLK: when condition '{when.group(1)}' depends on pins outside the state")
        if verdict:
            chosen.append(energy)
    if len(chosen) > 1:
        fail(f"{cell} CLK: {len(chosen)} internal_power conditions hold at D {int(d)}, Q {int(q)}")
    if not chosen and default is None:
        fail(f"{cell} CLK: no internal_power at D {int(d)}, Q {int(q)}")
    return chosen[0] if chosen else default


# ------------------------------------------------------------------------------
# Simulation log and window
# ------------------------------------------------------------------------------

def read_window(config_path, log_path):
    try:
        with open(config_path, "rb") as file:
            config = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {config_path}: {error}")
    start = config.get("power", {}).get("from_ns")
    if isinstance(start, bool) or not isinstance(start, (int, float)):
        fail(f"{config_path}: no number [power] from_ns")

    log = read_text(log_path).splitlines()
    if "BENCH PASS" not in (line.strip() for line in log):
        fail(f"{log_path}: no BENCH PASS line")
    ends = [line for line in log if line.startswith("WINDOW run_end ")]
    if len(ends) != 1 or not re.fullmatch(r"WINDOW run_end \d+\.\d+", ends[0].strip()):
        fail(f"{log_path}: expected one 'WINDOW run_end TIME' line")
    end = float(ends[0].split()[2])
    if end <= start:
        fail(f"empty window: run ends at {end} ns, window opens at {start} ns")
    return float(start), end


# ------------------------------------------------------------------------------
# Value dump
# ------------------------------------------------------------------------------

class Slice:
    """Bits of one dumped variable that share a clock"""

    def __init__(self, clock_id):
        self.clock_id = clock_id
        self.edges = 0
        self.loads = 0
        self.bits = {}


def read_header(lines, path):
    variables, scopes = {}, []
    unit_ps = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            timescale = " ".join(words[1:]) if len(words) > 1 else next(lines).strip()
            found = re.match(r"(1|10|100)\s*(s|ms|us|ns|ps|fs)", timescale)
            if not found:
                fail(f"{path}: timescale '{timescale}' not understood")
            unit_ps = int(found.group(1)) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3,
                                             "ps": 1, "fs": 1e-3}[found.group(2)]
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            if len(words) < 6:
                fail(f"{path}:{number}: $var line not understood")
            width, code, name = int(words[2]), words[3], words[4]
            span = re.search(r"\[(-?\d+)(?::(-?\d+))?\]", "".join(words[4:-1]))
            name = name.split("[")[0]
            msb = int(span.group(1)) if span else 0
            lsb = int(span.group(2)) if span and span.group(2) else msb
            variables[".".join(scopes + [name])] = (code, width, msb, lsb)
        elif words[0] == "$enddefinitions":
            if unit_ps is None:
                fail(f"{path}: no $timescale")
            return variables, unit_ps
    fail(f"{path}: no $enddefinitions")


def pad(value, width):
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value[0] in "xXzZ" else "0"
    return fill * (width - len(value)) + value


def read_dump(path, registers, scope_root, root_clocks, start_ns, end_ns):
    try:
        file = open(path, errors="replace")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    lines = iter(file)
    variables, unit_ps = read_header(lines, path)

    def lookup(name):
        full = f"{scope_root}.{name}"
        if full not in variables:
            fail(f"{path}: no variable {full}")
        return variables[full]

    codes = {code for code, *_ in variables.values()}
    clock_ids = {clock: lookup(clock)[0] for clock in root_clocks}
    slices, widths = defaultdict(list), {}
    by_key = {}
    for index, (name, scope, variable, bit, cell, clock, _) in enumerate(registers):
        code, width, msb, lsb = lookup(f"{scope}.{variable}" if scope else variable)
        clock_id = clock_ids[clock] if clock in clock_ids else lookup(f"{clock}.gated_clk")[0]
        bit = lsb if bit is None else bit
        if not min(msb, lsb) <= bit <= max(msb, lsb):
            fail(f"{path}: bit {bit} of {scope}.{variable} is outside [{msb}:{lsb}]")
        if (code, clock_id) not in by_key:
            by_key[code, clock_id] = Slice(clock_id)
            slices[code].append(by_key[code, clock_id])
        by_key[code, clock_id].bits[abs(msb - bit)] = index
        widths[code] = width
    clock_codes = set(clock_ids.values()) | {piece.clock_id for piece in by_key.values()}
    widths.update({code: 1 for code in clock_codes if code not in widths})

    # Per register: edges at the last change, value then, held edges by value
    # (0, 1, x) and changes
    last_edge = [0] * len(registers)
    held = [[0, 0, 0] for _ in registers]
    changes = [0] * len(registers)
    root_edges = dict.fromkeys(root_clocks, 0)
    values, pending = {}, {}
    time_ps, start_ps, end_ps = 0, start_ns * 1e3, end_ns * 1e3
    active, opened = False, None

    def close_block():
        if time_ps <= start_ps:
            values.update(pending)
            return
        rising = {code for code in pending if code in clock_codes
                  and values.get(code) == "0" and pending[code] == "1"}
        for clock, code in clock_ids.items():
            root_edges[clock] += code in rising
        for code in rising:
            for piece in slices_of_clock[code]:
                piece.edges += 1
        for code, new in pending.items():
            old = values.get(code)
            if code not in slices or old == new:
                continue
            for piece in slices[code]:
                loaded = False
                for position, index in piece.bits.items():
                    if old[position] == new[position]:
                        continue
                    loaded = True
                    if piece.clock_id not in rising:
                        fail(f"{path}: {registers[index][0]} changed at {time_ps / 1e3:.3f} ns "
                             f"without an edge of its clock")
                    held[index][VALUE.get(old[position], 2)] += piece.edges - 1 - last_edge[index]
                    last_edge[index] = piece.edges
                    changes[index] += 1
                piece.loads += loaded
        values.update(pending)

    slices_of_clock = defaultdict(list)
    for piece in by_key.values():
        slices_of_clock[piece.clock_id].append(piece)

    for line in lines:
        line = line.strip()
        if not line:
            continue
        if line[0] == "#":
            close_block()
            pending.clear()
            try:
                time_ps = int(line[1:]) * unit_ps
            except ValueError:
                fail(f"{path}: time '{line}' not understood")
            if time_ps > start_ps and opened is None:
                if not active:
                    fail(f"{path}: the dump is off when the window opens at {start_ns} ns")
                unknown = [code for code in list(slices) + list(clock_codes) if code not in values]
                if unknown:
                    fail(f"{path}: no value at the window's opening for variable code {unknown[0]}")
                opened = time_ps
            if time_ps > end_ps:
                fail(f"{path}: values after the run's end at {end_ns} ns")
        elif line in ("$dumpon", "$dumpvars", "$dumpall"):
            active = True
        elif line == "$dumpoff":
            active = False
            if time_ps > start_ps:
                fail(f"{path}: the dump is switched off inside the window")
        elif line == "$end" or line.startswith("$comment"):
            continue
        elif line[0] in "01xXzZ" and line[1:] in codes:
            if line[1:] in widths:
                pending[line[1:]] = line[0].lower()
        elif line[0] in "bBrR":
            parts = line[1:].split()
            if len(parts) != 2 or parts[1] not in codes or line[0] in "bB" and parts[0].strip("01xXzZ"):
                fail(f"{path}: value line '{line}' not understood")
            if parts[1] in widths:
                pending[parts[1]] = pad(parts[0].lower(), widths[parts[1]])
        else:
            fail(f"{path}: line '{line}' not understood")
    close_block()
    file.close()

    if opened is None:
        fail(f"{path}: no values inside the window")

    # Held edges from the last change to the end, at the final value
    for code, pieces in slices.items():
        for piece in pieces:
            for position, index in piece.bits.items():
                held[index][VALUE.get(values[code][position], 2)] += piece.edges - last_edge[index]
    # A register variable can only be gated where none of its bits changes
    edges, word_held = [0] * len(registers), [0] * len(registers)
    for pieces in slices.values():
        for piece in pieces:
            for index in piece.bits.values():
                edges[index] = piece.edges
                word_held[index] = piece.edges - piece.loads
    return edges, held, changes, root_edges, word_held


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Clock-pin power of registers that hold in the power window.")
    parser.add_argument("--vcd", required=True, help="value dump of the workload from the window's opening")
    parser.add_argument("--log", required=True, help="simulation log with BENCH PASS and WINDOW run_end")
    parser.add_argument("--netlist", required=True, help="flat netlist whose registers are counted")
    parser.add_argument("--liberty", required=True, help="typical Liberty file of the standard cells")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] from_ns")
    parser.add_argument("--scope", default="thrift_bf_tb.dut", help="the design's scope in the dump")
    parser.add_argument("--slew", type=float, default=0.1, help="clock slew at the registers, ns")
    parser.add_argument("--swap", action="append", default=[], metavar="CELL=CELL",
                        help="a cell of the layout that replaces a netlist cell, for the second bound")
    parser.add_argument("--total-mw", type=float, help="power of the window to compare with")
    parser.add_argument("--tree-mw", type=float, help="clock tree power, for the estimate of its leaves")
    parser.add_argument("--top", type=int, default=12, help="register groups listed")
    arguments = parser.parse_args()

    swaps = dict(pair.split("=", 1) for pair in arguments.swap if "=" in pair)
    if len(swaps) != len(arguments.swap):
        fail("--swap takes CELL=CELL")
    root_clocks = ("clk", "reg_clk")
    start_ns, end_ns = read_window(arguments.config, arguments.log)
    registers, gate_roots, srams = read_netlist(arguments.netlist, root_clocks)
    edges, held, changes, root_edges, word_held = read_dump(arguments.vcd, registers, arguments.scope,
                                                            root_clocks, start_ns, end_ns)
    if root_edges["clk"] == 0:
        fail(f"empty window: no clk edge between {start_ns} and {end_ns} ns")

    # Clock-pin energy per held edge at 0, 1 and unknown (the larger), and
    # per loading edge, rising and falling alike
    liberty = read_text(arguments.liberty)
    energy = {}
    for cell in sorted({register[4] for register in registers} | set(swaps.values())):
        at = [clock_energy(liberty, cell, value, value, arguments.slew) for value in (False, True)]
        loading = [clock_energy(liberty, cell, not value, value, arguments.slew) for value in (False, True)]
        energy[cell] = at + [max(at), sum(loading) / 2]
    length_ns = end_ns - start_ns
    voltage = re.search(r"\bnom_voltage\s*:\s*([\d.]+)\s*;", liberty)
    if not voltage:
        fail(f"{arguments.liberty}: no nom_voltage")
    capacitance = {cell: clock_capacitance(liberty, cell) for cell in energy}

    # Sums by unit and by register group
    columns = ("bits", "edges", "root", "held", "synth", "layout", "busy", "gated", "ungated", "unknown",
               "pins", "all", "words")
    units = {unit: dict.fromkeys(columns, 0) for unit, _ in UNITS}
    groups = defaultdict(lambda: dict.fromkeys(columns, 0))
    for index, (name, scope, variable, bit, cell, clock, root) in enumerate(registers):
        root_count = root_edges[root]
        figures = {
            "bits": 1, "edges": edges[index], "root": root_count, "held": sum(held[index]),
            "synth": sum(count * energy[cell][value] for value, count in enumerate(held[index])) / length_ns,
            "layout": sum(count * energy[swaps.get(cell, cell)][value]
                          for value, count in enumerate(held[index])) / length_ns,
            "busy": int(changes[index] > BUSY * root_count),
            "gated": int(clock not in root_clocks),
            "unknown": held[index][2],
            "all": (sum(count * energy[swaps.get(cell, cell)][value] for value, count in enumerate(held[index]))
                    + changes[index] * energy[swaps.get(cell, cell)][3]) / length_ns,
            "pins": sum(held[index]) * capacitance[swaps.get(cell, cell)] * float(voltage.group(1)) ** 2
            / length_ns,
        }
        figures["ungated"] = 0 if figures["gated"] else figures["synth"]
        figures["words"] = figures["layout"] * word_held[index] / figures["held"] if figures["held"] else 0.0
        group = re.sub(r"\[\d+\]", "[*]", f"{scope}.{variable}" if scope else variable)
        for table in (units[unit_of(name)], groups[group]):
            for column in columns:
                table[column] += figures[column]
        groups[group]["clock"] = "gated" if figures["gated"] else clock

    print(f"Registers clocked while they hold, {start_ns:.3f} to {end_ns:.3f} ns "
          f"({length_ns:.1f} ns, {root_edges['clk']} clk and {root_edges['reg_clk']} reg_clk edges)")
    print(f"{len(registers)} registers of {arguments.netlist}, clock slew {arguments.slew} ns")
    print("Clock-pin energy per held edge (pJ):")
    for cell, (zero, one, _, loading) in energy.items():
        print(f"  {cell:<20} at 0: {zero:.5f}  at 1: {one:.5f}  (loading: {loading:.5f})")
    print()

    total = dict.fromkeys(columns, 0)
    header = (f"{'unit':<21}{'bits':>6}{'gated':>7}{'clocked':>9}{'held':>8}"
              f"{'bound mW':>10}{'layout mW':>11}{'words mW':>10}{'busy':>6}")
    print(header)
    print("-" * len(header))
    for unit, figures in list(units.items()) + [("total", total)]:
        if unit != "total":
            for column in columns:
                total[column] += figures[column]
        clocked = 100.0 * figures["edges"] / figures["root"] if figures["root"] else 0.0
        kept = 100.0 * figures["held"] / figures["edges"] if figures["edges"] else 0.0
        print(f"{unit:<21}{figures['bits']:>6}{figures['gated']:>7}{clocked:>8.1f}%{kept:>7.1f}%"
              f"{figures['synth']:>10.3f}{figures['layout']:>11.3f}{figures['words']:>10.3f}{figures['busy']:>6}")
    print("clocked: share of the bits' clock edges that reach them; held: share of those")
    print("edges at which they keep their value; bound: held edges at the netlist's cells;")
    print("layout: the same at the layout's cells; words: layout, counting only edges at which")
    print(f"no bit of the register variable changes; busy: bits changing in over {BUSY:.0%} of the edges")
    print()

    print(f"Register groups by bound, first {arguments.top}")
    print(f"{'group':<46}{'bits':>6}{'clock':>8}{'clocked':>9}{'held':>8}{'bound mW':>10}")
    for group, figures in sorted(groups.items(), key=lambda item: -item[1]["synth"])[:arguments.top]:
        clocked = 100.0 * figures["edges"] / figures["root"] if figures["root"] else 0.0
        kept = 100.0 * figures["held"] / figures["edges"] if figures["edges"] else 0.0
        print(f"{group:<46}{figures['bits']:>6}{figures['clock']:>8}{clocked:>8.1f}%{kept:>7.1f}%"
              f"{figures['synth']:>10.3f}")
    print()

    print(f"Bound: {total['synth']:.3f} mW with the netlist's cells, {total['layout']:.3f} mW with the layout's cells")
    print(f"  {total['ungated']:.3f} mW of it in registers on clk or reg_clk without a gate, "
          f"{total['unknown']} held edges at an unknown value counted at the higher energy")
    if arguments.total_mw:
        print(f"  {100 * total['synth'] / arguments.total_mw:.1f}% and "
              f"{100 * total['layout'] / arguments.total_mw:.1f}% of {arguments.total_mw} mW")
    print(f"Clock pins of all registers at every edge that reaches them, loading or holding: "
          f"{total['all']:.3f} mW with the layout's cells")
    print(f"Clock tree leaves, estimate: {total['pins']:.3f} mW for the registers' clock pin "
          f"capacitance alone, at {float(voltage.group(1))} V")
    if arguments.tree_mw:
        sinks = total["edges"] + sum(root_edges[root] for root in gate_roots) + srams * root_edges["clk"]
        leaves = arguments.tree_mw * total["held"] / sinks
        print(f"  and {leaves:.3f} mW as the held share ({total['held']} of {sinks} "
              f"clock pin edges of registers, {len(gate_roots)} gates and {srams} SRAMs) of {arguments.tree_mw} mW")


if __name__ == "__main__":
    main()
