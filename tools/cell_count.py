#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cell_count.py  Cell count of a gate netlist by unit
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

BUFFERS = ["sg13g2_buf_*", "sg13g2_dlygate*"]
TIES = ["sg13g2_tiehi", "sg13g2_tielo"]
REGISTERS = ["sg13g2_*df*", "sg13g2_dl[hl]*"]
MACROS = ["RM_IHPSG13_*"]
KINDS = ["logic", "registers", "buffers", "ties", "macros"]

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "wand", "wor"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")


def read_modules(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            found = MODULE.match(line)
            if found:
                current = found.group(1)
                modules[current] = []
                continue
            if current is None:
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                modules[current].append(found.group(1))
    return modules


def kind_of(cell):
    for kind, patterns in (("macros", MACROS), ("buffers", BUFFERS),
                           ("ties", TIES), ("registers", REGISTERS)):
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns):
            return kind
    return "logic"


def count(module, modules, memo):
    if module in memo:
        return memo[module]
    totals = dict.fromkeys(KINDS, 0)
    for cell in modules[module]:
        if cell in modules:
            inner = count(cell, modules, memo)
            for kind in KINDS:
                totals[kind] += inner[kind]
        else:
            totals[kind_of(cell)] += 1
    memo[module] = totals
    return totals


# Variants of one module that synthesis writes apart (m$v1, m$1, m__hash)
def unit_name(module):
    return re.split(r"\$|__", module.lstrip("\\"))[0]


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a gate netlist by unit.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--top-row", default="top level",
                        help="name of the row for cells outside the unit instances")
    options = parser.parse_args()

    modules = read_modules(options.netlist)
    if options.top not in modules:
        sys.exit(f"cell_count: module {options.top} not found in {options.netlist}")

    memo = {}
    units = {}
    glue = dict.fromkeys(KINDS, 0)
    for cell in modules[options.top]:
        if cell in modules:
            name = unit_name(cell)
            entry = units.setdefault(name, {"instances": 0, **dict.fromkeys(KINDS, 0)})
            entry["instances"] += 1
            for kind, value in count(cell, modules, memo).items():
                entry[kind] += value
        else:
            glue[kind_of(cell)] += 1
    if any(glue.values()):
        units[options.top_row] = {"instances": 1, **glue}

    whole = count(options.top, modules, memo)
    rows = []
    for name, entry in units.items():
        logic = entry["logic"] + entry["registers"]
        total = logic + entry["buffers"] + entry["ties"]
        rows.append((name, entry["instances"], logic, entry["registers"],
                     entry["buffers"], entry["ties"], total, entry["macros"]))
    logic = whole["logic"] + whole["registers"]
    total = logic + whole["buffers"] + whole["ties"]
    rows.append(("all", "", logic, whole["registers"], whole["buffers"],
                 whole["ties"], total, whole["macros"]))

    heading = ("unit", "instances", "logic cells", "registers", "buffers",
               "ties", "total cells", "macros")
    widths = [max(len(str(row[column])) for row in rows + [heading])
              for column in range(len(heading))]
    if options.title:
        print(options.title)
        print()
    print("  ".join(text.ljust(widths[0]) if column == 0 else text.rjust(widths[column])
                    for column, text in enumerate(heading)))
    print("  ".join("-" * width for width in widths))
    for row in rows:
        if row[0] == "all":
            print("  ".join("-" * width for width in widths))
        print("  ".join(str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                        for column, value in enumerate(row)))
    print()
    print("Logic cells include registers and clock gates, and leave out buffers, ties and macros.")
    print(f"logic_cells {logic}")
    print(f"total_cells {total}")


if __name__ == "__main__":
    main()
