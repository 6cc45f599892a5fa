#!/usr/bin/env python3
# ==============================================================================
# flat_summary.py : flat timing slack by mode and corner
# ==============================================================================
"""Reads the report of every mode and corner of a flat timing run and prints
the worst setup slack at the slow corner and the worst hold slack at the fast
one by mode, between registers, and the port paths' slack beside them. Exits 1
on a missing report or figure, on a report whose verdict is not PASS, and on a
negative slack between registers at either corner."""

import argparse
import pathlib
import re
import sys

CORNERS = ("slow", "fast")
FIELDS = ("setup_slack", "hold_slack", "port_setup", "port_hold", "setup_tns", "hold_tns", "pulse_width",
          "verdict")
FIGURE = re.compile(r"^(\w+)\s+(\S+)(?:\s+(\S+) from (\S+))?\s*$")
WIRES = re.compile(r"^(top|block)\s+(?:\d+ x )?\S+ (\S+)\s*$")


def read_report(path):
    figures = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            break
        wires = WIRES.match(line)
        if wires:
            figures[f"{wires.group(1)}_wires"] = wires.group(2)
            continue
        match = FIGURE.match(line)
        if match and match.group(1) in FIELDS:
            figures[match.group(1)] = match.group(2)
            if match.group(3):
                figures[match.group(1) + "_end"] = match.group(3)
    missing = [field for field in FIELDS + ("top_wires", "block_wires") if field not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    for field in ("setup_slack", "hold_slack", "port_setup", "port_hold", "setup_tns", "hold_tns"):
        figures[field] = float(figures[field])
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="ste_trk", help="level whose top netlist is read")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--modes", required=True, help="modes, separated by spaces")
    parser.add_argument("--folder", required=True)
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.folder)
    modes = arguments.modes.split()
    failures = []
    rows = []
    for mode in modes:
        reports = {}
        for corner in CORNERS:
            path = folder / f"{mode}_{corner}.rpt"
            try:
                reports[corner] = read_report(path)
            except (OSError, ValueError) as error:
                failures.append(str(error))
                continue
            figures = reports[corner]
            if figures["verdict"] != "PASS":
                failures.append(f"{mode} {corner}: verdict {figures['verdict']}")
            for side in ("setup", "hold"):
                if figures[f"{side}_slack"] < 0:
                    failures.append(f"{mode} {corner}: {side} slack {figures[f'{side}_slack']:.1f} ps "
                                    f"at {figures[f'{side}_slack_end']}")
            judged = "clean" if arguments.clocks == "propagated" else "unjudged"
            if figures["pulse_width"] != judged:
                failures.append(f"{mode} {corner}: pulse width and period {figures['pulse_width']}")
        rows.append((mode, reports))

    if not modes:
        failures.append("no modes given")

    print(f"Flat timing of {arguments.level} with 8 x ste_tile, top stage {arguments.stage}, clocks {arguments.clocks}")
    print()
    print("Between registers, judged; port paths, reported only:")
    print(f"{'mode':<9} {'setup SS':>9} {'hold FF':>9} {'setup FF':>9} {'hold SS':>9}"
          f" {'port setup SS':>14} {'port hold FF':>13}")
    for mode, reports in rows:
        def figure(corner, field, width=9):
            return f"{reports[corner][field]:{width}.1f}" if corner in reports else f"{'-':>{width}}"
        print(f"{mode:<9} {figure('slow', 'setup_slack')} {figure('fast', 'hold_slack')} "
              f"{figure('fast', 'setup_slack')} {figure('slow', 'hold_slack')}"
              f" {figure('slow', 'port_setup', 14)} {figure('fast', 'port_hold', 13)}")
    print()
    print("Worst endpoints, setup at SS and hold at FF:")
    for mode, reports in rows:
        if "slow" in reports:
            print(f"  {mode:<9} setup  {reports['slow']['setup_slack_end']}")
        if "fast" in reports:
            print(f"  {mode:<9} hold   {reports['fast']['hold_slack_end']}")
    print()
    print("Wires read, by corner:")
    for corner in CORNERS:
        read = {(reports[corner]["top_wires"], reports[corner]["block_wires"])
                for _, reports in rows if corner in reports}
        for top, block in sorted(read):
            print(f"  {corner:<5} top {top}, tile {block}")
    print()
    print("Slack in ps. Paths: MODE_CORNER.rpt in the same folder. Port budgets count from the")
    print("mean clock arrival over the tiles' registers too, so port paths are judged by each")
    print("level's sign-off run and not here.")
    if arguments.stage != "final":
        print("Estimate: the top is unrouted and its wires are estimated from placement.")
    if arguments.clocks != "propagated":
        print("Clocks are ideal at both levels, and pulse width is not judged.")
    for failure in failures:
        print(f"FAIL {failure}")
    scope = "" if arguments.stage == "final" else f", estimate at {arguments.stage}"
    print(f"TIMING FLAT {'PASS' if not failures else 'FAIL'}: {len(modes)} modes, {len(CORNERS)} corners{scope}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
