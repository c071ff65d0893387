#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# def_changes.py  Cells and nets that differ between two DEFs
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    print(f"def_changes: FAIL, {message}")
    sys.exit(1)


def sections(path):
    """COMPONENTS, PINS, SPECIALNETS and NETS of a DEF, each as statements"""
    wanted = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
    found = {}
    current = None
    statement = []
    try:
        lines = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in wanted and len(words) >= 2:
                    current = words[0]
                    found[current] = []
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == current:
                if statement:
                    fail(f"{path}: unterminated statement in {current}")
                current = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                found[current].append(statement)
                statement = []
    for name in wanted:
        if name not in found:
            fail(f"{path} has no {name} section")
    return found


def components(statements):
    cells = {}
    for words in statements:
        if words[0] != "-" or len(words) < 3:
            fail(f"unreadable component: {' '.join(words[:6])}")
        text = " ".join(words[3:])
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        cells[words[1]] = (words[2], place.groups() if place else None)
    return cells


def nets(statements):
    result = {}
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            fail(f"unreadable net: {' '.join(words[:6])}")
        text = " ".join(words[2:])
        routing_at = text.find("+ ROUTED")
        head = text if routing_at < 0 else text[:routing_at]
        pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
        result[words[1]] = (pins, "" if routing_at < 0 else text[routing_at:])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("result")
    parser.add_argument("--list", action="store_true", help="name every changed net")
    arguments = parser.parse_args()

    start = sections(arguments.start)
    result = sections(arguments.result)

    # Cells
    start_cells = components(start["COMPONENTS"])
    result_cells = components(result["COMPONENTS"])
    added = sorted(set(result_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(result_cells))
    resized = sorted(name for name in set(start_cells) & set(result_cells)
                     if start_cells[name][0] != result_cells[name][0])
    moved = sorted(name for name in set(start_cells) & set(result_cells)
                   if start_cells[name][1] != result_cells[name][1])
    print(f"cells: {len(start_cells)} in the start, {len(result_cells)} in the result")
    print(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:20]:
            print(f"  {label} {name}")

    # Pins and supply wires
    pins_same = start["PINS"] == result["PINS"]
    supply_same = start["SPECIALNETS"] == result["SPECIALNETS"]
    print(f"pins {'unchanged' if pins_same else 'CHANGED'}, supply wiring {'unchanged' if supply_same else 'CHANGED'}")

    # Signal nets
    start_nets = nets(start["NETS"])
    result_nets = nets(result["NETS"])
    new = sorted(set(result_nets) - set(start_nets))
    gone = sorted(set(start_nets) - set(result_nets))
    common = set(start_nets) & set(result_nets)
    connected = sorted(name for name in common if start_nets[name][0] != result_nets[name][0])
    rerouted = sorted(name for name in common if start_nets[name][0] == result_nets[name][0]
                      and start_nets[name][1] != result_nets[name][1])
    print(f"nets: {len(new)} new, {len(gone)} removed, {len(connected)} with changed pins, "
          f"{len(rerouted)} rerouted with the same pins")
    if arguments.list:
        for label, names in (("new", new), ("removed", gone), ("pins", connected), ("rerouted", rerouted)):
            for name in names:
                print(f"  {label} {name}")
    unchanged = len(common) - len(connected) - len(rerouted)
    print(f"nets unchanged: {unchanged} of {len(start_nets)}")


if __name__ == "__main__":
    main()
