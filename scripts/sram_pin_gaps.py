#!/usr/bin/env python3
# ==============================================================================
# sram_pin_gaps.py : M4.S.2 markers held to kit SRAM pin gaps
# ==============================================================================
"""Passes only if every M4.S.2 marker of a sign-off run lies in a gap that a
kit SRAM's LEF draws between one of its own signal pins and one of its own
supply bars, on a placed copy of that macro. The placements are read from the
GDS that the run checked, whose checksum must match the run's report. Exits 1
on a marker elsewhere, a missing or unread report, a line it cannot parse, a
GDS that is not the run's, or a macro of the given LEFs with no copy in it, so
that a level whose macros draw no gap still shows them placed."""

import argparse
import collections
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db

RULE = "M4.S.2"
LAYER = "M4"
SPACING_UM = 0.040
SUPPLY_USES = ("POWER", "GROUND")


class Failure(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration of the level")
    parser.add_argument("--run", required=True, help="output folder of the sign-off run")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a kit SRAM that the level places, repeated")
    parser.add_argument("--gds", help="the GDS as a file elsewhere; default: the configuration's")
    parser.add_argument("--examples", type=int, default=5)
    return parser.parse_args()


# ------------------------------------------------------------------------------
# Sign-off run
# ------------------------------------------------------------------------------

def read_report(run):
    path = run / "report.json"
    if not path.is_file():
        raise Failure(f"no report {path}")
    report = json.loads(path.read_text())
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        raise Failure(f"{path} has no drc check")
    items = {item["name"]: item for item in drc.get("items", [])}
    if items.get("deck", {}).get("status") != "pass":
        raise Failure(f"the deck did not run in {path}")
    counted = 0
    if (item := items.get(f"rule/{RULE}")) is not None:
        match = re.match(r"(\d+) of ", item.get("text", ""))
        if not match:
            raise Failure(f"unread item rule/{RULE} in {path}: {item.get('text')!r}")
        counted = int(match.group(1))
    return report, counted


def read_markers(run):
    path = run / "drc" / "violations.txt"
    if not path.is_file():
        raise Failure(f"no marker list {path}")
    markers = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            rule, box = words[0], [float(word) for word in words[1:]]
        except (IndexError, ValueError):
            box = []
        if len(box) != 4:
            raise Failure(f"{path}:{number}: unparsed line {line!r}")
        if rule == RULE:
            markers.append(box)
    return markers


def checked_gds(config, report, override):
    name = tomllib.loads(Path(config).read_text()).get("files", {}).get("gds")
    if not name:
        raise Failure(f"{config} names no GDS under [files]")
    path = Path(override or name)
    if not path.is_file():
        raise Failure(f"no GDS {path}")
    digest = hashlib.sha256(path.read_bytes()).hexdigest()
    if report.get("inputs", {}).get(name) != digest:
        raise Failure(f"{path} is not the GDS that the run read as {name}")
    return path


# ------------------------------------------------------------------------------
# Pin gaps of the kit macros
# ------------------------------------------------------------------------------

def read_lef(path):
    """{macro: (width, height, [(pin, use, layer, x1, y1, x2, y2)])} in um."""
    macros, macro, pin, use, layer, section = {}, None, None, "SIGNAL", None, None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        # Property definitions name object types (MACRO width INTEGER), not macros
        if keyword == "PROPERTYDEFINITIONS":
            section = "PROPERTIES"
        elif section == "PROPERTIES":
            if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                section = None
        elif keyword == "MACRO":
            macro = words[1]
            macros[macro] = [0.0, 0.0, []]
        elif keyword == "SIZE" and macro:
            macros[macro][0:2] = float(words[1]), float(words[3])
        elif keyword == "PIN" and macro:
            pin, use, section = words[1], "SIGNAL", "PIN"
        elif keyword == "OBS":
            section = "OBS"
        elif keyword == "USE" and section == "PIN":
            use = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and section == "PIN":
            macros[macro][2].append((pin, use, layer, *map(float, words[1:5])))
        elif keyword == "POLYGON" and section == "PIN":
            raise Failure(f"{path}: pin {pin} of {macro} has a polygon")
        elif keyword == "END" and len(words) > 1 and words[1] == macro:
            macro, section = None, None
    return {name: tuple(entry) for name, entry in macros.items()}


def pin_gaps(shapes):
    """Both facing edges of each signal pin that lies closer than the spacing
    to a supply bar of the same macro in the same row, as (pin, bar, edges)."""
    pins = [shape for shape in shapes if shape[2] == LAYER and shape[1] not in SUPPLY_USES]
    bars = [shape for shape in shapes if shape[2] == LAYER and shape[1] in SUPPLY_USES]
    gaps = []
    for pin, _, _, px1, py1, px2, py2 in pins:
        for bar, _, _, bx1, by1, bx2, by2 in bars:
            low, high = max(py1, by1), min(py2, by2)
            if high <= low:
                continue
            if 0 < bx1 - px2 < SPACING_UM:
                edges = ((px2, low, px2, high), (bx1, low, bx1, high))
            elif 0 < px1 - bx2 < SPACING_UM:
                edges = ((px1, low, px1, high), (bx2, low, bx2, high))
            else:
                continue
            gaps.append((pin, bar, edges))
    return gaps


def placements(gds, macros):
    """{macro: [transformation into the top cell]} for each copy in the GDS."""
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    placed = collections.defaultdict(list)
    for name, (width, height, _) in macros.items():
        if not layout.has_cell(name):
            continue
        cell = layout.cell(name)
        if cell.dbbox() != db.DBox(0, 0, width, height):
            raise Failure(f"the GDS draws {name} as {cell.dbbox()}, its LEF as 0 0 {width} {height}")
        search = top.begin_instances_rec()
        search.targets = [cell.cell_index()]
        for found in search.each():
            placed[name].append(found.dtrans() * found.inst_dtrans())
    return top.name, layout.dbu, placed


# ------------------------------------------------------------------------------
# Markers against the gaps
# ------------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    run = Path(arguments.run)
    try:
        report, counted = read_report(run)
        markers = read_markers(run)
        if len(markers) != counted:
            raise Failure(f"the report counts {counted} {RULE} markers, its list {len(markers)}")
        gds = checked_gds(arguments.config, report, arguments.gds)
        macros = {}
        for lef in arguments.lef:
            macros.update(read_lef(lef))
        if not macros:
            raise Failure("no macro LEF given")
        top, dbu, placed = placements(gds, macros)
        unplaced = sorted(name for name in macros if not placed.get(name))
        if unplaced:
            raise Failure(f"no copy of {', '.join(unplaced)} in {gds}")
    except (Failure, OSError, ValueError, KeyError, RuntimeError, tomllib.TOMLDecodeError) as error:
        print(f"DRC PINS FAIL: {error}")
        return 1

    # Each gap's edges in the top cell, by line, in database units
    def key(x1, y1, x2, y2):
        if round(x1 / dbu) == round(x2 / dbu):
            return ("x", round(x1 / dbu)), sorted((round(y1 / dbu), round(y2 / dbu)))
        if round(y1 / dbu) == round(y2 / dbu):
            return ("y", round(y1 / dbu)), sorted((round(x1 / dbu), round(x2 / dbu)))
        return None, None

    edges, total = collections.defaultdict(list), collections.Counter()
    for name, places in placed.items():
        gaps = pin_gaps(macros[name][2])
        for copy, place in enumerate(places):
            for pin, bar, pair in gaps:
                total[name] += 1
                for edge in pair:
                    moved = place * db.DEdge(*edge)
                    line, span = key(moved.x1, moved.y1, moved.x2, moved.y2)
                    edges[line].append((span, (name, copy, pin, bar)))

    found, stray = collections.Counter(), []
    gaps_hit = set()
    for box in markers:
        line, span = key(*box)
        hit = next((gap for extent, gap in edges.get(line, ())
                    if extent[0] - 1 <= span[0] and span[1] <= extent[1] + 1), None)
        if hit is None:
            stray.append(box)
            continue
        found[hit[0]] += 1
        gaps_hit.add(hit)

    tally = ", ".join(f"{name} {count}" for name, count in sorted(found.items())) or "none"
    die = ", ".join(f"{name} {total[name]} on {len(placed[name])} copies" for name in sorted(placed))
    print(f"{len(markers)} {RULE} markers in {run}, {len(markers) - len(stray)} in {len(gaps_hit)} "
          f"pin-to-own-bar gaps ({tally})")
    print(f"gaps under {SPACING_UM * 1000:.0f} nm in the die of {top}: {die}")
    pins = collections.Counter((name, pin, bar) for name, _, pin, bar in gaps_hit)
    for (name, pin, bar), count in sorted(pins.items(), key=lambda item: (-item[1], item[0]))[:arguments.examples]:
        print(f"  {name} {pin} and {bar}: marked at {count} of {len(placed[name])} copies")
    for box in stray[:arguments.examples]:
        print(f"  marker at {' '.join(f'{value:g}' for value in box)} lies in no pin gap")
    if stray:
        print(f"DRC PINS FAIL {top}: {len(stray)} of {len(markers)} {RULE} markers lie outside the kit SRAM pin gaps")
        return 1
    print(f"DRC PINS PASS {top}: every {RULE} marker lies between a kit SRAM pin and its own supply bar")
    return 0


if __name__ == "__main__":
    sys.exit(main())
