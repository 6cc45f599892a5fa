#!/usr/bin/env python3
# ==============================================================================
# signoff_steps.py : every level to GDS, sign-off runs and own checks
# ==============================================================================
"""Runs the steps of make signoff, signoff-earlier or signoff-seeds side by
side within a thread budget.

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

BUILD = 6        # layout stages, views, synthesis: the count that make fixes
TILE = 4         # a tile's sign-off run
TOP = 6          # a block's sign-off run or DRC run
CHECK = 2        # own checks
PROOF = 4        # an equivalence proof, whose job asks for 4

# Two block-level sign-off runs beside a tile's were seen at 39 GB of the 48,
# so at most two block-level runs go at once
HEAVY_AT_ONCE = 2

# Minutes that a step took in release 1.3's closing run, for the plan that
# --list prints; a block's whole run took 71 to 92 minutes beside another.
# The derivative's (tile to GDS 6, block 25, whole runs 35 and 120) are
# estimates until its closing run measures them.
MINUTES = {"build": 1, "check": 3, "proof": 5, "tile": 25, "top": 85, "w256_tile": 35, "w256_top": 120}

LOGS = {"signoff": "build/signoff_steps", "earlier": "build/signoff_steps_earlier",
        "seeds": "build/signoff_steps_seeds"}


def make(target, threads=None):
    command = ["make", target]
    if threads:
        command[1:1] = [f"THREADS={threads}", f"SIMULATION_THREADS={threads}"]
    return command


def signoff(config, out, threads, *extra, record=False):
    command = ["signoff", "run", f"signoff/{config}.toml", "-j", str(threads)]
    if record:
        command.append("--record")
    return command + list(extra) + ["--out", f"build/signoff/{out}"]


# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

# Own checks of every level: short name, level, tile or block, and the level
# that its scan check runs first
LEVELS = {
    "tile": ("ste_tile", "tile"),
    "top": ("ste_trk", "block"),
    "eco": ("ste_trk_eco", "block"),
    "tile_lp": ("ste_tile_lp", "tile"),
    "lp_block": ("ste_trk_lp", "block"),
    "tile_spare": ("ste_tile_spare", "tile"),
    "spare_block": ("ste_trk_spare", "block"),
    "metal": ("ste_trk_metal", "block"),
    "tile_1100": ("ste_tile_1100", "tile"),
    "trk_1100": ("ste_trk_1100", "block"),
    "tile_w256": ("ste_tile_w256", "tile"),
    "trk_w256": ("ste_trk_w256", "block"),
}
# The earlier levels, whose whole sign-off is make signoff-earlier's, and the
# levels that make signoff signs off: the 1.0 GHz and 1.1 GHz pairs with the
# statement's memories and the derivative on the 64x256 SRAM
EARLIER = ["tile", "top", "eco", "tile_lp", "lp_block", "spare_block"]
TODAY = ["tile_spare", "metal", "tile_1100", "trk_1100", "tile_w256", "trk_w256"]
SPARES = ["tile_spare", "spare_block", "metal", "tile_1100", "trk_1100", "tile_w256", "trk_w256"]
SLVT_COUNTED = ["tile_1100", "trk_1100", "tile_w256", "trk_w256"]
W256 = ["tile_w256", "trk_w256"]


def steps(record, tile_lp_seeds, eco_seeds):
    """Every step of every set; a step's sets name the targets that run it,
    and the steps it needs are pulled in with it."""
    table = []

    def step(name, command, needs=(), threads=BUILD, heavy=False, sets=(), minutes=None, keep=None, rank=1):
        table.append({"name": name, "command": command, "needs": list(dict.fromkeys(needs)), "threads": threads,
                      "heavy": heavy, "sets": set(sets), "minutes": minutes or MINUTES["build"], "keep": keep,
                      "rank": rank})

    # Patched trees, made once before anything reads them
    step("eco_tree", make("eco-tree", 1), threads=1, rank=0)
    step("lp_tree", make("lp-tree", 1), ["eco_tree"], threads=1, rank=0)
    step("metal_tree", make("metal-tree", 1), ["lp_tree"], threads=1, rank=0)
    step("w256_tree", make("w256-tree", 1), ["metal_tree"], threads=1, rank=0)

    # Every level to GDS and views: the derivative first, since its block's
    # run ends last, then the low-power and spare tiles, whose run the metal
    # level's reads, the 1.1 GHz tile, the chain of blocks to the metal level,
    # whose final layout gives the 1.1 GHz block its pins, and that block. A
    # level waits for the views of the level that it starts from or binds, so
    # that no two steps make the same file.
    step("tile_w256_gds", make("gds-ste_tile_w256"), ["w256_tree"], minutes=6)
    step("tile_w256_views", make("handoff-ste_tile_w256"), ["tile_w256_gds"])
    step("trk_w256_synthesis", make("synth-ste_trk_w256"), ["w256_tree", "tile_w256_views"], minutes=2)
    step("trk_w256_gds", make("gds-ste_trk_w256"), ["trk_w256_synthesis", "tile_w256_views"], minutes=25)
    step("trk_w256_views", make("handoff-ste_trk_w256"), ["trk_w256_gds"])
    step("tile_lp_gds", make("gds-ste_tile_lp"), ["lp_tree"], minutes=2)
    step("tile_lp_views", make("handoff-ste_tile_lp"), ["tile_lp_gds"])
    step("tile_spare_gds", make("gds-ste_tile_spare"), ["tile_lp_views"])
    step("tile_spare_views", make("handoff-ste_tile_spare"), ["tile_spare_gds"])
    step("tile_1100_gds", make("gds-ste_tile_1100"), ["metal_tree"], minutes=4)
    step("tile_1100_views", make("handoff-ste_tile_1100"), ["tile_1100_gds"])
    step("trk_1100_synthesis", make("synth-ste_trk_1100"), ["metal_tree", "tile_1100_views"], minutes=2)
    step("tile_gds", make("gds-ste_tile"), minutes=2)
    step("tile_views", make("handoff-ste_tile"), ["tile_gds"])
    step("top_gds", make("gds-ste_trk"), ["tile_views"], minutes=17)
    step("top_views", make("handoff-ste_trk"), ["top_gds"])
    step("eco_synthesis", make("synth-ste_trk_eco"), ["eco_tree", "tile_views"], minutes=2)
    step("eco_gds", make("gds-ste_trk_eco"), ["eco_synthesis", "top_views"], minutes=4)
    step("eco_views", make("handoff-ste_trk_eco"), ["eco_gds"])
    step("lp_block_gds", make("gds-ste_trk_lp"), ["eco_views", "tile_lp_views", "tile_views"], minutes=3)
    step("lp_block_views", make("handoff-ste_trk_lp"), ["lp_block_gds"])
    step("lp_block_synthesis", make("synth-ste_trk_lp"), ["lp_tree", "tile_lp_views"], minutes=2)
    step("spare_block_gds", make("gds-ste_trk_spare"), ["lp_block_views", "tile_spare_views"], minutes=3)
    step("spare_block_views", make("handoff-ste_trk_spare"), ["spare_block_gds"])
    step("metal_synthesis", make("synth-ste_trk_metal"), ["metal_tree", "tile_spare_views"], minutes=2)
    step("metal_gds", make("gds-ste_trk_metal"), ["spare_block_views", "metal_synthesis"], minutes=4)
    step("metal_views", make("handoff-ste_trk_metal"), ["metal_gds"])
    # The grade block takes its pins from the metal-only level's final layout
    step("trk_1100_gds", make("gds-ste_trk_1100"), ["trk_1100_synthesis", "tile_1100_views", "metal_views"],
         minutes=21)
    step("trk_1100_views", make("handoff-ste_trk_1100"), ["trk_1100_gds"])

    # Each earlier level's final DEF and netlist against the checksum list;
    # the blocks that take the power request patch and the derivative's
    # levels are not in it
    for short in EARLIER + ["tile_spare", "tile_1100"]:
        step(f"checksums_{short}", make(f"checksums-{LEVELS[short][0]}", 1), [f"{short}_views"], 1,
             sets=["signoff", "earlier"] if short in EARLIER else ["signoff"], rank=2)

    # Equivalence of the flows' placed netlists, and the low-power tile's
    # views against release 1.0's before the block binds them
    def proof(name, level, needs, sets):
        step(name, make(f"equivalence-{level}", PROOF), needs, PROOF, sets=sets, minutes=MINUTES["proof"], rank=2)

    proof("tile_equivalence", "ste_tile", ["tile_gds"], ["earlier"])
    proof("top_equivalence", "ste_trk", ["top_gds"], ["earlier"])
    proof("tile_lp_equivalence", "ste_tile_lp", ["tile_lp_gds"], ["earlier"])
    proof("tile_1100_equivalence", "ste_tile_1100", ["tile_1100_gds"], ["signoff"])
    proof("trk_1100_equivalence", "ste_trk_1100", ["trk_1100_gds"], ["signoff"])
    proof("tile_w256_equivalence", "ste_tile_w256", ["tile_w256_gds"], ["signoff"])
    proof("trk_w256_equivalence", "ste_trk_w256", ["trk_w256_gds"], ["signoff"])
    step("tile_lp_view_check", make("view-check-ste_tile_lp", CHECK), ["tile_lp_views", "tile_views"], CHECK,
         sets=["earlier"], minutes=MINUTES["check"], rank=2)

    # Whole sign-off runs. A block's run reads its tile's report, and a grade
    # level's run reads the 1.3 level that its [frozen] table starts from.
    # Another set that needs a run keeps its report when there is one.
    def minutes(short, kind):
        prefix = "w256_" if short in W256 else ""
        return MINUTES[prefix + ("top" if kind == "block" else "tile")]

    # A tile's run goes ahead of the builds, since its block's run reads its
    # report
    def whole(short, needs, sets):
        level, kind = LEVELS[short]
        threads = TOP if kind == "block" else TILE
        step(f"signoff_{short}", signoff(level, level, threads, record=record), needs, threads,
             heavy=kind == "block", sets=sets, minutes=minutes(short, kind),
             keep=f"build/signoff/{level}/report.json", rank=0)

    whole("tile", ["tile_views"], ["earlier"])
    whole("tile_lp", ["tile_lp_views"], ["earlier"])
    whole("tile_spare", ["tile_spare_views"], ["signoff"])
    whole("tile_w256", ["tile_w256_views", "w256_tree"], ["signoff"])
    whole("tile_1100", ["tile_1100_views", "tile_spare_views"], ["signoff"])
    whole("trk_w256", ["trk_w256_views", "trk_w256_synthesis", "signoff_tile_w256"], ["signoff"])
    whole("metal", ["metal_views", "metal_synthesis", "signoff_tile_spare"], ["signoff"])
    whole("trk_1100", ["trk_1100_views", "trk_1100_synthesis", "signoff_tile_1100", "metal_views"], ["signoff"])
    whole("spare_block", ["spare_block_views", "lp_block_synthesis", "signoff_tile_spare"], ["earlier"])
    whole("lp_block", ["lp_block_views", "lp_block_synthesis", "signoff_tile_lp"], ["earlier"])
    whole("eco", ["eco_views", "signoff_tile"], ["earlier"])
    whole("top", ["top_views", "signoff_tile"], ["earlier"])

    # Drop at the peak workload: each tile's power and ir checks over a fill
    # in which every bank reads, then its block's with the tile at that power
    for tile_short, block_short in [("tile_spare", "metal"), ("tile_1100", "trk_1100"), ("tile_w256", "trk_w256")]:
        tile_level = LEVELS[tile_short][0]
        block_level = LEVELS[block_short][0]
        step(f"peak_{tile_short}", signoff(f"peak/{tile_level}", f"{tile_level}_peak", TILE, "--only", "power,ir"),
             [f"{tile_short}_views"], TILE, sets=["signoff"], minutes=MINUTES["check"] * 5, rank=0)
        step(f"peak_{block_short}", signoff(f"peak/{block_level}", f"{block_level}_peak", TOP, "--only", "power,ir"),
             [f"{block_short}_views", f"peak_{tile_short}"], TOP, sets=["signoff"],
             minutes=MINUTES["check"] * 8, rank=0)

    # Own checks on the final netlists
    step("check_models", make("check-models", 1), threads=1, rank=0)

    def check(name, target, needs, sets):
        step(name, make(target, CHECK), list(needs) + ["check_models"], CHECK, sets=sets,
             minutes=MINUTES["check"], rank=2)

    inputs = {short: [f"{short}_views", f"signoff_{short}"] for short in LEVELS}
    for short in ["metal", "trk_1100"]:
        inputs[short].append("metal_tree")
    for short in W256:
        inputs[short].append("w256_tree")
    # A block's scan check runs its tile's again first, so it waits for every
    # other check in the same set that runs the same tile's
    scan_before = {"top": ["scan_tile"], "eco": ["scan_tile", "scan_top"], "lp_block": ["scan_tile_lp"],
                   "metal": ["scan_tile_spare"], "trk_1100": ["scan_tile_1100"], "trk_w256": ["scan_tile_w256"]}
    for short in EARLIER + TODAY:
        level, kind = LEVELS[short]
        sets = ["earlier"] if short in EARLIER else ["signoff"]
        needs = inputs[short]
        check(f"scan_{short}", f"scan-{level}", needs + scan_before.get(short, []), sets)
        check(f"xprop_{short}", f"xprop-{level}", ["lp_tree", "metal_tree"] + (["w256_tree"] if short in W256 else []),
              sets)
        if short != "tile":
            check(f"xprop_netlist_{short}", f"xprop-netlist-{level}", needs, sets)
        if kind == "block":
            check(f"clamp_{short}", f"clamp-{level}", needs, sets)
            check(f"upf_{short}", f"upf-{level}", needs + ["metal_tree"], sets)
            check(f"flat_timing_{short}", "timing-flat" if short == "top" else f"timing-flat-{level}", needs, sets)
        check(f"view_ports_{short}", f"view-ports-{level}", needs, sets)
        check(f"level_report_{short}", f"level-report-{level}", needs, sets)
        check(f"drc_pins_{short}", f"drc-pins-{level}", needs, sets)
        if short in SPARES:
            check(f"reach_{short}", f"reach-{level}", needs, sets)
            check(f"reach_selftest_{short}", f"reach-selftest-{level}", needs, sets)
        if short in SLVT_COUNTED:
            check(f"slvt_share_{short}", f"slvt-share-{level}", needs, sets)
    check("rates_tile", "rates-ste_tile", ["tile_views"], ["earlier"])
    # Peak windows, the kept-on power requests and the bump lattice check
    for block_short in ["metal", "trk_1100", "trk_w256"]:
        check(f"peak_window_{block_short}", f"peak-window-{LEVELS[block_short][0]}", ["metal_tree", "w256_tree"],
              ["signoff"])
    check("power_kept_on", "power-kept-on", ["metal_tree", "w256_tree"], ["signoff"])
    check("bump_lattice_refusal", "bump-lattice-refusal", [], ["signoff"])
    # The derivative's table wrapper runs and the block's AXI budget at placement
    check("tables_w256", "w256-tables", ["w256_tree"], ["signoff"])
    check("axi_budget_trk_w256", "axi-budget-ste_trk_w256", ["trk_w256_gds"], ["signoff"])
    check("rates_top", "rates-ste_trk", ["top_views"], ["earlier"])

    # DRC alone on other samples of windows, with the pin gap check of each:
    # seed 1 at every level of the 1.1 GHz grade and of the derivative, and
    # any asked for before
    def seeded(short, seed):
        level, kind = LEVELS[short]
        threads = TOP if kind == "block" else TILE
        tile = {"eco": "tile", "metal": "tile_spare", "spare_block": "tile_spare", "trk_1100": "tile_1100",
                "trk_w256": "tile_w256"}.get(short)
        needs = [f"{short}_views"] + ([f"signoff_{tile}"] if tile else [])
        name = f"signoff_{short}_drc_seed{seed}"
        step(name, signoff(level, f"{level}_drc_seed{seed}", threads, "--only", "drc", "--seed", str(seed)),
             needs, threads, heavy=kind == "block", sets=["seeds"], minutes=minutes(short, kind), rank=0)
        check(f"drc_pins_{short}_seed{seed}", f"drc-pins-{level}-seed{seed}", [name], ["seeds"])

    for short in ["trk_w256", "trk_1100", "tile_w256", "tile_1100"]:
        seeded(short, 1)
    for seed in tile_lp_seeds:
        seeded("tile_lp", seed)
    for seed in eco_seeds:
        seeded("eco", seed)
    return table


def select(table, chosen):
    """The steps of one set and every step that they need: the trees and the
    sign-off runs first, then the builds, then the checks, since a step that
    is ready starts in this order. A sign-off run that only another set names
    is kept when its report exists."""
    by_name = {step["name"]: step for step in table}
    wanted = set()
    todo = [step["name"] for step in table if chosen in step["sets"]]
    while todo:
        name = todo.pop()
        if name in wanted:
            continue
        wanted.add(name)
        todo.extend(need for need in by_name[name]["needs"] if need in by_name)
    selected = []
    for step in sorted(table, key=lambda step: step["rank"]):
        if step["name"] not in wanted:
            continue
        step = dict(step)
        if chosen not in step["sets"] and step["keep"] and os.path.exists(step["keep"]):
            step["kept"] = step["keep"]
        selected.append(step)
    return selected


# ------------------------------------------------------------------------------
# Scheduler
# ------------------------------------------------------------------------------

def unrunnable(pending, order, running, verdicts):
    """Pending steps whose inputs failed or do not exist, with the reason."""
    found = []
    for name in order:
        if name not in pending:
            continue
        failed = [need for need in pending[name]["needs"] if verdicts.get(need) == "FAIL"]
        unknown = [need for need in pending[name]["needs"] if need not in pending and need not in running
                   and need not in verdicts]
        if failed or unknown:
            found.append((name, ", ".join(failed) if failed else "no step " + ", ".join(unknown)))
    return found


def startable(pending, order, running, verdicts, budget):
    """Pending steps whose inputs passed and whose threads fit, in order."""
    used = sum(job["threads"] for job in running.values())
    heavy = sum(1 for job in running.values() if job["heavy"])
    chosen = []
    for name in order:
        if name not in pending:
            continue
        step = pending[name]
        if any(verdicts.get(need) != "PASS" for need in step["needs"]):
            continue
        if step.get("kept"):
            chosen.append(name)
            continue
        if used + step["threads"] > budget and (running or chosen):
            continue
        if step["heavy"] and heavy >= HEAVY_AT_ONCE:
            continue
        chosen.append(name)
        used += step["threads"]
        heavy += step["heavy"]
    return chosen


def plan(table, budget):
    """Start and end minute of each step if every step takes its estimate
    and passes."""
    pending = {step["name"]: step for step in table}
    order = [step["name"] for step in table]
    running = {}
    verdicts = {}
    times = {}
    now = 0
    while pending or running:
        for name in startable(pending, order, running, verdicts, budget):
            step = pending.pop(name)
            minutes = 0 if step.get("kept") else step["minutes"]
            running[name] = {"threads": step["threads"], "heavy": step["heavy"], "end": now + minutes}
            times[name] = [now, now + minutes]
        for name, reason in unrunnable(pending, order, running, verdicts):
            del pending[name]
            times[name] = [now, now]
        if not running:
            break
        now = min(job["end"] for job in running.values())
        for name in [name for name, job in running.items() if job["end"] == now]:
            del running[name]
            verdicts[name] = "PASS"
    return times, now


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
        for name, reason in unrunnable(pending, order, running, verdicts):
            del pending[name]
            with open(os.path.join(logs, f"{name}.log"), "w") as handle:
                handle.write(f"not run: its input failed ({reason})\n")
            finish(name, "FAIL", 0, f"      not run: its input failed ({reason})")

        for name in startable(pending, order, running, verdicts, budget):
            step = pending.pop(name)
            if step.get("kept"):
                with open(os.path.join(logs, f"{name}.log"), "w") as handle:
                    handle.write(f"not run: kept {step['kept']} of an earlier run\n")
                finish(name, "PASS", 0, f"      not run: kept {step['kept']} of an earlier run")
                continue
            log = open(os.path.join(logs, f"{name}.log"), "w")
            process = subprocess.Popen(step["command"], stdout=log, stderr=subprocess.STDOUT)
            running[name] = {"process": process, "log": log, "started": time.time(),
                             "threads": step["threads"], "heavy": step["heavy"]}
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
    parser.add_argument("--set", choices=sorted(LOGS), default="signoff",
                        help="signoff: every level to GDS and the sign-off of the 1.0 GHz pair and the "
                             "derivative; earlier: that of the six earlier levels and the 1.1 GHz grade; "
                             "seeds: the seeded DRC runs")
    parser.add_argument("--threads", type=int, default=15)
    parser.add_argument("--record", action="store_true")
    parser.add_argument("--tile-lp-seeds", default="")
    parser.add_argument("--eco-seeds", default="")
    parser.add_argument("--list", action="store_true",
                        help="print the steps, their inputs and a plan from the estimates, run nothing")
    args = parser.parse_args()

    table = select(steps(args.record, args.tile_lp_seeds.split(), args.eco_seeds.split()), args.set)
    if args.list:
        times, total = plan(table, args.threads)
        print(f"{'step':32} {'thr':>3} {'':5} {'start':>5} {'end':>5}  needs")
        for step in table:
            start, end = times[step["name"]]
            flag = "kept" if step.get("kept") else "heavy" if step["heavy"] else ""
            print(f"{step['name']:32} {step['threads']:3} {flag:5} {start:5} {end:5}  "
                  f"{' '.join(step['needs']) or '-'}")
        print(f"{args.set}: {len(table)} steps, about {total // 60} h {total % 60:02d} min at {args.threads} threads "
              f"if every step takes its estimate")
        return 0

    logs = LOGS[args.set]
    os.makedirs(logs, exist_ok=True)
    results = os.path.join(logs, "results")
    open(results, "w").close()
    verdicts, seconds = run(table, args.threads, logs, results)

    for step in table:
        if step["name"].startswith("signoff_") and "_drc_seed" not in step["name"] and not step.get("kept"):
            verdict = "no verdict"
            path = os.path.join(logs, f"{step['name']}.log")
            if os.path.exists(path):
                lines = [line.strip() for line in open(path) if line.startswith("SIGNOFF")]
                verdict = lines[-1] if lines else verdict
            print(f"{step['name']}: {verdict}")
    failed = [name for name, verdict in verdicts.items() if verdict != "PASS"]
    if failed:
        print("failed steps: " + " ".join(failed))
    print(f"{args.set}: {len(verdicts) - len(failed)} passed, {len(failed)} failed, {seconds // 60} min")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
