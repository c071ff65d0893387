#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# def_splice.py  Joins the routes of changed nets to a DEF
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    print(f"def_splice: FAIL, {message}")
    sys.exit(1)


def net_statements(path):
    """The NETS section of a DEF: lines before it, its statements by net, lines after it"""
    before, statements, after = [], {}, []
    order = []
    state = "before"
    current = []
    try:
        lines = open(path).readlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if state == "before":
            before.append(line)
            if words[:1] == ["NETS"]:
                state = "nets"
        elif state == "nets":
            if words[:2] == ["END", "NETS"]:
                if current:
                    fail(f"{path}: unterminated net statement")
                after.append(line)
                state = "after"
                continue
            current.append(line)
            if line.rstrip().endswith(";"):
                if current[0].split()[:1] != ["-"]:
                    fail(f"{path}: unreadable net statement {current[0].strip()[:60]}")
                name = current[0].split()[1]
                if name in statements:
                    fail(f"{path}: net {name} appears twice")
                statements[name] = current
                order.append(name)
                current = []
        else:
            after.append(line)
    if state != "after":
        fail(f"{path} has no complete NETS section")
    return before, statements, order, after


def pins(statement):
    text = " ".join(statement)
    head = text.split("+ ROUTED")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited", help="DEF of the edits, changed nets without wires")
    parser.add_argument("routes", help="DEF of the route of the changed nets")
    parser.add_argument("changed", help="file with the names of the changed nets")
    parser.add_argument("output")
    arguments = parser.parse_args()

    changed = [line.strip() for line in open(arguments.changed) if line.strip()]
    if not changed:
        fail("no changed nets listed")
    before, edited, order, after = net_statements(arguments.edited)
    _, routed, _, _ = net_statements(arguments.routes)

    joined = 0
    for name in changed:
        if name not in edited:
            fail(f"changed net {name} is not in {arguments.edited}")
        if name not in routed:
            fail(f"changed net {name} is not in {arguments.routes}")
        if "+ ROUTED" in "".join(edited[name]):
            fail(f"changed net {name} still has wires in {arguments.edited}")
        if pins(edited[name]) != pins(routed[name]):
            fail(f"changed net {name} has other pins in {arguments.routes}")
        if "+ ROUTED" in "".join(routed[name]):
            joined += 1
        edited[name] = routed[name]

    with open(arguments.output, "w") as output:
        output.writelines(before)
        for name in order:
            output.writelines(edited[name])
        output.writelines(after)
    print(f"def_splice: {len(changed)} changed nets, {joined} with routes, written to {arguments.output}")


if __name__ == "__main__":
    main()
