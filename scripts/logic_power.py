#!/usr/bin/env python3
# ==============================================================================
# logic_power.py : tile power less the macro estimates, against a bound
# ==============================================================================
"""Logic and clock power of a level: the sign-off power figure less the
specification's macro estimates, which the power run adds to every SRAM
instance whatever it does.  Sign-off's own macro_power_mw also holds the
SRAMs' Liberty power, which the gated SRAM clocks change, so it cannot stand
in for the estimates."""

import argparse
import csv
import json
import sys
import tomllib


def fail(message):
    print(f"LOGIC POWER FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder of the level")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--max-mw", type=float, required=True)
    arguments = parser.parse_args()

    try:
        figures = json.load(open(f"{arguments.run}/report.json"))["figures"]
        power_mw = float(figures["power_mw"])
        window_ns = float(figures["workload_ns"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"no power figures in {arguments.run}/report.json ({error})")

    try:
        estimates = tomllib.load(open(arguments.config, "rb"))["power"]["macro_mw"]
    except (OSError, KeyError) as error:
        fail(f"no [power] macro_mw in {arguments.config} ({error})")

    counts = {name: 0 for name in estimates}
    try:
        with open(f"{arguments.run}/power/instances.tsv") as table:
            for row in csv.DictReader(table, delimiter="\t"):
                if row["cell"] in counts:
                    counts[row["cell"]] += 1
    except (OSError, KeyError) as error:
        fail(f"no instance table in {arguments.run}/power ({error})")

    estimate_mw = 0.0
    for name, each_mw in estimates.items():
        if not counts[name]:
            fail(f"no instance of {name} in the power run")
        estimate_mw += counts[name] * float(each_mw)
        print(f"estimate  {name:20s} {counts[name]:3d} x {float(each_mw):5.2f} mW")

    logic_mw = power_mw - estimate_mw
    print(f"power     {power_mw:8.2f} mW over {window_ns:.0f} ns")
    print(f"estimates {estimate_mw:8.2f} mW")
    print(f"logic     {logic_mw:8.2f} mW, bound {arguments.max_mw:.2f} mW")
    if logic_mw > arguments.max_mw:
        fail(f"{logic_mw:.2f} mW over {arguments.max_mw:.2f} mW")
    print("LOGIC POWER PASS")


if __name__ == "__main__":
    main()
