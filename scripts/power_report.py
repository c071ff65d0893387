#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_report.py  Sign-off power by cell group and design unit
# ------------------------------------------------------------------------------
"""Sums the per-instance power table of a sign-off power run by cell group
and by design unit, in mW with the share of the total.

usage: power_report.py [--top N] INSTANCES.tsv
"""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS   = ("internal_w", "switching_w", "leakage_w", "total_w")

# ------------------------------------------------------------------------------
# Cell groups
# ------------------------------------------------------------------------------

# Clock tree buffers are found by the names that the tree builder (clkbuf_*,
# clkload*), the clock tree repair (clk_root*, reg_clk_root*,
# reg_clk_delay*), the SRAM branches (sram_clock_*) and the leaf balance of
# the tree and of the routed layout (clock_balance_*, eco_clock_balance_*)
# give them. Every buffer on a clock path of the four-lane layout carries one
# of the first names; the SRAM branches and leaf buffers of the later layouts
# were counted as combinational cells before they were named here.
CLOCK_TREE  = re.compile(r"(clkbuf_|clkload|(reg_)?clk_root|reg_clk_delay|sram_clock_|(eco_)?clock_balance_)")
SRAM        = re.compile(r"RM_IHPSG13_")
CLOCK_GATE  = re.compile(r"sg13g2_s?lgcp")
SEQUENTIAL  = re.compile(r"sg13g2_(s?df|dl[hl])")
FILL        = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
STANDARD    = re.compile(r"sg13g2_")

GROUPS = ("SRAM macros", "clock tree", "clock gates", "sequential", "combinational",
          "fill and tap")


def group_of(name, cell):
    if FILL.match(cell):
        return "fill and tap"
    if SRAM.match(cell):
        return "SRAM macros"
    if not STANDARD.match(cell):
        return None
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if SEQUENTIAL.match(cell):
        return "sequential"
    if CLOCK_TREE.match(name):
        return "clock tree"
    return "combinational"


# ------------------------------------------------------------------------------
# Design units
# ------------------------------------------------------------------------------

LANE = re.compile(r"g_lane\[(\d+)\]\.u_beam_lane\.")

UNITS = (
    ("delay banks",      re.compile(r"g_bank\[\d+\]\.u_delay_bank\.")),
    ("stave writer",     re.compile(r"u_stave_writer\.")),
    ("crossbar",         re.compile(r"u_stave_crossbar\.")),
    ("sequencer",        re.compile(r"u_beam_sequencer\.")),
    ("register port",    re.compile(r"u_reg_port\.")),
    ("output FIFO",      re.compile(r"u_beam_fifo\.")),
    ("beam adder",       re.compile(r"u_beam_adder\.")),
)

# Synthesis names the cells that do not come from a named register
# _<number>_ in the flat netlist, so these carry no unit.
SPARE = re.compile(r"spare_")
TIE   = re.compile(r"sg13g2_tie")
OTHER = (
    ("unnamed logic",       re.compile(r"_\d+_$")),
    ("repair cells",        re.compile(r"(rebuffer|hold|fanout|load_slew|remap)\d+$")),
    ("port buffers",        re.compile(r"(input|output)\d+$")),
    ("reset synchronizers", re.compile(r"u_(compute|request)_reset\.")),
    ("scan lockup latches", re.compile(r"scan_lockup_")),
)
OTHER_KINDS = ("spare cells", "tie cells", *(kind for kind, _ in OTHER), "unmatched")


def unit_of(name, cell, group):
    if group == "fill and tap":
        return "fill and tap", None
    if group == "SRAM macros":
        return "SRAM macros", None
    if group == "clock tree":
        return "clock tree", None
    lane = LANE.match(name)
    if lane:
        return "lanes", f"lane {lane.group(1)}"
    for unit, pattern in UNITS:
        if pattern.match(name):
            return unit, None
    if SPARE.match(name):
        return "other", "spare cells"
    if TIE.match(cell):
        return "other", "tie cells"
    for kind, pattern in OTHER:
        if pattern.match(name):
            return "other", kind
    return "other", "unmatched"


# ------------------------------------------------------------------------------
# Input
# ------------------------------------------------------------------------------

def fail(message):
    print(f"power_report: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    try:
        with open(path, newline="") as file:
            lines = file.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    if not lines:
        fail(f"{path} is empty")

    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(f"{path}: missing column {', '.join(missing)}")
    index = {column: header.index(column) for column in COLUMNS}

    rows = []
    for number, line in enumerate(csv.reader(lines[1:], delimiter="\t", quoting=csv.QUOTE_NONE), 2):
        if len(line) != len(header):
            fail(f"{path}:{number}: {len(line)} fields, expected {len(header)}")
        try:
            values = {part: float(line[index[part]]) for part in PARTS}
        except ValueError:
            fail(f"{path}:{number}: a power value is not a number")
        if not all(math.isfinite(value) for value in values.values()):
            fail(f"{path}:{number}: a power value is not finite")
        parts = values["internal_w"] + values["switching_w"] + values["leakage_w"]
        if abs(values["total_w"] - parts) > 1e-6 * abs(values["total_w"]) + 1e-15:
            fail(f"{path}:{number}: total_w is not the sum of its parts")
        name = line[index["instance"]]
        cell = line[index["cell"]]
        if not name or not cell:
            fail(f"{path}:{number}: no instance or cell name")
        group = group_of(name, cell)
        if group is None:
            fail(f"{path}:{number}: cell {cell} is neither a standard cell nor an SRAM")
        rows.append((name, cell, group, values))
    if not rows:
        fail(f"{path} holds no instance")
    return rows


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def add(sums, counts, key, values):
    counts[key] += 1
    for part in PARTS:
        sums[key][part] += values[part]


def print_table(title, keys, sums, counts, total, first_column):
    width = max(len(first_column), *(len(key) for key in keys)) + 2
    print(title)
    print(f"{first_column:<{width}}{'cells':>8}{'internal':>11}{'switching':>11}"
          f"{'leakage':>10}{'total':>10}{'share':>8}")
    for key in keys:
        mw = {part: 1e3 * sums[key][part] for part in PARTS}
        share = 100.0 * sums[key]["total_w"] / total if total else 0.0
        print(f"{key:<{width}}{counts[key]:>8}{mw['internal_w']:>11.3f}{mw['switching_w']:>11.3f}"
              f"{mw['leakage_w']:>10.4f}{mw['total_w']:>10.3f}{share:>7.1f}%")


def main():
    parser = argparse.ArgumentParser(description="Power by cell group and design unit, in mW.")
    parser.add_argument("table", help="instances.tsv of a sign-off power run")
    parser.add_argument("--top", type=int, default=0, metavar="N",
                        help="list the N highest-power instances and register groups")
    arguments = parser.parse_args()
    if arguments.top < 0:
        fail("--top takes a count of zero or more")

    rows = read_table(arguments.table)
    total = math.fsum(values["total_w"] for *_, values in rows)

    # By group
    group_sums = defaultdict(lambda: defaultdict(float))
    group_counts = defaultdict(int)
    for name, cell, group, values in rows:
        add(group_sums, group_counts, group, values)
        add(group_sums, group_counts, "total", values)
    keys = list(GROUPS) + ["total"]
    print(f"Power of {arguments.table} in mW\n")
    print_table("By cell group", keys, group_sums, group_counts, total, "group")

    # By unit
    unit_sums = defaultdict(lambda: defaultdict(float))
    unit_counts = defaultdict(int)
    detail_sums = defaultdict(lambda: defaultdict(float))
    detail_counts = defaultdict(int)
    for name, cell, group, values in rows:
        unit, detail = unit_of(name, cell, group)
        add(unit_sums, unit_counts, unit, values)
        add(unit_sums, unit_counts, "total", values)
        if detail:
            add(detail_sums, detail_counts, (unit, detail), values)

    order = ["lanes", *(unit for unit, _ in UNITS), "SRAM macros", "clock tree", "other",
             "fill and tap"]
    lanes = sorted({detail for unit, detail in detail_sums if unit == "lanes"},
                   key=lambda text: int(text.split()[1]))
    keys = []
    for unit in order:
        keys.append(unit)
        children = lanes if unit == "lanes" else OTHER_KINDS if unit == "other" else []
        for child in children:
            if detail_counts[(unit, child)]:
                label = f"  {child}"
                unit_sums[label] = detail_sums[(unit, child)]
                unit_counts[label] = detail_counts[(unit, child)]
                keys.append(label)
    keys.append("total")
    print()
    print_table("By design unit (indented rows are part of the row above)", keys,
                unit_sums, unit_counts, total, "unit")

    # Totals
    group_total = math.fsum(group_sums[group]["total_w"] for group in GROUPS)
    unit_total = math.fsum(unit_sums[unit]["total_w"] for unit in order)
    if abs(group_total - total) > 1e-9 * total or abs(unit_total - total) > 1e-9 * total:
        fail("the tables do not add up to the total of the file")
    print(f"\n{len(rows)} instances, {1e3 * total:.4f} mW in all; "
          f"{unit_counts['other']} instances fell in other")
    if unit_counts["crossbar"] == 0:
        print("No instance name carries u_stave_crossbar, so the crossbar's cells are "
              "counted as unnamed logic.")

    if arguments.top:
        print_top(rows, arguments.top, total)


# ------------------------------------------------------------------------------
# Highest-power instances and register groups
# ------------------------------------------------------------------------------

def register_group(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def print_top(rows, count, total):
    ranked = sorted((row for row in rows if row[2] not in ("SRAM macros", "fill and tap")),
                    key=lambda row: row[3]["total_w"], reverse=True)[:count]
    width = max([len("instance")] + [len(row[0]) for row in ranked]) + 2
    print(f"\nHighest-power instances other than SRAMs\n"
          f"{'instance':<{width}}{'cell':<20}{'group':<15}{'total':>10}{'share':>8}")
    for name, cell, group, values in ranked:
        print(f"{name:<{width}}{cell:<20}{group:<15}{1e3 * values['total_w']:>10.4f}"
              f"{100.0 * values['total_w'] / total:>7.2f}%")

    registers = defaultdict(lambda: defaultdict(float))
    bits = defaultdict(int)
    for name, cell, group, values in rows:
        if group == "sequential":
            add(registers, bits, register_group(name), values)
    ranked = sorted(registers, key=lambda key: registers[key]["total_w"], reverse=True)[:count]
    width = max([len("register")] + [len(key) for key in ranked]) + 2
    print(f"\nHighest-power registers (bit index dropped)\n"
          f"{'register':<{width}}{'bits':>6}{'internal':>11}{'switching':>11}{'total':>10}{'share':>8}")
    for key in ranked:
        mw = {part: 1e3 * registers[key][part] for part in PARTS}
        print(f"{key:<{width}}{bits[key]:>6}{mw['internal_w']:>11.4f}{mw['switching_w']:>11.4f}"
              f"{mw['total_w']:>10.4f}{100.0 * registers[key]['total_w'] / total:>7.2f}%")


if __name__ == "__main__":
    main()
