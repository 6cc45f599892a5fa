#!/usr/bin/env python3
# ==============================================================================
# port_compare.py : a level's timing view against flat timing
# ==============================================================================
"""Reads the port arcs that port_timing.tcl wrote for a level, flat and from
its view, at the slow and the fast corner, and prints for every port and clock
the view's figure less the flat one: setup and clock-to-output max at the slow
corner, hold and clock-to-output min at the fast one. Exits 1 on a port or
clock that one side has and the other lacks, on a line that it cannot read, on
a missing file, and on a difference over --limit where one is given."""

import argparse
import pathlib
import re
import sys

ARC = re.compile(r"^(input|output)\s+(\S+)\s+(\S+)\s+(setup|max)\s+(\S+)\s+(hold|min)\s+(\S+)$")
UNTIMED = re.compile(r"^untimed\s+(\S+)$")
HEADER = re.compile(r"^(level|model|corner|slew)\s+(\S+)$")


def number(text, path, line):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{path}: unparsed figure in line: {line}") from None


def read_arcs(path, model, corner):
    """Returns ({(port, clock): (direction, late, early)}, untimed ports)."""
    header = {}
    arcs = {}
    untimed = set()
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if not line:
            continue
        match = HEADER.match(line)
        if match and match.group(1) not in header and not arcs and not untimed:
            header[match.group(1)] = match.group(2)
            continue
        match = ARC.match(line)
        if match:
            direction, port, clock = match.group(1, 2, 3)
            arcs[(port, clock)] = (direction, number(match.group(5), path, line), number(match.group(7), path, line))
            continue
        match = UNTIMED.match(line)
        if match:
            untimed.add(match.group(1))
            continue
        raise ValueError(f"{path}: unparsed line: {line}")
    if header.get("model") != model or header.get("corner") != corner:
        raise ValueError(f"{path}: holds model {header.get('model')} at {header.get('corner')}, "
                         f"not {model} at {corner}")
    if not arcs:
        raise ValueError(f"{path}: no port arcs")
    return arcs, untimed


def difference(view, flat):
    if view is None and flat is None:
        return None
    if view is None or flat is None:
        return float("nan")
    return view - flat


def show(value):
    if value is None:
        return "-"
    return f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="holds MODEL_CORNER.txt of both models and corners")
    parser.add_argument("--limit", type=float, help="largest difference allowed, in ps")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.folder)
    try:
        arcs = {}
        untimed = {}
        for model in ("flat", "view"):
            for corner in ("slow", "fast"):
                arcs[model, corner], untimed[model, corner] = read_arcs(
                    folder / f"{model}_{corner}.txt", model, corner)
    except (OSError, ValueError) as error:
        print(f"PORT COMPARE FAIL: {error}")
        return 1

    failures = []
    for corner in ("slow", "fast"):
        flat = arcs["flat", corner]
        view = arcs["view", corner]
        for key in sorted(flat.keys() - view.keys()):
            failures.append(f"{corner}: port {key[0]} on {key[1]} is timed flat but missing from the view")
        for key in sorted(view.keys() - flat.keys()):
            failures.append(f"{corner}: port {key[0]} on {key[1]} is in the view but not timed flat")
        for port in sorted(untimed["flat", corner] ^ untimed["view", corner]):
            failures.append(f"{corner}: port {port} is untimed in one model only")

    print("View less flat timing at the level's ports, in ps (slew and delays as in the files).")
    print("Inputs: setup at SS and hold at FF; outputs: clock-to-output max at SS and min at FF.")
    print()
    print(f"{'port':<26} {'clock':<9} {'dir':<6} {'flat SS':>8} {'view SS':>8} {'diff':>6}"
          f" {'flat FF':>8} {'view FF':>8} {'diff':>6}")
    largest = (0.0, "none")
    keys = sorted(arcs["flat", "slow"].keys() & arcs["view", "slow"].keys()
                  & arcs["flat", "fast"].keys() & arcs["view", "fast"].keys())
    for port, clock in keys:
        direction, flat_late, _ = arcs["flat", "slow"][port, clock]
        _, view_late, _ = arcs["view", "slow"][port, clock]
        _, _, flat_early = arcs["flat", "fast"][port, clock]
        _, _, view_early = arcs["view", "fast"][port, clock]
        late = difference(view_late, flat_late)
        early = difference(view_early, flat_early)
        print(f"{port:<26} {clock:<9} {direction:<6} {show(flat_late):>8} {show(view_late):>8} {show(late):>6}"
              f" {show(flat_early):>8} {show(view_early):>8} {show(early):>6}")
        for side, value in (("SS", late), ("FF", early)):
            if value is None:
                continue
            if value != value:
                failures.append(f"port {port} on {clock}: one model has no figure at {side}")
            elif abs(value) > abs(largest[0]):
                largest = (value, f"{port} on {clock} at {side}")

    print()
    print(f"Ports and clocks compared: {len(keys)}")
    print(f"Largest difference: {largest[0]:+.1f} ps at {largest[1]}")
    if arguments.limit is not None and abs(largest[0]) > arguments.limit:
        failures.append(f"largest difference {largest[0]:+.1f} ps over {arguments.limit:.1f} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"PORT COMPARE FAIL: {len(failures)} faults")
        return 1
    print("PORT COMPARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
