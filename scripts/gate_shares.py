#!/usr/bin/env python3
# ==============================================================================
# gate_shares.py : closed share and saving of each SRAM clock gate
# ==============================================================================
"""For each clock gate in front of an SRAM macro, reads a power run with the
gates and the run before them, and prints the share of the window in which
the gate was closed against the share that the earlier run's chip enable
predicts, and the saving measured at the macro against the predicted one.

The gate's macro is its wrapper's u_macro. The closed share is one less the
gated clock's toggle rate over the input clock's. The predicted share is the
fraction of the window with the macro's ce_in low in the earlier run, and the
predicted saving that share of the macro's clock pin power (Liberty energy
times the clock's toggle rate).

Exits 1 on a missing file, an unparsed line, an unknown instance or pin, or
a gate list that matches nothing.
"""

import argparse
import os
import re
import sys

from power_breakdown import BreakdownError, liberty_clock_energy, read_activity, read_instances, rst_table, text_table

DEFAULT_PATTERN = r"\.u_(bank|kernel)\.u_gate\.u_icg$"
GATE_SUFFIX = ".u_gate.u_icg"


def fail(message):
    print(f"GATE SHARES FAIL: {message}")
    sys.exit(1)


def read_run(folder):
    instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    return instances, activity


def lookup(table, key, where):
    if key not in table:
        raise BreakdownError(f"{key} not found in {where}")
    return table[key]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="sign-off folder of the run with the gates")
    parser.add_argument("--old", required=True, help="sign-off folder of the run before them")
    parser.add_argument("--gate", action="append", default=[], help="gate instance (default: every match of --pattern)")
    parser.add_argument("--pattern", default=DEFAULT_PATTERN, help="regular expression for gate instances")
    parser.add_argument("--liberty", action="append", default=[], help="the macros' Liberty views, for the clock pin energy")
    parser.add_argument("--rst", help="write the table in reStructuredText here too")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except (BreakdownError, OSError) as error:
        fail(str(error))


def run(arguments):
    new_power, new_activity = read_run(arguments.new)
    old_power, old_activity = read_run(arguments.old)
    new_where = f"the run in {arguments.new}"
    old_where = f"the run in {arguments.old}"

    # Gates
    if arguments.gate:
        gates = arguments.gate
        for gate in gates:
            lookup(new_power, gate, new_where)
    else:
        pattern = re.compile(arguments.pattern)
        gates = sorted(name for name in new_power if pattern.search(name))
    if not gates:
        raise BreakdownError(f"no gate matches {arguments.pattern} in {new_where}")

    header = ["Gate", "Closed %", "Predicted %", "Gate uW", "Saving mW", "Predicted mW", "Difference mW"]
    rows = []
    totals = [0.0, 0.0, 0.0]
    for gate in gates:
        cell, gate_power = new_power[gate]
        if not cell.startswith("ICG"):
            raise BreakdownError(f"{gate} is {cell}, not a clock gate")
        if not gate.endswith(GATE_SUFFIX):
            raise BreakdownError(f"{gate} is not a wrapper's {GATE_SUFFIX}")
        macro = gate[:-len(GATE_SUFFIX)] + ".u_macro"
        macro_cell, after = lookup(new_power, macro, new_where)
        old_cell, before = lookup(old_power, macro, old_where)
        if macro_cell != old_cell:
            raise BreakdownError(f"{macro} is {old_cell} before and {macro_cell} after")

        # Shares of the window
        input_rate, _ = lookup(new_activity, f"{gate}.CLK", new_where)
        gated_rate, _ = lookup(new_activity, f"{gate}.GCLK", new_where)
        if input_rate <= 0:
            raise BreakdownError(f"{gate}.CLK does not toggle in {new_where}")
        closed = 1.0 - gated_rate / input_rate
        macro_rate, _ = lookup(new_activity, f"{macro}.clk", new_where)
        if abs(macro_rate - gated_rate) > 0.01 * max(gated_rate, 1.0):
            raise BreakdownError(f"{macro}.clk toggles at {macro_rate:g}/s, its gate's output at {gated_rate:g}/s")
        _, enable_high = lookup(old_activity, f"{macro}.ce_in", old_where)
        predicted = 1.0 - enable_high

        # Savings at the macro
        old_clock_rate, _ = lookup(old_activity, f"{macro}.clk", old_where)
        clock_pin = liberty_clock_energy(arguments.liberty, macro_cell, "clk") * 1e-12 * old_clock_rate
        predicted_saving = clock_pin * predicted
        saving = before["total"] - after["total"] - gate_power["total"]
        totals = [totals[0] + saving, totals[1] + predicted_saving, totals[2] + gate_power["total"]]
        rows.append([gate, f"{100 * closed:.2f}", f"{100 * predicted:.2f}", f"{gate_power['total'] * 1e6:.2f}",
                     f"{saving * 1e3:.3f}", f"{predicted_saving * 1e3:.3f}",
                     f"{(saving - predicted_saving) * 1e3:+.3f}"])
    rows.append(["total", "", "", f"{totals[2] * 1e6:.2f}", f"{totals[0] * 1e3:.3f}", f"{totals[1] * 1e3:.3f}",
                 f"{(totals[0] - totals[1]) * 1e3:+.3f}"])

    print(text_table(header, rows))
    if arguments.rst:
        with open(arguments.rst, "w") as output:
            output.write(rst_table(header, rows) + "\n")
    print(f"{len(gates)} gates")
    print("GATE SHARES PASS")


if __name__ == "__main__":
    main()
