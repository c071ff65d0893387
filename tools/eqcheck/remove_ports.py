#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# remove_ports.py  Turn top-level output ports of a netlist into wires
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Make output ports of the top module internal wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    options = parser.parse_args()

    with open(options.netlist) as source:
        text = source.read()

    header = re.compile(r"(^\s*module\s+" + re.escape(options.top) + r"\s*\()(.*?)(\)\s*;)",
                        re.MULTILINE | re.DOTALL)
    found = header.search(text)
    if not found:
        sys.exit(f"remove_ports: no module {options.top} in {options.netlist}")
    end = text.find("endmodule", found.end())
    names = [name.strip() for name in found.group(2).split(",")]

    body = text[found.end():end]
    for port in options.port:
        if port not in names:
            sys.exit(f"remove_ports: {options.top} has no port {port}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)"
                                 + re.escape(port) + r"(\s*;)", re.MULTILINE)
        body, replaced = declaration.subn(r"\1wire\2" + port + r"\3", body)
        if replaced != 1:
            sys.exit(f"remove_ports: no single output declaration of {port} in {options.top}")

    ports = ",\n    ".join(names)
    text = (text[:found.start()] + found.group(1) + ports + found.group(3)
            + body + text[end:])
    with open(options.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
