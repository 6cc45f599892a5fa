#!/usr/bin/env python3
# ==============================================================================
# bank_rates.py : bank read rates over a workload run's power window
# ==============================================================================
"""Read a workload run's log for its power window and the bank read trace of
the same run, and print the share of edges at which every bank read and the
share of bank-cycles that read. Exits 1 on a missing figure or file, an
unparsed trace line or an empty window."""

import argparse
import re
import sys


def fail(message):
    print(f"RATES FAIL: {message}")
    sys.exit(1)


def figure(log_text, name):
    found = re.findall(rf"^FIGURE {re.escape(name)} (\S+)$", log_text, re.M)
    if len(found) != 1:
        fail(f"{len(found)} lines of FIGURE {name} in the log")
    return float(found[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--banks", type=int, required=True)
    parser.add_argument("--from-figure", required=True)
    parser.add_argument("--to-figure", required=True)
    parser.add_argument("--period-ns", type=float, default=1.0)
    parser.add_argument("--prefix", required=True)
    args = parser.parse_args()

    try:
        log_text = open(args.log).read()
        trace_lines = open(args.trace).read().splitlines()
    except OSError as error:
        fail(str(error))

    window_from = figure(log_text, args.from_figure)
    window_to = figure(log_text, args.to_figure)
    edges = round((window_to - window_from) / args.period_ns)
    if edges <= 0:
        fail(f"empty window from {window_from} to {window_to} ns")

    # Trace times are the falling edge after each rising edge
    half = args.period_ns / 2.0
    reads = 0
    full_edges = 0
    for number, line in enumerate(trace_lines, 1):
        parts = line.split()
        if len(parts) != 2:
            fail(f"trace line {number} unparsed: {line!r}")
        try:
            time_ns = float(parts[0]) - half
            count = int(parts[1])
        except ValueError:
            fail(f"trace line {number} unparsed: {line!r}")
        if count < 0 or count > args.banks:
            fail(f"trace line {number} counts {count} reads of {args.banks} banks")
        if window_from < time_ns <= window_to:
            reads += count
            if count == args.banks:
                full_edges += 1

    print(f"window {window_from:.0f} to {window_to:.0f} ns, {edges} edges, {args.banks} banks, "
          f"{reads} bank reads, {full_edges} edges with every bank reading")
    print(f"FIGURE {args.prefix}_all_banks_read_pct {100.0 * full_edges / edges:.2f}")
    print(f"FIGURE {args.prefix}_bank_reads_pct {100.0 * reads / (args.banks * edges):.2f}")
    print("RATES PASS")


if __name__ == "__main__":
    main()
