#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pin_density.py  Signal pins per area of a placed layout
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def read_cells(lefs):
    pins = {}
    blocks = set()
    for path in lefs:
        macro = None
        kind = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = 0
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    kind = "SIGNAL"
                elif macro and words[0] == "USE" and kind is not None:
                    kind = words[1].rstrip(";")
                elif macro and words[0] == "PORT" and kind is not None:
                    if kind not in ("POWER", "GROUND"):
                        pins[macro] += 1
                    kind = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bin", type=float, default=20.0, help="bin edge in um")
    parser.add_argument("--box", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="region to report apart, in um")
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    pins, blocks = read_cells(args.lefs)
    counts = {}
    unknown = set()
    units = 1000.0
    with open(args.def_file) as def_file:
        inside = False
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+\S+\s+(\S+).*\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if not inside or not match:
                continue
            master = match.group(1)
            if master in blocks or re.match(r"sg13g2_(fill|decap)", master):
                continue
            if master not in pins:
                unknown.add(master)
                continue
            key = (int(int(match.group(2)) / units // args.bin), int(int(match.group(3)) / units // args.bin))
            counts[key] = counts.get(key, 0) + pins[master]
    if unknown:
        sys.exit(f"pin_density: FAIL, masters not in the LEFs: {' '.join(sorted(unknown)[:5])}")
    if not counts:
        sys.exit("pin_density: FAIL, no placed cells")

    def summary(name, values):
        values = sorted(value / (args.bin * args.bin) for value in values)
        mean = sum(values) / len(values)
        p95 = values[int(0.95 * (len(values) - 1))]
        print(f"{name:<8}{len(values):>8}{mean:>10.3f}{p95:>10.3f}{values[-1]:>10.3f}")

    print(f"Signal pins per um2 in bins of {args.bin:.0f} x {args.bin:.0f} um that hold cells")
    print(f"{'where':<8}{'bins':>8}{'mean':>10}{'95%':>10}{'max':>10}")
    summary("die", counts.values())
    if args.box:
        x0, y0, x1, y1 = args.box
        inner = [value for (x, y), value in counts.items()
                 if x0 <= (x + 0.5) * args.bin <= x1 and y0 <= (y + 0.5) * args.bin <= y1]
        outer = [value for (x, y), value in counts.items()
                 if not (x0 <= (x + 0.5) * args.bin <= x1 and y0 <= (y + 0.5) * args.bin <= y1)]
        if not inner or not outer:
            sys.exit("pin_density: FAIL, the box holds all or none of the bins")
        summary("box", inner)
        summary("outside", outer)
    print("pin_density: PASS")


if __name__ == "__main__":
    main()
