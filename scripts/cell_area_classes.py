#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cell_area_classes.py  Standard-cell area of a layout by class
# ------------------------------------------------------------------------------

import argparse
import re
import sys

# Instance name patterns of the cells that the layout flow adds, first match
# wins. Everything else came from synthesis or the scan and tie steps.
CLASSES = [
    ("clock tree",         r"^(clkbuf_|clkload|cts_|sram_clock_|clock_skew_|(eco_)?clock_balance_|clk_root|reg_clk_delay)"),
    ("hold cells",         r"^hold"),
    ("buffers and repair", r"^(rebuffer|fanout|input|output|load_slew|split|wire|max_cap|max_length|remap|gate_sizing)"),
    ("spares",             r"^spare_"),
    ("antenna diodes",     r"^(ANTENNA|antenna)"),
]
SKIPPED = r"sg13g2_(fill|decap)"


def read_sizes(lefs):
    sizes = {}
    blocks = set()
    for path in lefs:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


def read_components(path):
    components = []
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components.append((match.group(1), match.group(2)))
    if not inside:
        sys.exit(f"cell_area_classes: FAIL, no COMPONENTS section in {path}")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    sizes, blocks = read_sizes(args.lefs)
    names = [name for name, _ in CLASSES] + ["logic"]
    counts = dict.fromkeys(names, 0)
    areas = dict.fromkeys(names, 0.0)
    unknown = set()
    for instance, master in read_components(args.def_file):
        if re.match(SKIPPED, master) or master in blocks:
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        kind = "logic"
        for name, pattern in CLASSES:
            if re.match(pattern, instance.replace("\\", "")):
                kind = name
                break
        counts[kind] += 1
        areas[kind] += sizes[master]
    if unknown:
        sys.exit(f"cell_area_classes: FAIL, masters not in the LEFs: {' '.join(sorted(unknown)[:5])}")

    total = sum(areas.values())
    if total <= 0.0:
        sys.exit("cell_area_classes: FAIL, no standard cells found")
    print(f"{'class':<20}{'cells':>8}{'area um2':>14}{'share':>9}")
    for name in names:
        print(f"{name:<20}{counts[name]:>8}{areas[name]:>14.1f}{100.0 * areas[name] / total:>8.2f}%")
    print(f"{'total':<20}{sum(counts.values()):>8}{total:>14.1f}")
    print(f"cell_area_classes: PASS, {total:.1f} um2 of standard cells (fill and SRAMs left out)")


if __name__ == "__main__":
    main()
