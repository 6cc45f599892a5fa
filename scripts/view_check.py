#!/usr/bin/env python3
# ==============================================================================
# view_check.py : a new tile's views against release 1.0's tile
# ==============================================================================
"""Compares the clock arrivals at the port registers of a new tile with those
of the reference tile, as port_register_clocks.tcl wrote them for the fast
and the slow corner, and the clock pins' capacitance in both tiles' Liberty
views of every corner. At the fast corner no input-port register may see the
clock later, and no output-port register earlier, than in the reference tile
(early and late arrival both); at the slow corner every port register's
arrivals must lie within --slow-window of the reference; every capacitance
figure of each clock pin within --capacitance-limit. Registers are matched by
name without the synthesized cell's suffix. A register that the reference
tile lacks under that name (a scan chain's first or last register, which
placement chooses) is held to the reference registers of its ports: no later
than the latest of them at an input, no earlier than the earliest at an
output, and at the slow corner within the window of their range. Exits 1 on any violation, a missing file, an unparsed line, a
port that one tile times and the other does not, and a register that neither
rule can judge."""

import argparse
import pathlib
import re
import sys

CORNERS = ("fast", "slow")
VIEW_CORNERS = ("slow", "typical", "fast")
CLOCK_PINS = ("clk_core", "clk_ring")

HEADER = re.compile(r"^(level|corner|mode)\s+(\S+)$")
PORT = re.compile(r"^port\s+(input|output)\s+(\S+)\s+(\d+)$")
THROUGH = re.compile(r"^through\s+(\S+)\s+(\S+)$")
REGISTER = re.compile(r"^(input|output)\s+(\S+)\s+(\S+)\s+early\s+(-?[\d.]+)\s+late\s+(-?[\d.]+)"
                      r"\s+pin\s+(\S+)\s+ports\s+(\S+)$")
CELL_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")


class CheckError(Exception):
    pass


def register_name(clock_pin):
    """Register name of a clock pin: instance without pin or synthesized suffix."""
    instance = clock_pin.rsplit("/", 1)[0]
    return CELL_SUFFIX.sub("", instance)


def read_arrivals(path, corner):
    """Returns (header, {(side, port): count}, {(side, register): record})."""
    if not path.is_file():
        raise CheckError(f"missing arrivals {path}")
    header = {}
    ports = {}
    registers = {}
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line:
            continue
        match = HEADER.match(line)
        if match and not ports and not registers:
            header[match.group(1)] = match.group(2)
            continue
        match = PORT.match(line)
        if match:
            ports[match.group(1), match.group(2)] = int(match.group(3))
            continue
        if THROUGH.match(line):
            continue
        match = REGISTER.match(line)
        if match:
            side, clock_pin, clock, early, late, pin, port_list = match.groups()
            key = (side, register_name(clock_pin))
            if key in registers:
                raise CheckError(f"{path}: two {side} registers named {key[1]}")
            registers[key] = {
                "clock_pin": clock_pin, "clock": clock, "early": float(early), "late": float(late),
                "pin": pin, "ports": port_list.split(","),
            }
            continue
        raise CheckError(f"{path}: unparsed line: {line}")
    for field in ("level", "corner", "mode"):
        if field not in header:
            raise CheckError(f"{path}: no {field} line")
    if header["corner"] != corner:
        raise CheckError(f"{path}: holds the {header['corner']} corner, not {corner}")
    if not ports or not registers:
        raise CheckError(f"{path}: no ports or no registers")
    return header, ports, registers


# ------------------------------------------------------------------------------
# Liberty clock pins
# ------------------------------------------------------------------------------

ATTRIBUTE = re.compile(r"^([A-Za-z_]+)\s*:\s*(.+?)\s*;$")
COMPLEX = re.compile(r"^([A-Za-z_]+)\s*\((.*)\)\s*;$")
GROUP = re.compile(r"^([A-Za-z_]+)\s*\((.*)\)\s*\{$")
UNIT = re.compile(r"^capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)\s*;$")
SCALE = {"ff": 1.0, "pf": 1000.0}


def pin_capacitances(path, pins):
    """Returns {pin: {attribute: fF}} of every capacitance figure of the pins."""
    if not path.is_file():
        raise CheckError(f"missing view {path}")
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    lines = [line.strip() for line in text.splitlines()]
    scale = None
    for line in lines:
        match = UNIT.match(line)
        if match:
            unit = match.group(2).lower()
            if unit not in SCALE:
                raise CheckError(f"{path}: capacitance unit {match.group(2)}")
            scale = float(match.group(1)) * SCALE[unit]
            break
    if scale is None:
        raise CheckError(f"{path}: no capacitive_load_unit")
    cells = [line for line in lines if GROUP.match(line) and GROUP.match(line).group(1) == "cell"]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, not one")

    found = {}
    index = 0
    while index < len(lines):
        match = GROUP.match(lines[index])
        if not match or match.group(1) != "pin" or match.group(2).strip().strip('"') not in pins:
            index += 1
            continue
        name = match.group(2).strip().strip('"')
        if name in found:
            raise CheckError(f"{path}: pin {name} twice")
        figures = {}
        depth = 1
        index += 1
        # Only the pin's own attributes count; its timing groups are skipped
        while depth:
            if index >= len(lines):
                raise CheckError(f"{path}: pin {name} is not closed")
            line = lines[index]
            index += 1
            if line.endswith("{"):
                depth += 1
                continue
            if line == "}":
                depth -= 1
                continue
            if depth > 1 or not line:
                continue
            match = ATTRIBUTE.match(line) or COMPLEX.match(line)
            if not match:
                raise CheckError(f"{path}: pin {name}: unparsed line: {line}")
            attribute, value = match.groups()
            if "capacitance" not in attribute:
                continue
            values = [part.strip() for part in value.split(",")]
            try:
                numbers = [float(part) * scale for part in values]
            except ValueError:
                raise CheckError(f"{path}: pin {name}: unparsed figure: {line}") from None
            if len(numbers) == 1:
                figures[attribute] = numbers[0]
            else:
                for bound, number in zip(("low", "high"), numbers):
                    figures[f"{attribute} {bound}"] = number
        if "capacitance" not in figures:
            raise CheckError(f"{path}: pin {name} has no capacitance")
        found[name] = figures
    for pin in pins:
        if pin not in found:
            raise CheckError(f"{path}: no pin {pin}")
    return found


# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

def port_bounds(registers):
    """Range of early and late arrivals of each port's registers, by side."""
    bounds = {}
    for (side, _), record in registers.items():
        for port in record["ports"]:
            entry = bounds.setdefault((side, port), {"early": [], "late": []})
            entry["early"].append(record["early"])
            entry["late"].append(record["late"])
    return {key: {kind: (min(values), max(values)) for kind, values in entry.items()}
            for key, entry in bounds.items()}


def compare_corner(corner, reference, new, window, lines, failures, worst):
    _, reference_ports, reference_registers = reference
    _, new_ports, new_registers = new

    for key in sorted(reference_ports.keys() ^ new_ports.keys()):
        failures.append(f"{corner}: {key[0]} port {key[1]} is in one tile only")
    for key in sorted(reference_ports.keys() & new_ports.keys()):
        if bool(reference_ports[key]) != bool(new_ports[key]):
            failures.append(f"{corner}: {key[0]} port {key[1]} reaches {reference_ports[key]} registers "
                            f"in the reference tile and {new_ports[key]} in the new tile")

    bounds = port_bounds(reference_registers)
    lines.append(f"{corner.upper()} corner, clock arrivals in ps (new less reference)")
    lines.append("")
    lines.append(f"{'side':<6} {'register':<44} {'reference':<9} {'ref early':>9} {'ref late':>9}"
                 f" {'new early':>9} {'new late':>9} {'early':>7} {'late':>7}  verdict")
    for key in sorted(new_registers):
        side, name = key
        record = new_registers[key]
        if key in reference_registers:
            basis = "register"
            early_range = (reference_registers[key]["early"],) * 2
            late_range = (reference_registers[key]["late"],) * 2
        else:
            known = [bounds[side, port] for port in record["ports"] if (side, port) in bounds]
            if len(known) != len(record["ports"]):
                failures.append(f"{corner}: {side} register {name} has no counterpart in the reference tile")
                lines.append(f"{side:<6} {name:<44} {'none':<9}" + " " * 40
                             + f"{record['early']:9.2f} {record['late']:9.2f}  FAIL no reference")
                continue
            basis = "ports"
            early_range = (min(bound["early"][0] for bound in known), max(bound["early"][1] for bound in known))
            late_range = (min(bound["late"][0] for bound in known), max(bound["late"][1] for bound in known))

        # Differences against the bound that the rule reads: the latest
        # reference at an input, the earliest at an output, and the nearer
        # end of the range at the slow corner
        if corner == "fast" and side == "input":
            early = record["early"] - early_range[1]
            late = record["late"] - late_range[1]
            bad = early > 0 or late > 0
        elif corner == "fast":
            early = record["early"] - early_range[0]
            late = record["late"] - late_range[0]
            bad = early < 0 or late < 0
        else:
            early = nearest(record["early"], early_range)
            late = nearest(record["late"], late_range)
            bad = abs(early) > window or abs(late) > window
        shown_early = early_range[1] if side == "input" else early_range[0]
        shown_late = late_range[1] if side == "input" else late_range[0]
        verdict = "FAIL" if bad else "ok"
        lines.append(f"{side:<6} {name:<44} {basis:<9} {shown_early:9.2f} {shown_late:9.2f}"
                     f" {record['early']:9.2f} {record['late']:9.2f} {early:+7.2f} {late:+7.2f}  {verdict}")
        if bad:
            failures.append(f"{corner}: {side} register {name} early {record['early']:.2f} late {record['late']:.2f} ps "
                            f"against {basis} {shown_early:.2f} / {shown_late:.2f} ps")
        for kind, value in (("early", early), ("late", late)):
            slot = (corner, side, kind)
            if corner == "fast" and side == "input":
                better = slot not in worst or value > worst[slot][0]
            elif corner == "fast":
                better = slot not in worst or value < worst[slot][0]
            else:
                better = slot not in worst or abs(value) > abs(worst[slot][0])
            if better:
                worst[slot] = (value, name)

    dropped = sorted(reference_registers.keys() - new_registers.keys())
    lines.append("")
    lines.append(f"Registers of the reference tile that are not port registers of the new tile: {len(dropped)}")
    for side, name in dropped:
        lines.append(f"  {side:<6} {name}")
    lines.append("")


def nearest(value, bounds):
    """Signed distance of a value from a range, zero inside it."""
    if value < bounds[0]:
        return value - bounds[0]
    if value > bounds[1]:
        return value - bounds[1]
    return 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference-arrivals", required=True, help="folder with fast.txt and slow.txt")
    parser.add_argument("--new-arrivals", required=True, help="folder with fast.txt and slow.txt")
    parser.add_argument("--reference-views", required=True, help="folder of the reference tile's Liberty views")
    parser.add_argument("--new-views", required=True, help="folder of the new tile's Liberty views")
    parser.add_argument("--cell", required=True, help="cell name of the views (CELL_CORNER.lib)")
    parser.add_argument("--slow-window", type=float, default=10.0, help="ps either way at the slow corner")
    parser.add_argument("--capacitance-limit", type=float, default=1.0, help="fF either way")
    arguments = parser.parse_args()

    lines = []
    failures = []
    worst = {}
    try:
        arrivals = {}
        for corner in CORNERS:
            reference = read_arrivals(pathlib.Path(arguments.reference_arrivals) / f"{corner}.txt", corner)
            new = read_arrivals(pathlib.Path(arguments.new_arrivals) / f"{corner}.txt", corner)
            arrivals[corner] = (reference, new)
        capacitances = {}
        for corner in VIEW_CORNERS:
            name = f"{arguments.cell}_{corner}.lib"
            capacitances[corner] = (
                pin_capacitances(pathlib.Path(arguments.reference_views) / name, CLOCK_PINS),
                pin_capacitances(pathlib.Path(arguments.new_views) / name, CLOCK_PINS))
    except (OSError, CheckError) as error:
        print(f"VIEW CHECK FAIL: {error}")
        return 1

    reference_level = arrivals["fast"][0][0]["level"]
    new_level = arrivals["fast"][1][0]["level"]
    for corner in CORNERS:
        for side, header in zip(("reference", "new"), (header for header, _, _ in arrivals[corner])):
            if header["level"] != (reference_level if side == "reference" else new_level):
                failures.append(f"{corner}: {side} arrivals of level {header['level']}")
            if header["mode"] != arrivals["fast"][0][0]["mode"]:
                failures.append(f"{corner}: {side} arrivals in mode {header['mode']}")

    print(f"Views of {new_level} against {reference_level}")
    print()
    print(f"Clock arrivals at the port registers, mode {arrivals['fast'][0][0]['mode']}, propagated clocks"
          " on extracted wires, one corner a session.")
    print("FF: no input-port register later and no output-port register earlier than the reference"
          f" (early and late arrival). SS: within {arguments.slow_window:g} ps.")
    print()
    for corner in CORNERS:
        reference, new = arrivals[corner]
        compare_corner(corner, reference, new, arguments.slow_window, lines, failures, worst)

    print("The worst difference of each class, in ps (new less reference), is listed below.")
    print()
    print(f"{'corner':<7} {'side':<7} {'arrival':<8} {'registers':>9} {'worst':>8}  register")
    for corner in CORNERS:
        for side in ("input", "output"):
            count = sum(1 for key in arrivals[corner][1][2] if key[0] == side)
            for kind in ("early", "late"):
                value, name = worst.get((corner, side, kind), (float("nan"), "none"))
                print(f"{corner:<7} {side:<7} {kind:<8} {count:9d} {value:+8.2f}  {name}")
    print()

    print(f"Clock pin capacitance of the views, in fF (limit {arguments.capacitance_limit:g} fF either way);"
          " the last column is the largest difference of any of the pin's figures:")
    print()
    print(f"{'view':<8} {'pin':<9} {'reference':>9} {'new':>9} {'diff':>7} {'largest':>8}")
    lines.append("Capacitance figures of the clock pins, in fF")
    lines.append("")
    lines.append(f"{'view':<8} {'pin':<9} {'figure':<28} {'reference':>9} {'new':>9} {'diff':>7}")
    largest = 0.0
    for corner in VIEW_CORNERS:
        reference, new = capacitances[corner]
        for pin in CLOCK_PINS:
            pin_largest = 0.0
            for attribute in sorted(reference[pin].keys() | new[pin].keys()):
                if attribute not in reference[pin] or attribute not in new[pin]:
                    failures.append(f"{corner} view: {pin} {attribute} in one view only")
                    continue
                difference = new[pin][attribute] - reference[pin][attribute]
                if abs(difference) > abs(pin_largest):
                    pin_largest = difference
                lines.append(f"{corner:<8} {pin:<9} {attribute:<28} {reference[pin][attribute]:9.3f}"
                             f" {new[pin][attribute]:9.3f} {difference:+7.3f}")
                if abs(difference) > arguments.capacitance_limit:
                    failures.append(f"{corner} view: {pin} {attribute} {new[pin][attribute]:.3f} fF against "
                                    f"{reference[pin][attribute]:.3f} fF")
            largest = max(largest, abs(pin_largest))
            print(f"{corner:<8} {pin:<9} {reference[pin]['capacitance']:9.3f} {new[pin]['capacitance']:9.3f}"
                  f" {new[pin]['capacitance'] - reference[pin]['capacitance']:+7.3f} {pin_largest:+8.3f}")
    lines.append("")
    print()
    print(f"Largest capacitance difference: {largest:.3f} fF")
    print()
    print("\n".join(lines))

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"VIEW CHECK FAIL: {len(failures)} {'fault' if len(failures) == 1 else 'faults'}")
        return 1
    print("VIEW CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
