#!/usr/bin/env python3
# ==============================================================================
# peak_window.py : full-rate read window of a block's workload run
# ==============================================================================
"""Reads a block workload run's log for its power window and the trace of its
AXI read and beam bus ports, and finds the last tile's first load inside the
window: from its first read beat to its last. Prints the ends of that stretch
in ns, its read beats per cycle and its beam bus toggle share.

Exits 1 on a missing figure or file, an unparsed trace line, a load that
can't be found, or a stretch in which a read beat is missing at any edge."""

import argparse
import math
import re
import sys

BEAM_BITS = 528
TILE_MASK = 0x7


def fail(message):
    print(f"PEAK WINDOW FAIL: {message}")
    sys.exit(1)


def figure(log_text, name):
    found = re.findall(rf"^FIGURE {re.escape(name)} (\S+)$", log_text, re.M)
    if len(found) != 1:
        fail(f"{len(found)} lines of FIGURE {name} in the log")
    return float(found[0])


def read_trace(path, period_ns):
    """Edges of the run: rising edge time, read request ID or None, read beat
    ID or None, and beam bits changed."""
    edges = []
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            parts = line.split()
            if len(parts) != 6:
                fail(f"trace line {number} unparsed: {line.rstrip()!r}")
            try:
                time_ns = float(parts[0]) - period_ns / 2.0
                request, request_id, beat, beat_id, toggles = (int(part) for part in parts[1:])
            except ValueError:
                fail(f"trace line {number} unparsed: {line.rstrip()!r}")
            if request not in (0, 1) or beat not in (0, 1) or not 0 <= request_id < 16 \
                    or not 0 <= beat_id < 16 or not 0 <= toggles <= BEAM_BITS:
                fail(f"trace line {number} out of range: {line.rstrip()!r}")
            edges.append((time_ns, request_id if request else None, beat_id if beat else None, toggles))
    if not edges:
        fail(f"{path} holds no edge")
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    args = parser.parse_args()

    try:
        log_text = open(args.log).read()
        edges = read_trace(args.trace, args.period_ns)
    except OSError as error:
        fail(str(error))

    # Bench window: the last tile's first read request to the first result
    window_from = figure(log_text, "peak_from_ns")
    window_to = figure(log_text, "peak_to_ns")

    # The last tile to start its first load is the one whose first read
    # request comes last, and the bench prints that time in whole ns
    first_request = {}
    for time_ns, request, _, _ in edges:
        if request is not None:
            first_request.setdefault(request & TILE_MASK, time_ns)
    if len(first_request) != 8:
        fail(f"read requests of {len(first_request)} tiles in the run, not 8")
    tile = max(first_request, key=first_request.get)
    if abs(first_request[tile] - window_from) > args.period_ns + 1.0:
        fail(f"tile {tile} requests its first read at {first_request[tile]:.4f} ns, "
             f"away from peak_from_ns {window_from:.0f}")

    # The tile's beats up to the first result belong to its first load
    beats = [index for index, (time_ns, _, beat, _) in enumerate(edges)
             if beat is not None and beat & TILE_MASK == tile and window_from < time_ns <= window_to]
    if not beats:
        fail(f"no read beat of tile {tile} inside the bench window")
    first, last = beats[0], beats[-1]
    stretch = edges[first:last + 1]
    taken = sum(1 for _, _, beat, _ in stretch if beat is not None)
    own = len(beats)
    toggles = sum(changed for _, _, _, changed in stretch)
    rate = taken / len(stretch)
    start_ns = edges[first][0] - args.period_ns / 2.0
    end_ns = edges[last][0] + args.period_ns / 2.0

    print(f"bench window {window_from:.0f} to {window_to:.0f} ns; tile {tile} loads last, "
          f"{own} beats of its own, {taken} beats over {len(stretch)} edges "
          f"from {edges[first][0]:.4f} to {edges[last][0]:.4f} ns")
    print(f"FIGURE peak_load_from_ns {start_ns:.4f}")
    print(f"FIGURE peak_load_to_ns {end_ns:.4f}")
    print(f"FIGURE peak_load_cycles {len(stretch)}")
    print(f"FIGURE peak_load_read_beats_per_cycle {rate:.4f}")
    print(f"FIGURE peak_load_beam_toggle_pct {100.0 * toggles / (BEAM_BITS * len(stretch)):.2f}")
    if taken != len(stretch) or own != taken:
        fail(f"{len(stretch) - taken} edges without a read beat and {taken - own} beats of other tiles in the stretch")
    print("PEAK WINDOW PASS")


if __name__ == "__main__":
    main()
