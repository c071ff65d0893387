#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_power_window.py  Workload frames against the sign-off power window
# ------------------------------------------------------------------------------
"""Reads the WINDOW lines that the power window monitor prints in a workload
run and the [power] window of a sign-off configuration. It passes when the
coefficient writes end before the window opens, the window opens at or before
the first stave beat, and all six frames end inside it.

usage: check_power_window.py SIM_LOG [CONFIG]
"""

import re
import sys
import tomllib
from pathlib import Path

DEFAULT_CONFIG = "signoff/thrift_bf.toml"
COEFFICIENTS   = 64
FRAMES         = 6

LINE_FORMATS = {
    "coef_write":   re.compile(r"WINDOW coef_write (\d+\.\d+)"),
    "coef_ack_low": re.compile(r"WINDOW coef_ack_low (\d+\.\d+)"),
    "first_stave":  re.compile(r"WINDOW first_stave (\d+\.\d+)"),
    "frame_end":    re.compile(r"WINDOW frame_end (\d+) (\d+\.\d+)"),
    "run_end":      re.compile(r"WINDOW run_end (\d+\.\d+)"),
}


def fail(message):
    print(f"check_power_window: {message}")
    print("POWER WINDOW FAIL")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_power(path):
    tables = []
    pending = [Path(path)]
    while pending:
        file = pending.pop(0)
        try:
            config = tomllib.loads(file.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read {file}: {error}")
        if "power" in config:
            tables.append(config["power"])
        include = config.get("include", [])
        pending += [Path(name) for name in ([include] if isinstance(include, str) else include)]

    if len(tables) != 1:
        fail(f"{path}: {len(tables)} [power] tables, expected one")
    power = tables[0]
    if "from_ns" not in power:
        fail(f"{path}: [power] has no from_ns")
    window = {}
    for key in ("from_ns", "to_ns"):
        if key in power:
            if isinstance(power[key], bool) or not isinstance(power[key], (int, float)):
                fail(f"{path}: [power] {key} is not a number")
            window[key] = float(power[key])
    return window


def read_log(path):
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    events = {name: [] for name in LINE_FORMATS}
    passed = False
    for number, line in enumerate(lines, 1):
        if line.strip() == "BENCH PASS":
            passed = True
        if not line.startswith("WINDOW "):
            continue
        for name, pattern in LINE_FORMATS.items():
            found = pattern.fullmatch(line.strip())
            if found:
                events[name].append(tuple(float(value) for value in found.groups()))
                break
        else:
            fail(f"{path}:{number}: unparsed line: {line}")

    # The window holds only a run that the testbench passed
    if not passed:
        fail(f"{path}: no BENCH PASS line")
    return events


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__.strip().splitlines()[-1])
        sys.exit(2)
    log = sys.argv[1]
    config = sys.argv[2] if len(sys.argv) == 3 else DEFAULT_CONFIG

    window = read_power(config)
    events = read_log(log)

    writes = [event[0] for event in events["coef_write"]]
    releases = [event[0] for event in events["coef_ack_low"]]
    if len(writes) != COEFFICIENTS:
        fail(f"{log}: {len(writes)} coefficient writes, expected {COEFFICIENTS}")
    for name in ("first_stave", "run_end"):
        if len(events[name]) != 1:
            fail(f"{log}: {len(events[name])} {name} lines, expected one")
    frames = events["frame_end"]
    if [int(index) for index, _ in frames] != list(range(1, len(frames) + 1)):
        fail(f"{log}: frame_end lines out of order")

    first_stave = events["first_stave"][0][0]
    run_end = events["run_end"][0][0]
    frame_ends = [time for _, time in frames]
    start = window["from_ns"]
    end = window.get("to_ns", run_end)

    # Report
    print(f"configuration          {config}")
    print(f"log                    {log}")
    print(f"window                 {start:.3f} to {end:.3f} ns"
          f" ({'to_ns' if 'to_ns' in window else 'end of run'})")
    print(f"last coefficient write {writes[-1]:.3f} ns (reg_ack rise)")
    if releases:
        print(f"its reg_ack low        {releases[-1]:.3f} ns")
    print(f"first stave beat       {first_stave:.3f} ns")
    for index, time in enumerate(frame_ends, 1):
        print(f"frame {index} end            {time:.3f} ns")
    print(f"run end                {run_end:.3f} ns")
    if end > start and frame_ends:
        share = 100.0 * (frame_ends[-1] - first_stave) / (end - start)
        print(f"first beat to last frame end: {share:.1f} % of the window")

    problems = []
    if len(frame_ends) != FRAMES:
        problems.append(f"{len(frame_ends)} frame ends, expected {FRAMES}")
    if not writes[-1] < start:
        problems.append(f"last coefficient write at {writes[-1]:.3f} ns is not before from_ns")
    if not start <= first_stave:
        problems.append(f"from_ns is after the first stave beat at {first_stave:.3f} ns")
    if not start < end:
        problems.append("the window is empty")
    outside = [index for index, time in enumerate(frame_ends, 1) if not start <= time <= end]
    if outside:
        problems.append(f"frame ends outside the window: {', '.join(map(str, outside))}")
    if frame_ends and end < frame_ends[-1]:
        problems.append(f"the window ends before the last frame end at {frame_ends[-1]:.3f} ns")
    if end > run_end:
        problems.append(f"to_ns is after the end of the run at {run_end:.3f} ns")

    for problem in problems:
        print(f"  {problem}")
    if problems:
        print("POWER WINDOW FAIL")
        sys.exit(1)
    print("POWER WINDOW PASS")


if __name__ == "__main__":
    main()
