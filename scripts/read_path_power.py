#!/usr/bin/env python3
# ==============================================================================
# read_path_power.py : bank read path power at a read in every cycle
# ==============================================================================
"""Finds the cells of a tile whose activity follows the bank reads, from the
routed netlist, sums their dynamic power over a sign-off run's workload
window, and scales it to a read in every cycle.

The read path runs backward from the bank macros' clock, enable, write enable
and address pins to the first registers (the read enable and address
registers, the load registers and the macros' clock gates), and forward from
the read data pins to the next registers (the line buffer). The write data
pins are left out, because only a load drives them. The gated clock branches
that feed the line buffer count with it. The macros' own dynamic power is the
sign-off estimate, but the switching power of their read data nets, which
the timer books to the macro, counts here.

With r the share of bank-cycles that read in the window, the read path's
dynamic power P rises to P / r at a read in every cycle, so the extra power
is P x (1 / r - 1). Leakage does not scale and is left out.

Exits 1 when a file is missing or unparsed, when no bank macro is found, when
either cone is empty, or when a cone cell has no power figure.
"""

import argparse
import re
import sys
import tomllib

import netlist_logic
import power_breakdown
from power_breakdown import BreakdownError, STANDARD_CELL, ICG_CELL, mw, text_table

CLOCK_PINS = {"clk", "CLK"}


def fail(message):
    print(f"READ PATH FAIL: {message}")
    sys.exit(1)


def read_share(path, name):
    """Share of bank-cycles that read, from the rates check's output."""
    with open(path) as rates:
        found = re.findall(rf"^FIGURE {re.escape(name)} (\S+)$", rates.read(), re.M)
    if len(found) != 1:
        raise BreakdownError(f"{path}: {len(found)} lines of FIGURE {name}")
    try:
        share = float(found[0]) / 100.0
    except ValueError:
        raise BreakdownError(f"{path}: FIGURE {name} {found[0]!r} unparsed")
    if not 0.0 < share <= 1.0:
        raise BreakdownError(f"{path}: read share {share} outside (0, 1]")
    return share


def is_register(netlist, instance):
    cell = netlist.library.cell(instance.cell)
    if cell is None:
        raise BreakdownError(f"no Liberty view of {instance.cell} ({instance.name})")
    return cell.sequential


def direction(netlist, instance, pin):
    cell = netlist.library.cell(instance.cell)
    if cell is None:
        raise BreakdownError(f"no Liberty view of {instance.cell} ({instance.name})")
    found = cell.directions.get(pin, cell.directions.get(pin.split("[")[0]))
    if found is None:
        raise BreakdownError(f"{instance.cell} has no pin {pin} ({instance.name})")
    return found


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

def input_cone(netlist, banks, skipped_pins):
    """Logic cells and first registers behind the macros' read-side inputs."""
    logic = set()
    registers = set()
    pending = []
    for name in banks:
        instance = netlist.instances[name]
        for pin, net in instance.pins.items():
            if pin.split("[")[0] in skipped_pins or direction(netlist, instance, pin) != "input":
                continue
            pending.append(net)
    seen = set()
    while pending:
        driver = netlist.drivers.get(pending.pop())
        if driver is None:
            raise BreakdownError("a bank macro input has no driver")
        if driver[0] != "pin" or driver[1] in seen:
            continue
        seen.add(driver[1])
        source = netlist.instances[driver[1]]
        if not STANDARD_CELL.search(source.cell):
            continue
        if is_register(netlist, source):
            registers.add(source.name)
            continue
        logic.add(source.name)
        pending.extend(net for pin, net in source.pins.items() if direction(netlist, source, pin) == "input")
    return logic, registers


def output_cone(netlist, banks):
    """Logic cells from the macros' read data to the next registers, and
    those registers."""
    logic = set()
    registers = set()
    pending = []
    for name in banks:
        instance = netlist.instances[name]
        pending.extend(net for pin, net in instance.pins.items() if direction(netlist, instance, pin) == "output")
    seen = set()
    while pending:
        for name, pin in netlist.loads.get(pending.pop(), []):
            if name in seen:
                continue
            load = netlist.instances[name]
            if not STANDARD_CELL.search(load.cell):
                continue
            seen.add(name)
            if is_register(netlist, load):
                registers.add(name)
                continue
            logic.add(name)
            pending.extend(net for pin, net in load.pins.items() if direction(netlist, load, pin) == "output")
    return logic, registers


def gated_branches(netlist, registers):
    """Clock gates and clock buffers between a clock gate and the clock pins
    of the given registers. A register on an ungated clock adds nothing."""
    cells = set()
    for name in sorted(registers):
        instance = netlist.instances[name]
        branch = []
        net = instance.pins.get("CLK")
        while net is not None:
            driver = netlist.drivers.get(net)
            if driver is None or driver[0] != "pin":
                break
            source = netlist.instances[driver[1]]
            if ICG_CELL.match(source.cell):
                cells.update(branch + [source.name])
                break
            if not power_breakdown.CLOCK_PASS_CELL.match(source.cell) or "A" not in source.pins:
                break
            branch.append(source.name)
            net = source.pins["A"]
    return cells


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder with power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="routed netlist (final.v)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="cell and macro Liberty views")
    parser.add_argument("--bank", default=r"u_gather\.g_bank\[\d+\]\.u_bank\.u_macro$",
                        help="pattern of the bank macro instance names")
    parser.add_argument("--skip-pin", action="append", default=["wd_in"], help="macro input left out")
    parser.add_argument("--rates", required=True, help="output of the level's rates check")
    parser.add_argument("--rate-figure", default="search_bank_reads_pct")
    parser.add_argument("--estimates-from", required=True,
                        help="sign-off configuration whose [power] macro_mw gives the bank macro's estimate")
    arguments = parser.parse_args()

    try:
        run(arguments)
    except (BreakdownError, netlist_logic.NetlistError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(str(error))


def run(arguments):
    share = read_share(arguments.rates, arguments.rate_figure)
    power = power_breakdown.read_instances(f"{arguments.run}/power/instances.tsv")
    library = netlist_logic.Library(arguments.liberty)
    netlist = netlist_logic.Netlist(arguments.netlist, arguments.top, library)

    pattern = re.compile(arguments.bank)
    banks = sorted(name for name in netlist.instances if pattern.search(name))
    if not banks:
        raise BreakdownError(f"no bank macro matches {arguments.bank}")
    masters = {netlist.instances[name].cell for name in banks}
    if len(masters) != 1:
        raise BreakdownError(f"the bank macros have several masters: {sorted(masters)}")
    master = masters.pop()
    with open(arguments.estimates_from, "rb") as config:
        estimates = tomllib.load(config).get("power", {}).get("macro_mw", {})
    if master not in estimates:
        raise BreakdownError(f"{arguments.estimates_from} has no [power] macro_mw for {master}")
    estimate = float(estimates[master])

    # Cones
    input_logic, input_registers = input_cone(netlist, banks, set(arguments.skip_pin))
    output_logic, output_registers = output_cone(netlist, banks)
    for label, cells in (("input cone logic", input_logic), ("input cone registers", input_registers),
                         ("output cone logic", output_logic), ("output cone registers", output_registers)):
        if not cells:
            raise BreakdownError(f"{label} is empty")
    branches = gated_branches(netlist, output_registers) - input_registers
    groups = [
        ("input cone logic", input_logic),
        ("first registers and macro clock gates", input_registers),
        ("output cone logic", output_logic),
        ("next registers (line buffer)", output_registers),
        ("their gated clock branches", branches),
    ]

    # Dynamic power at the window
    def dynamic(name):
        if name not in power:
            raise BreakdownError(f"{name} has no power figure in instances.tsv")
        cell, values = power[name]
        if cell != netlist.instances[name].cell:
            raise BreakdownError(f"{name} is {cell} in the power table, {netlist.instances[name].cell} in the netlist")
        return values["internal"] + values["switching"]

    counted = set()
    rows = []
    total = 0.0
    for label, cells in groups:
        cells = cells - counted
        counted |= cells
        value = sum(dynamic(name) for name in cells)
        total += value
        rows.append([label, f"{len(cells):,}", mw(value)])
    read_nets = 0.0
    for name in banks:
        if name not in power:
            raise BreakdownError(f"{name} has no power figure in instances.tsv")
        read_nets += power[name][1]["switching"]
    total += read_nets
    rows.append([f"bank read data nets ({len(banks)} macros, switching)", "", mw(read_nets)])
    rows.append(["read path", f"{len(counted):,}", mw(total)])

    extra = total * (1.0 / share - 1.0)
    print(f"Read path of {arguments.top} over the window of {arguments.run}")
    print(text_table(["Group", "Cells", "Dynamic mW"], rows))
    print()
    print(f"bank macros: {len(banks)} x {master} at {estimate:g} mW; read share r = {100 * share:.2f}% "
          f"({arguments.rate_figure} of {arguments.rates})")
    print(f"FIGURE read_path_cells {len(counted)}")
    print(f"FIGURE read_path_mw {total * 1e3:.3f}")
    print(f"FIGURE read_path_extra_mw {extra * 1e3:.3f}")
    print(f"FIGURE bank_macro_peak_mw {estimate + extra * 1e3 / len(banks):.3f}")
    print("READ PATH PASS")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
