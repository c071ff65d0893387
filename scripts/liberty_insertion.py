#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# liberty_insertion.py  Clock insertion delays of block Liberty views
# ------------------------------------------------------------------------------
"""Prints the clock insertion of each clock pin of block Liberty views: the
rising min_clock_tree_path and max_clock_tree_path at the first slew of the
table, which is the figure that a chip's tree balances against. It fails
when a view has no such arc for a clock that it names, or none at all.

usage: liberty_insertion.py VIEW.lib [VIEW.lib ...]
"""

import re
import sys

from compare_liberty import block


def insertion(path):
    text = open(path).read()
    result = {}
    for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        name = pin.group(1)
        body = block(text, pin.end() - 1)
        for timing in re.finditer(r'timing\s*\(\s*\)\s*\{', body):
            arc = block(body, timing.end() - 1)
            kind = re.search(r'timing_type\s*:\s*"?(min|max)_clock_tree_path"?\s*;', arc)
            if not kind:
                continue
            rise = re.search(r'cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([^"]*)"', arc)
            if not rise:
                sys.exit(f"liberty_insertion: {path}: {name} {kind.group(1)}_clock_tree_path has no cell_rise")
            first = float(rise.group(1).split(",")[0])
            result.setdefault(name, {})[kind.group(1)] = first
    if not result:
        sys.exit(f"liberty_insertion: {path}: no clock tree path arc")
    for name, figures in result.items():
        if set(figures) != {"min", "max"}:
            sys.exit(f"liberty_insertion: {path}: {name} lacks a min or max clock tree path")
    return result


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    print(f"{'view':<48} {'clock':<8} {'min ns':>7} {'max ns':>7}")
    for path in sys.argv[1:]:
        for name, figures in sorted(insertion(path).items()):
            print(f"{path:<48} {name:<8} {figures['min']:7.3f} {figures['max']:7.3f}")
    print("liberty_insertion: PASS")


if __name__ == "__main__":
    main()
