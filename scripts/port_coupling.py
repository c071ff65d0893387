# -----------------------------------------------------------------------------
# port_coupling.py  Coupling capacitance on the port nets of a SPEF
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

UNITS = {"FF": 1.0, "PF": 1.0e3, "NF": 1.0e6}
INTERFACES = ("stave_", "beam_", "reg_", "scan_", "clk", "rst_n", "test_mode")


def fail(message):
    print(f"port_coupling: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("--top", type=int, default=3, help="neighbours listed for each interface's worst net")
arguments = parser.parse_args()

# -----------------------------------------------------------------------------
# SPEF
# -----------------------------------------------------------------------------

names = {}
scale = None
nets = {}
current = None
section = None
try:
    with open(arguments.spef) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                if len(words) != 3 or words[2].upper() not in UNITS:
                    fail(f"C_UNIT line not understood: {line.strip()}")
                scale = float(words[1]) * UNITS[words[2].upper()]
            elif words[0] == "*NAME_MAP":
                section = "names"
            elif section == "names" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif words[0] == "*D_NET":
                current = {"name": names.get(words[1], words[1]), "ports": [], "inputs": [],
                           "driver": None, "ground": 0.0, "coupling": defaultdict(float)}
                nets[words[1]] = current
                section = None
            elif current is None:
                continue
            elif words[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = words[0]
                if words[0] == "*END":
                    current = None
            elif section == "*CONN" and words[0] == "*P":
                current["ports"].append((names.get(words[1], words[1]), words[2]))
            elif section == "*CONN" and words[0] == "*I":
                pin = words[1]
                if words[2] == "O":
                    current["driver"] = pin
                else:
                    current["inputs"].append(pin)
            elif section == "*CAP" and len(words) == 3:
                current["ground"] += float(words[2])
            elif section == "*CAP" and len(words) == 4:
                other = words[2].split(":")[0]
                if other == words[1].split(":")[0]:
                    other = words[1].split(":")[0]
                current["coupling"][other] += float(words[3])
except OSError as error:
    fail(f"cannot read {arguments.spef}: {error}")
if scale is None:
    fail("no C_UNIT line")

port_nets = {}
driven_by = {}
for key, net in nets.items():
    if net["driver"]:
        driven_by[net["driver"]] = key
    for port, direction in net["ports"]:
        port_nets[port] = (key, direction)
if not port_nets:
    fail("no net with a port")


def net_name(key):
    return nets[key]["name"] if key in nets else names.get(key, key)


def figures(key):
    net = nets[key]
    coupling = {other: value * scale for other, value in net["coupling"].items() if other != key}
    return net["ground"] * scale, sum(coupling.values()), coupling


# The net one cell in: behind an input's buffer, or ahead of an output's
def inner_net(key, direction):
    net = nets[key]
    if direction == "I":
        for pin in net["inputs"]:
            output = pin.rsplit(":", 1)[0] + ":X"
            if output in driven_by:
                return driven_by[output]
    elif net["driver"]:
        instance = net["driver"].rsplit(":", 1)[0]
        for other, candidate in nets.items():
            if instance + ":A" in candidate["inputs"]:
                return other
    return None


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

print(f"Coupling on port nets, {arguments.spef}, capacitance in fF")
print(f"{'port':22s} {'dir':3s} {'port net':>9s} {'coupling':>9s} {'inner net':>10s} {'coupling':>9s}  largest neighbour of the inner net")
worst = {}
for port in sorted(port_nets):
    key, direction = port_nets[port]
    ground, coupled, _ = figures(key)
    inner = inner_net(key, direction)
    inner_ground, inner_coupled, neighbours = figures(inner) if inner else (0.0, 0.0, {})
    largest = max(neighbours.items(), key=lambda item: item[1]) if neighbours else None
    text = f"{net_name(largest[0])} {largest[1]:.2f}" if largest else "none"
    print(f"{port:22s} {direction:3s} {ground + coupled:9.2f} {coupled:9.2f} {inner_ground + inner_coupled:10.2f} "
          f"{inner_coupled:9.2f}  {text}")
    interface = next((prefix for prefix in INTERFACES if port.startswith(prefix)), "other")
    value = max(coupled, inner_coupled)
    if interface not in worst or value > worst[interface][0]:
        worst[interface] = (value, port, inner, neighbours)

print("")
print("Largest coupling by interface, port net or the net one cell in")
for interface in INTERFACES:
    if interface not in worst:
        continue
    value, port, inner, neighbours = worst[interface]
    listed = sorted(neighbours.items(), key=lambda item: -item[1])[:arguments.top]
    text = ", ".join(f"{net_name(other)} {coupled:.2f}" for other, coupled in listed)
    print(f"{interface:10s} {value:6.2f} fF at {port} (inner net {net_name(inner) if inner else 'none'}): {text}")
