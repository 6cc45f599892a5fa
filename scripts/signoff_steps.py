#!/usr/bin/env python3
# ==============================================================================
# signoff_steps.py : every level to GDS, sign-off runs and own checks
# ==============================================================================
"""Runs the steps of make signoff side by side within a thread budget.

A step starts once the steps that it needs have passed and its threads fit in
what is free. A step whose input failed is not run and counts as failed.
"""

import argparse
import os
import subprocess
import sys
import time

# ------------------------------------------------------------------------------
# Thread counts
# ------------------------------------------------------------------------------

BUILD = 6        # layout stages, views, synthesis
TILE = 4         # a tile's sign-off run
TOP = 6          # a block's sign-off run or DRC run
CHECK = 2        # own checks

# Two block-level sign-off runs beside a tile's were seen at 39 GB of the 48,
# so at most two block-level runs go at once
HEAVY_AT_ONCE = 2


def make(target, threads=BUILD):
    return ["make", f"THREADS={threads}", target]


def signoff(config, out, threads, *extra, record=False):
    command = ["signoff", "run", f"signoff/{config}.toml", "-j", str(threads)]
    if record:
        command.append("--record")
    return command + list(extra) + ["--out", f"build/signoff/{out}"]


# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

def steps(record, tile_lp_seeds, eco_seeds):
    table = []

    def step(name, command, needs=(), threads=BUILD, heavy=False):
        table.append({"name": name, "command": command, "needs": list(needs),
                      "threads": threads, "heavy": heavy})

    def whole(name, config, needs, threads, heavy):
        step(name, signoff(config, config, threads, record=record), needs, threads, heavy)

    # Patched trees, made once before anything reads them
    step("eco_tree", make("eco-tree", 1), threads=1)
    step("lp_tree", make("lp-tree", 1), ["eco_tree"], threads=1)
    step("metal_tree", make("metal-tree", 1), ["lp_tree"], threads=1)

    # Layout, first along the chain that the metal-only level ends. A level
    # waits for the views of the level that it starts from, so that no two
    # steps make the same file.
    step("tile_gds", make("gds-ste_tile"))
    step("tile_views", make("handoff-ste_tile"), ["tile_gds"])
    step("top_gds", make("gds-ste_trk"), ["tile_views"])
    step("top_views", make("handoff-ste_trk"), ["top_gds"])
    step("eco_synthesis", make("synth-ste_trk_eco"), ["eco_tree", "tile_views"])
    step("eco_gds", make("gds-ste_trk_eco"), ["eco_synthesis", "top_views"])
    step("eco_views", make("handoff-ste_trk_eco"), ["eco_gds"])
    step("tile_lp_gds", make("gds-ste_tile_lp"), ["lp_tree"])
    step("tile_lp_views", make("handoff-ste_tile_lp"), ["tile_lp_gds"])
    step("lp_block_gds", make("gds-ste_trk_lp"), ["eco_views", "tile_lp_views", "tile_views"])
    step("lp_block_views", make("handoff-ste_trk_lp"), ["lp_block_gds"])
    step("lp_block_synthesis", make("synth-ste_trk_lp"), ["lp_tree", "tile_lp_views"])
    step("tile_spare_gds", make("gds-ste_tile_spare"), ["tile_lp_views"])
    step("tile_spare_views", make("handoff-ste_tile_spare"), ["tile_spare_gds"])
    step("spare_block_gds", make("gds-ste_trk_spare"), ["lp_block_views", "tile_spare_views"])
    step("spare_block_views", make("handoff-ste_trk_spare"), ["spare_block_gds"])
    step("metal_synthesis", make("synth-ste_trk_metal"), ["metal_tree", "tile_spare_views"])
    step("metal_gds", make("gds-ste_trk_metal"), ["spare_block_views", "metal_synthesis"])
    step("metal_views", make("handoff-ste_trk_metal"), ["metal_gds"])

    # Equivalence of the tiles' flows, and the low-power tile's views against
    # release 1.0's before the block binds them
    step("tile_equivalence", make("equivalence-ste_tile", CHECK), ["tile_gds"], CHECK)
    step("top_equivalence", make("equivalence-ste_trk", CHECK), ["top_gds"], CHECK)
    step("tile_lp_equivalence", make("equivalence-ste_tile_lp", CHECK), ["tile_lp_gds"], CHECK)
    step("tile_lp_view_check", make("view-check-ste_tile_lp", CHECK), ["tile_lp_views", "tile_views"], CHECK)

    # Whole sign-off of every level; a block's run reads its tile's report
    whole("signoff_tile", "ste_tile", ["tile_views"], TILE, False)
    whole("signoff_tile_lp", "ste_tile_lp", ["tile_lp_views"], TILE, False)
    whole("signoff_tile_spare", "ste_tile_spare", ["tile_spare_views"], TILE, False)
    whole("signoff_metal", "ste_trk_metal", ["metal_views", "metal_synthesis", "signoff_tile_spare"], TOP, True)
    whole("signoff_spare_block", "ste_trk_spare", ["spare_block_views", "lp_block_synthesis", "signoff_tile_spare"],
          TOP, True)
    whole("signoff_lp_block", "ste_trk_lp", ["lp_block_views", "lp_block_synthesis", "signoff_tile_lp"], TOP, True)
    whole("signoff_eco", "ste_trk_eco", ["eco_views", "signoff_tile"], TOP, True)
    whole("signoff_top", "ste_trk", ["top_views", "signoff_tile"], TOP, True)

    # DRC alone on other samples of windows: one for each level of change 3,
    # and any asked for at the levels before
    def seeded(name, config, needs, threads, heavy, seed):
        step(f"{name}_drc_seed{seed}",
             signoff(config, f"{config}_drc_seed{seed}", threads, "--only", "drc", "--seed", str(seed)),
             needs, threads, heavy)

    seeded("signoff_metal", "ste_trk_metal", ["metal_views", "signoff_tile_spare"], TOP, True, 1)
    seeded("signoff_spare_block", "ste_trk_spare", ["spare_block_views", "signoff_tile_spare"], TOP, True, 1)
    seeded("signoff_tile_spare", "ste_tile_spare", ["tile_spare_views"], TILE, False, 1)
    for seed in tile_lp_seeds:
        seeded("signoff_tile_lp", "ste_tile_lp", ["tile_lp_views"], TILE, False, seed)
    for seed in eco_seeds:
        seeded("signoff_eco", "ste_trk_eco", ["eco_views", "signoff_tile"], TOP, True, seed)

    # Own checks on the final netlists
    def check(name, target, needs):
        step(name, make(target, CHECK), list(needs) + ["check_models"], CHECK)

    # The cell models' run-time copies, which every check reads
    step("check_models", make("check-models", 1), threads=1)

    levels = {
        "tile": ("ste_tile", ["tile_views", "signoff_tile"]),
        "top": ("ste_trk", ["top_views", "signoff_top"]),
        "eco": ("ste_trk_eco", ["eco_views", "signoff_eco"]),
        "tile_lp": ("ste_tile_lp", ["tile_lp_views", "signoff_tile_lp"]),
        "lp_block": ("ste_trk_lp", ["lp_block_views", "signoff_lp_block"]),
        "tile_spare": ("ste_tile_spare", ["tile_spare_views", "signoff_tile_spare"]),
        "spare_block": ("ste_trk_spare", ["spare_block_views", "signoff_spare_block"]),
        "metal": ("ste_trk_metal", ["metal_views", "metal_tree", "signoff_metal"]),
    }
    tiles = ["tile", "tile_lp", "tile_spare"]
    blocks = ["top", "eco", "lp_block", "spare_block", "metal"]
    # A block's scan check runs its tile's again first, so the block's waits
    # for every other check that runs the same tile's
    scan_before = {"top": ["scan_tile"], "eco": ["scan_tile", "scan_top"], "lp_block": ["scan_tile_lp"],
                   "spare_block": ["scan_tile_spare"], "metal": ["scan_tile_spare", "scan_spare_block"]}
    for short in tiles + blocks:
        level, needs = levels[short]
        check(f"scan_{short}", f"scan-{level}", needs + scan_before.get(short, []))
        check(f"xprop_{short}", f"xprop-{level}", ["lp_tree", "metal_tree"])
        if short != "tile":
            check(f"xprop_netlist_{short}", f"xprop-netlist-{level}", needs)
        if short in blocks:
            check(f"clamp_{short}", f"clamp-{level}", needs)
            check(f"upf_{short}", f"upf-{level}", needs + ["metal_tree"])
        flat = {"top": "timing-flat"}.get(short, f"timing-flat-{level}")
        if short in blocks:
            check(f"flat_timing_{short}", flat, needs)
        check(f"view_ports_{short}", f"view-ports-{level}", needs)
        check(f"level_report_{short}", f"level-report-{level}", needs)
        check(f"drc_pins_{short}", f"drc-pins-{level}", needs)
    check("rates_tile", "rates-ste_tile", ["tile_views"])
    check("rates_top", "rates-ste_trk", ["top_views"])
    for seed in eco_seeds:
        check(f"drc_pins_eco_seed{seed}", f"drc-pins-ste_trk_eco-seed{seed}", [f"signoff_eco_drc_seed{seed}"])
    for seed in tile_lp_seeds:
        check(f"drc_pins_tile_lp_seed{seed}", f"drc-pins-ste_tile_lp-seed{seed}", [f"signoff_tile_lp_drc_seed{seed}"])
    for short, level in (("tile_spare", "ste_tile_spare"), ("spare_block", "ste_trk_spare"), ("metal", "ste_trk_metal")):
        check(f"drc_pins_{short}_seed1", f"drc-pins-{level}-seed1", [f"signoff_{short}_drc_seed1"])
        check(f"reach_{short}", f"reach-{level}", levels[short][1])
        check(f"reach_selftest_{short}", f"reach-selftest-{level}", levels[short][1])
    return table


# ------------------------------------------------------------------------------
# Scheduler
# ------------------------------------------------------------------------------

def run(table, budget, logs, results):
    pending = {step["name"]: step for step in table}
    order = [step["name"] for step in table]
    running = {}
    verdicts = {}
    started_all = time.time()

    def finish(name, verdict, seconds, note=""):
        verdicts[name] = verdict
        with open(results, "a") as handle:
            handle.write(f"{verdict} {name}\n")
        line = f"{verdict}  {name}  ({seconds} s)"
        if note:
            line += "\n" + note
        print(line, flush=True)

    while pending or running:
        # Steps whose inputs failed are not run
        for name in list(order):
            if name not in pending:
                continue
            failed = [need for need in pending[name]["needs"] if verdicts.get(need) == "FAIL"]
            unknown = [need for need in pending[name]["needs"] if need not in pending and need not in running
                       and need not in verdicts]
            if failed or unknown:
                del pending[name]
                reason = ", ".join(failed) if failed else "no step " + ", ".join(unknown)
                with open(os.path.join(logs, f"{name}.log"), "w") as handle:
                    handle.write(f"not run: its input failed ({reason})\n")
                finish(name, "FAIL", 0, f"      not run: its input failed ({reason})")

        used = sum(job["threads"] for job in running.values())
        heavy = sum(1 for job in running.values() if job["heavy"])
        for name in list(order):
            if name not in pending:
                continue
            step = pending[name]
            if any(verdicts.get(need) != "PASS" for need in step["needs"]):
                continue
            if used + step["threads"] > budget and running:
                continue
            if step["heavy"] and heavy >= HEAVY_AT_ONCE:
                continue
            log = open(os.path.join(logs, f"{name}.log"), "w")
            process = subprocess.Popen(step["command"], stdout=log, stderr=subprocess.STDOUT)
            running[name] = {"process": process, "log": log, "started": time.time(),
                             "threads": step["threads"], "heavy": step["heavy"]}
            del pending[name]
            used += step["threads"]
            heavy += step["heavy"]
            print(f"start {name}: {' '.join(step['command'])}", flush=True)

        time.sleep(5)
        for name in list(running):
            job = running[name]
            status = job["process"].poll()
            if status is None:
                continue
            job["log"].close()
            seconds = int(time.time() - job["started"])
            del running[name]
            if status == 0:
                finish(name, "PASS", seconds)
            else:
                with open(os.path.join(logs, f"{name}.log")) as handle:
                    tail = handle.readlines()[-15:]
                finish(name, "FAIL", seconds, "".join("      " + line for line in tail).rstrip())

    return verdicts, int(time.time() - started_all)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=15)
    parser.add_argument("--record", action="store_true")
    parser.add_argument("--tile-lp-seeds", default="")
    parser.add_argument("--eco-seeds", default="")
    parser.add_argument("--list", action="store_true", help="print the steps and their inputs, run nothing")
    args = parser.parse_args()

    table = steps(args.record, args.tile_lp_seeds.split(), args.eco_seeds.split())
    if args.list:
        for step in table:
            print(f"{step['name']:32} {step['threads']:2} {'heavy' if step['heavy'] else '     '} "
                  f"needs {' '.join(step['needs']) or '-'}")
        return 0

    logs = "build/signoff_steps"
    os.makedirs(logs, exist_ok=True)
    results = os.path.join(logs, "results")
    open(results, "w").close()
    verdicts, seconds = run(table, args.threads, logs, results)

    for step in table:
        if step["name"].startswith("signoff_") and "_drc_seed" not in step["name"]:
            verdict = "no verdict"
            path = os.path.join(logs, f"{step['name']}.log")
            if os.path.exists(path):
                lines = [line.strip() for line in open(path) if line.startswith("SIGNOFF")]
                verdict = lines[-1] if lines else verdict
            print(f"{step['name']}: {verdict}")
    failed = [name for name, verdict in verdicts.items() if verdict != "PASS"]
    if failed:
        print("failed steps: " + " ".join(failed))
    print(f"signoff: {len(verdicts) - len(failed)} passed, {len(failed)} failed, {seconds // 60} min")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
