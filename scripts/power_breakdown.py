#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py : power of a level by unit, kind and lever
# ==============================================================================
"""Breaks a sign-off power run down by unit and by kind, from its per-instance
figures and the routed netlist, and sizes the levers that could lower it.

Units follow the instance names of the RTL. Cells that the layout flow added
at the top of the netlist (repair, port and hold buffers) go to the unit whose
cell drives them. The clock network is traced from the clock ports through
buffers, inverters and clock gates. Buffers and delay cells whose output
reaches an SRAM input pin form a line of their own.

Exits 1 when a file is missing or unparsed, when an instance can't be
classified, or when the totals differ from the run's report.
"""

import argparse
import collections
import csv
import json
import os
import re
import sys
import tomllib

import netlist_logic

# ------------------------------------------------------------------------------
# Units of each level
# ------------------------------------------------------------------------------

# Label, then the patterns of instance names that belong to it
TILE_UNITS = [
    ("loader", [r"u_loader\."]),
    ("gather, line buffer and region banks", [r"u_gather\."]),
    ("kernel store", [r"u_kernel_store\."]),
    ("SAD array", [r"u_sad_array\."]),
    ("compare", [r"u_compare\."]),
    ("fit", [r"u_fit\."]),
    ("search control", [r"u_search\."]),
    ("ring segment", [r"u_ring\."]),
]
TILE_TOP = "ports and configuration"

BLOCK_UNITS = [
    ("position tables", [r"u_position_tables\."]),
    ("dispatcher", [r"u_dispatcher\."]),
    ("AXI manager", [r"u_axi_manager\."]),
    ("beam bus", [r"u_beam_pipeline\.", r"beam_repeater_"]),
    ("ring", [r"u_ring_segment\.", r"u_ring_crossing\."]),
    ("power control", [r"u_power_sequencer\.", r"u_ring_power_control\.", r"u_reset_control\."]),
    ("clamps", [r"u_clamp\d+\."]),
    ("tile repeaters", [r"tile_repeater_"]),
]
BLOCK_TOP = "spine logic and ports"

CLOCK_UNIT = "clock network"
HOLD_UNIT = "buffers on SRAM inputs"
SRAM_UNIT = "SRAM macros (Liberty)"

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_PASS_CELL = re.compile(r"^(BUF|INV|HB|ICG|CKINV)")
ICG_CELL = re.compile(r"^ICG")
FEEDTHROUGH_CELL = re.compile(r"^(BUF|HB)")
SYNTHESIZED_NAME = re.compile(r"^_\d+_$|\$")

KINDS = ("clock", "sequential", "combinational", "macro")
PARTS = ("internal", "switching", "leakage")


class BreakdownError(Exception):
    pass


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_instances(path):
    rows = {}
    with open(path) as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise BreakdownError(f"{path} is empty")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise BreakdownError(f"{path} line {number} unparsed: {row}")
            try:
                values = [float(field) for field in row[2:]]
            except ValueError:
                raise BreakdownError(f"{path} line {number} unparsed: {row}")
            # The timer adds its parts in single precision
            if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-3 * abs(values[3]):
                raise BreakdownError(f"{path} line {number}: parts do not add up to the total")
            if row[0] in rows:
                raise BreakdownError(f"{path}: instance {row[0]} twice")
            rows[row[0]] = (row[1], dict(zip(PARTS + ("total",), values)))
    if not rows:
        raise BreakdownError(f"{path}: no instance")
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Toggle rate (per second) and high fraction of every pin and port."""
    activity = {}
    applied = False
    with open(path) as script:
        lines = script.read().splitlines()
    for number, line in enumerate(lines, 1):
        match = ACTIVITY_LINE.match(line)
        if match:
            if applied:
                raise BreakdownError(f"{path} line {number}: activity after the setter block")
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise BreakdownError(f"{path} line {number} unparsed: {line!r}")
        elif line.startswith("foreach {objects setter}"):
            applied = True
            break
        else:
            raise BreakdownError(f"{path} line {number} unparsed: {line!r}")
    # A file cut short loses the block that applies the settings
    if not applied:
        raise BreakdownError(f"{path}: no setter block at the end, the file is cut short")
    return activity


def liberty_clock_energy(paths, cell, pin):
    """Mean of the rise and fall energy of a macro's clock pin, in the
    Liberty's energy unit (pJ for the kit's SRAM views)."""
    stem = [path for path in paths if os.path.basename(path).split(".")[0] == cell]
    if len(stem) != 1:
        raise BreakdownError(f"no single Liberty file named {cell} among --liberty")
    text = open(stem[0]).read()
    found = re.search(r"\bpin\s*\(\s*" + re.escape(pin) + r"\s*\)\s*\{", text)
    if not found:
        raise BreakdownError(f"{stem[0]}: no pin {pin}")
    depth = 0
    for end in range(found.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    block = text[found.end():end]
    energies = []
    for kind in ("rise_power", "fall_power"):
        values = re.search(kind + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", block)
        if not values:
            raise BreakdownError(f"{stem[0]}: no {kind} on pin {pin}")
        numbers = [float(value) for value in values.group(1).split(",")]
        if max(numbers) - min(numbers) > 1e-9:
            raise BreakdownError(f"{stem[0]}: {kind} of pin {pin} depends on slew")
        energies.append(numbers[0])
    return sum(energies) / 2.0


# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------

def output_pin(netlist, instance):
    cell = netlist.library.cell(instance.cell)
    outputs = [pin for pin in instance.pins if cell.directions.get(pin) == "output"]
    if len(outputs) != 1:
        raise BreakdownError(f"{instance.name}: {len(outputs)} outputs where one was expected")
    return outputs[0]


def trace_clock(netlist, clock_ports):
    """Cells of the clock network, the registers behind a clock gate, and
    the clock port of every register and macro."""
    network = set()
    gated = set()
    roots = {}
    pending = [(port, False, port) for port in clock_ports]
    for port in clock_ports:
        if port not in netlist.ports:
            raise BreakdownError(f"no clock port {port} in the netlist")
    while pending:
        net, behind_gate, root = pending.pop()
        for name, pin in netlist.loads.get(net, []):
            instance = netlist.instances[name]
            if CLOCK_PASS_CELL.match(instance.cell) and STANDARD_CELL.search(instance.cell):
                if ICG_CELL.match(instance.cell) and pin != "CLK":
                    continue
                if name in network:
                    continue
                network.add(name)
                pending.append((instance.pins[output_pin(netlist, instance)],
                                behind_gate or bool(ICG_CELL.match(instance.cell)), root))
            else:
                roots[name] = root
                if behind_gate:
                    gated.add(name)
    return network, gated, roots


def trace_sram_inputs(netlist, srams, clock_pins):
    """Buffers and delay cells on the way into every SRAM input pin."""
    found = set()
    for name in srams:
        instance = netlist.instances[name]
        cell = netlist.library.cell(instance.cell)
        for pin, net in instance.pins.items():
            base = pin.split("[")[0]
            if base in clock_pins or cell.directions.get(base) != "input":
                continue
            driver = netlist.drivers.get(net)
            while driver and driver[0] == "pin":
                source = netlist.instances[driver[1]]
                if not (FEEDTHROUGH_CELL.match(source.cell) and STANDARD_CELL.search(source.cell)):
                    break
                found.add(source.name)
                driver = netlist.drivers.get(source.pins["A"])
    return found


def trace_sram_cones(netlist, srams, clock_pins, clock_network):
    """Buffers and delay cells that the layout flow added anywhere in the
    logic cones of the SRAM input pins, back to registers and ports."""
    found = set()
    seen = set()
    pending = []
    for name in srams:
        instance = netlist.instances[name]
        cell = netlist.library.cell(instance.cell)
        for pin, net in instance.pins.items():
            base = pin.split("[")[0]
            if base not in clock_pins and cell.directions.get(base) == "input":
                pending.append(net)
    while pending:
        net = pending.pop()
        driver = netlist.drivers.get(net)
        if not driver or driver[0] != "pin" or driver[1] in seen or driver[1] in clock_network:
            continue
        seen.add(driver[1])
        source = netlist.instances[driver[1]]
        cell = netlist.library.cell(source.cell)
        if not STANDARD_CELL.search(source.cell) or cell.sequential:
            continue
        if FEEDTHROUGH_CELL.match(source.cell) and "." not in source.name \
                and not SYNTHESIZED_NAME.search(source.name):
            found.add(source.name)
        pending.extend(net for pin, net in source.pins.items()
                       if cell.directions.get(pin.split("[")[0]) == "input")
    return found


# ------------------------------------------------------------------------------
# Classification
# ------------------------------------------------------------------------------

class Classifier:
    def __init__(self, netlist, units, top_unit):
        self.netlist = netlist
        self.units = [(label, [re.compile(pattern) for pattern in patterns]) for label, patterns in units]
        self.top_unit = top_unit
        self.cache = {}

    def by_name(self, name):
        matches = [label for label, patterns in self.units if any(p.match(name) for p in patterns)]
        if len(matches) > 1:
            raise BreakdownError(f"{name} matches units {matches}")
        if matches:
            return matches[0]
        if "." in name:
            raise BreakdownError(f"{name} is inside a module that no unit names")
        return None

    def unit(self, name):
        """Unit of a cell: by its name, else the unit of whatever drives it."""
        if name in self.cache:
            return self.cache[name]
        found = self.by_name(name)
        if found is None and SYNTHESIZED_NAME.search(name):
            found = self.top_unit
        if found is None:
            self.cache[name] = self.top_unit
            votes = collections.Counter()
            instance = self.netlist.instances.get(name)
            if instance is None:
                raise BreakdownError(f"{name} is in the power table but not in the netlist")
            cell = self.netlist.library.cell(instance.cell)
            for pin, net in sorted(instance.pins.items()):
                if cell.directions.get(pin.split("[")[0]) == "output":
                    continue
                driver = self.netlist.drivers.get(net)
                if driver is None:
                    raise BreakdownError(f"{name}.{pin}: net {net} has no driver")
                if driver[0] == "pin":
                    votes[self.unit(driver[1])] += 1
                else:
                    votes[self.top_unit] += 1
            found = min(votes, key=lambda label: (-votes[label], label)) if votes else self.top_unit
        self.cache[name] = found
        return found


def kind_of(netlist, instance_name, cell_name, clock_network):
    if not STANDARD_CELL.search(cell_name):
        return "macro"
    if instance_name in clock_network:
        return "clock"
    cell = netlist.library.cell(cell_name)
    if cell is None:
        raise BreakdownError(f"no Liberty view of {cell_name} ({instance_name})")
    return "sequential" if cell.sequential else "combinational"


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def text_table(headers, rows):
    widths = [max(len(str(row[index])) for row in [headers] + rows) for index in range(len(headers))]
    lines = ["  ".join(str(value).ljust(widths[index]) if index == 0 else str(value).rjust(widths[index])
                       for index, value in enumerate(row)) for row in [headers] + rows]
    rule = "  ".join("-" * width for width in widths)
    return "\n".join([lines[0], rule] + lines[1:])


def rst_table(headers, rows):
    widths = [max(len(str(row[index])) for row in [headers] + rows) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(widths[index]) for index, value in enumerate(headers)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(widths[index]) for index, value in enumerate(row)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value * 1e3:.3f}"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def parse_fixed(entries, option):
    fixed = {}
    for entry in entries:
        cell, _, value = entry.partition("=")
        if not value:
            raise BreakdownError(f"{option} {entry}: expected CELL=VALUE")
        fixed[cell] = value
    return fixed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("tile", "block"), required=True)
    parser.add_argument("--run", required=True, help="sign-off folder of the level (power/, activity/, report.json)")
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="cell views, for pin directions")
    parser.add_argument("--clock", action="append", default=[], help="clock port")
    parser.add_argument("--sram", default="fakeram", help="cell name prefix of the SRAM macros")
    parser.add_argument("--estimate", action="append", default=[],
                        help="CELL=MW added to each instance of a macro by sign-off")
    parser.add_argument("--estimates-from", help="sign-off configuration whose [power] macro_mw gives the estimates")
    parser.add_argument("--estimate-report", action="append", default=[],
                        help="CELL=REPORT: each instance counts at that report's power_mw")
    parser.add_argument("--rst", help="write the tables in reStructuredText here too")
    arguments = parser.parse_args()

    try:
        run(arguments)
    except (BreakdownError, netlist_logic.NetlistError, OSError, KeyError, json.JSONDecodeError,
            tomllib.TOMLDecodeError) as error:
        fail(str(error))


def run(arguments):
    units, top_unit = (TILE_UNITS, TILE_TOP) if arguments.level == "tile" else (BLOCK_UNITS, BLOCK_TOP)
    if not arguments.clock:
        raise BreakdownError("no --clock given")

    power = read_instances(os.path.join(arguments.run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(arguments.run, "activity", "activity.tcl"))
    with open(os.path.join(arguments.run, "report.json")) as report_file:
        figures = json.load(report_file)["figures"]
    library = netlist_logic.Library(arguments.liberty)
    netlist = netlist_logic.Netlist(arguments.netlist, arguments.top, library)

    # Fixed additions of sign-off
    fixed_mw = {cell: float(value) for cell, value in parse_fixed(arguments.estimate, "--estimate").items()}
    if arguments.estimates_from:
        with open(arguments.estimates_from, "rb") as config:
            estimates = tomllib.load(config).get("power", {}).get("macro_mw")
        if not estimates:
            raise BreakdownError(f"{arguments.estimates_from} has no [power] macro_mw")
        fixed_mw.update({cell: float(value) for cell, value in estimates.items()})
    for cell, path in parse_fixed(arguments.estimate_report, "--estimate-report").items():
        with open(path) as report_file:
            fixed_mw[cell] = float(json.load(report_file)["figures"]["power_mw"])

    # Tracing
    clock_network, gated, roots = trace_clock(netlist, arguments.clock)
    srams = sorted(name for name, (cell, _) in power.items() if cell.startswith(arguments.sram))
    sram_buffers = trace_sram_inputs(netlist, srams, {"clk", "CLK"}) - clock_network
    classifier = Classifier(netlist, units, top_unit)

    # Every instance to a unit and a kind
    labels = [label for label, _ in units] + [top_unit, CLOCK_UNIT, HOLD_UNIT, SRAM_UNIT]
    by_unit = {label: collections.Counter() for label in labels}
    by_kind = {kind: collections.Counter() for kind in KINDS}
    fixed_count = collections.Counter()
    members = collections.defaultdict(list)
    physical = 0.0
    for name, (cell, values) in sorted(power.items()):
        if name not in netlist.instances:
            raise BreakdownError(f"{name} is in the power table but not in the netlist")
        if netlist.instances[name].cell != cell:
            raise BreakdownError(f"{name} is {cell} in the power table, {netlist.instances[name].cell} in the netlist")
        if PHYSICAL_CELL.match(cell):
            physical += values["total"]
            continue
        if cell in fixed_mw:
            fixed_count[cell] += 1
        if name in clock_network:
            unit = CLOCK_UNIT
        elif name in sram_buffers:
            unit = HOLD_UNIT
        elif cell.startswith(arguments.sram):
            unit = SRAM_UNIT
        elif not STANDARD_CELL.search(cell):
            if cell not in fixed_mw:
                raise BreakdownError(f"{name}: macro {cell} has no --estimate or --estimate-report")
            if values["total"] != 0.0:
                raise BreakdownError(f"{name}: macro {cell} counts at a fixed figure but has its own power")
            continue
        else:
            unit = classifier.unit(name)
        kind = kind_of(netlist, name, cell, clock_network)
        by_unit[unit].update(values)
        by_unit[unit]["cells"] += 1
        if kind == "sequential":
            by_unit[unit]["flops"] += 1
        by_kind[kind].update(values)
        members[unit].append(name)
    if physical != 0.0:
        raise BreakdownError(f"fill, tap and decap cells draw {physical} W")
    missing = set(fixed_mw) - set(fixed_count)
    if missing:
        raise BreakdownError(f"no instance of {sorted(missing)} in the power table")

    fixed_total = sum(fixed_mw[cell] * count for cell, count in fixed_count.items()) / 1e3
    instance_total = sum(values["total"] for _, values in power.values())

    # Reconcile with the report
    checks = [("power_mw", instance_total + fixed_total)]
    checks += [(f"{part}_power_mw", sum(by_kind[kind][part] for kind in KINDS)) for part in PARTS]
    checks += [(f"{kind}_power_mw", by_kind[kind]["total"] + (fixed_total if kind == "macro" else 0.0))
               for kind in KINDS]
    for key, value in checks:
        if key not in figures:
            raise BreakdownError(f"report.json has no figure {key}")
        if abs(value * 1e3 - figures[key]) > 1e-6:
            raise BreakdownError(f"{key}: breakdown {value * 1e3:.6f} mW, report {figures[key]:.6f} mW")

    # Unit table
    total = figures["power_mw"] / 1e3
    unit_rows = []
    for label in labels:
        values = by_unit[label]
        if values["cells"] == 0:
            continue
        unit_rows.append([label, f"{values['cells']:,}", f"{values['flops']:,}", mw(values["internal"]),
                          mw(values["switching"]), mw(values["leakage"]), mw(values["total"]),
                          f"{100 * values['total'] / total:.1f}"])
    for cell, count in sorted(fixed_count.items()):
        label = f"{cell} at {fixed_mw[cell]:g} mW" if len(fixed_count) > 1 or count > 1 else cell
        unit_rows.append([f"fixed: {count} x {label}", f"{count}", "", "", "", "",
                          mw(fixed_mw[cell] * count / 1e3), f"{100 * fixed_mw[cell] * count / 1e3 / total:.1f}"])
    unit_rows.append(["total", f"{sum(v['cells'] for v in by_unit.values()) + sum(fixed_count.values()):,}",
                      f"{sum(v['flops'] for v in by_unit.values()):,}",
                      mw(figures["internal_power_mw"] / 1e3), mw(figures["switching_power_mw"] / 1e3),
                      mw(figures["leakage_power_mw"] / 1e3), mw(total), "100.0"])
    unit_headers = ["Unit", "Cells", "Flops", "Internal", "Switching", "Leakage", "Total mW", "%"]

    # Kind table
    kind_rows = []
    for kind in KINDS:
        values = by_kind[kind]
        fixed = fixed_total if kind == "macro" else 0.0
        kind_rows.append([kind, mw(values["internal"]), mw(values["switching"]), mw(values["leakage"]),
                          mw(fixed) if fixed else "", mw(values["total"] + fixed),
                          f"{100 * (values['total'] + fixed) / total:.1f}"])
    kind_rows.append(["total", mw(figures["internal_power_mw"] / 1e3), mw(figures["switching_power_mw"] / 1e3),
                      mw(figures["leakage_power_mw"] / 1e3), mw(fixed_total), mw(total), "100.0"])
    kind_headers = ["Kind", "Internal", "Switching", "Leakage", "Fixed", "Total mW", "%"]

    # Buffers on SRAM inputs, by the flow step that named them
    buffer_kinds = collections.Counter(re.sub(r"\d+$", "", name) for name in members[HOLD_UNIT])
    buffer_rows = [[prefix, f"{count}", mw(sum(power[name][1]["total"] for name in members[HOLD_UNIT]
                                               if re.sub(r"\d+$", "", name) == prefix))]
                   for prefix, count in sorted(buffer_kinds.items())]

    sections = [
        (f"Power of {arguments.top} by unit over {figures['workload_ns']:g} ns", unit_headers, unit_rows),
        (f"Power of {arguments.top} by kind", kind_headers, kind_rows),
    ]
    if buffer_rows:
        sections.append(("Buffers on SRAM inputs by name", ["Name", "Cells", "Total mW"], buffer_rows))
    cones = trace_sram_cones(netlist, srams, {"clk", "CLK"}, clock_network)
    sections += levers(arguments, netlist, power, activity, members, gated, roots, srams, by_unit, cones)

    for title, headers, rows in sections:
        print(title)
        print(text_table(headers, rows))
        print()
    if arguments.rst:
        with open(arguments.rst, "w") as output:
            for title, headers, rows in sections:
                output.write(f"{title}:\n\n{rst_table(headers, rows)}\n\n")
    print(f"reconciled with report.json: power_mw {figures['power_mw']:.3f}, "
          f"{len(power)} instances, {len(clock_network)} clock cells, {len(sram_buffers)} buffers on SRAM inputs")
    print("POWER BREAKDOWN PASS")


# ------------------------------------------------------------------------------
# Levers
# ------------------------------------------------------------------------------

def levers(arguments, netlist, power, activity, members, gated, roots, srams, by_unit, cones):
    sections = []

    def rate(pin):
        if pin not in activity:
            raise BreakdownError(f"no activity for {pin}")
        return activity[pin]

    # SRAM clock gating: the clock pin's energy in every edge beyond those
    # of the cycles with ce set, none where the clock is already gated
    rows = []
    saved_total = 0.0
    for name in srams:
        cell = power[name][0]
        if name not in roots:
            raise BreakdownError(f"{name}: clock pin not reached from any --clock port")
        energy = liberty_clock_energy(arguments.liberty, cell, "clk") * 1e-12
        clock_rate, _ = rate(f"{name}.clk")
        port_rate, _ = rate(roots[name])
        _, enable_high = rate(f"{name}.ce_in")
        clock_power = energy * clock_rate
        if clock_power > power[name][1]["internal"] * (1 + 1e-6):
            raise BreakdownError(f"{name}: clock pin power {clock_power} W above its internal power")
        saved = energy * max(0.0, clock_rate - enable_high * port_rate)
        saved_total += saved
        rows.append([name, cell, mw(power[name][1]["total"]), mw(clock_power), f"{100 * enable_high:.1f}", mw(saved)])
    if rows:
        rows.append(["total", "", mw(sum(power[name][1]["total"] for name in srams)), "", "", mw(saved_total)])
        sections.append(("SRAM clock gating: clock pin power in the cycles with ce low",
                         ["Macro", "Cell", "Total mW", "Clock pin mW", "ce high %", "Saving mW"], rows))

    # Ungated flops: the clock pin's own energy, taken from flops whose data
    # and output hold still for the whole window
    flops = [name for name, (cell, _) in power.items()
             if STANDARD_CELL.search(cell) and not ICG_CELL.match(cell)
             and netlist.library.cell(cell) is not None and netlist.library.cell(cell).sequential]
    reference = collections.defaultdict(list)
    for name in flops:
        instance = netlist.instances[name]
        clock_rate, _ = rate(f"{name}.CLK")
        data = [rate(f"{name}.{pin}")[0] for pin in ("D", "SI", "SE", "Q", "QN") if pin in instance.pins]
        if clock_rate > 0 and all(value == 0 for value in data):
            reference[instance.cell].append(power[name][1]["internal"] / clock_rate)
    per_toggle = {}
    for cell, values in reference.items():
        values.sort()
        per_toggle[cell] = values[len(values) // 2]
    rows = []
    totals = collections.Counter()
    for label in by_unit:
        ungated = [name for name in members[label] if name in flops and name not in gated]
        if not ungated:
            continue
        clock_power = 0.0
        holding = 0.0
        for name in ungated:
            cell = power[name][0]
            energy = per_toggle.get(cell)
            if energy is None:
                # Same cell in another threshold flavour
                alike = [value for other, value in per_toggle.items()
                         if STANDARD_CELL.sub("", other) == STANDARD_CELL.sub("", cell)]
                if not alike:
                    raise BreakdownError(f"no reference flop for the clock pin energy of {cell}")
                energy = max(alike)
            clock_rate, _ = rate(f"{name}.CLK")
            # The clock pin's part can't exceed the flop's own internal power
            energy = min(energy, power[name][1]["internal"] / clock_rate) if clock_rate else 0.0
            output = "QN" if "QN" in netlist.instances[name].pins else "Q"
            output_rate, _ = rate(f"{name}.{output}")
            pin_power = energy * clock_rate
            clock_power += pin_power
            # A cycle whose output does not change could have its edge gated off
            holding += pin_power * max(0.0, 1.0 - output_rate / (clock_rate / 2.0))
        totals.update({"flops": len(ungated), "clock": clock_power, "holding": holding})
        rows.append([label, f"{len(ungated):,}", mw(clock_power), mw(holding)])
    rows.append(["total", f"{totals['flops']:,}", mw(totals["clock"]), mw(totals["holding"])])
    sections.append(("Flops not behind a clock gate: clock pin power "
                     f"({', '.join(f'{cell} {value * 2 * 1e15:.2f} fJ a cycle' for cell, value in sorted(per_toggle.items()))})",
                     ["Unit", "Flops", "Clock pin mW", "In cycles that hold mW"], rows))

    # Leakage and the cells that sizing could reach
    standard = [values for cell, values in power.values() if STANDARD_CELL.search(cell)]
    macro = [values for cell, values in power.values() if not STANDARD_CELL.search(cell)]
    repair = [values for name, (cell, values) in power.items()
              if STANDARD_CELL.search(cell) and re.match(r"(rebuffer|load_slew|fanout|split|remap)\d+$", name)]
    holds = [values for name, (cell, values) in power.items()
             if STANDARD_CELL.search(cell) and re.match(r"hold\d+$", name)]
    rows = [
        ["leakage of standard cells", mw(sum(values["leakage"] for values in standard))],
        ["leakage of macros", mw(sum(values["leakage"] for values in macro))],
        ["repair buffers and remapped gates (total)", mw(sum(values["total"] for values in repair))],
        [HOLD_UNIT + " (total)", mw(by_unit[HOLD_UNIT]["total"])],
        [f"added buffers in the SRAM input cones ({len(cones)} cells)",
         mw(sum(power[name][1]["total"] for name in cones))],
        [f"of which hold buffers ({sum(1 for name in cones if name.startswith('hold'))} cells)",
         mw(sum(power[name][1]["total"] for name in cones if name.startswith("hold")))],
        [f"hold buffers of the whole level ({len(holds)} cells)", mw(sum(values["total"] for values in holds))],
    ]
    sections.append(("Leakage, repair and hold buffers", ["Part", "mW"], rows))
    return sections


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
