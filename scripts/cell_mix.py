#!/usr/bin/env python3
# ==============================================================================
# cell_mix.py : cell counts, units and threshold mix of a level
# ==============================================================================
"""Counts the cells of a flat netlist or a DEF, by unit and by threshold flavour,
or with --level the cells of several levels and their copies against the plan.
Spare cells and their tie cells (instances spare_*) are counted apart, and no
figure held against the plan includes them; the SLVT share includes them, as
they are cells of the level.

Exits 1 when the SLVT share of the standard cells is above the limit, and when
no cell at all was read (a check that reads nothing fails).
"""

import argparse
import collections
import re
import sys

SLVT_LIMIT = 0.25
FLAVOURS = (("_SL", "SLVT"), ("_SRAM", "SRAM"), ("_L", "LVT"), ("_R", "RVT"))
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
STATEMENT_START = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
SPARE_KIND = re.compile(r"^spare_c\d+_([a-z][a-z0-9]*?)(?:_\d+)?$")


def flavour(cell):
    for suffix, name in FLAVOURS:
        if cell.endswith(suffix):
            return name
    return "macro"


def unit(instance):
    name = instance.lstrip("\\")
    head = re.split(r"[./]", name, maxsplit=1)
    return head[0] if len(head) > 1 else "(top)"


def read_netlist(path, top):
    cells = []
    inside = top is None
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                inside = top is None or words[1].split("(")[0] == top
                continue
            if not inside or words[0] in KEYWORDS:
                continue
            match = STATEMENT_START.match(line)
            if match:
                cells.append((match.group(1), match.group(2)))
    return cells


def read_def(path):
    cells = []
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("-"):
                words = line.split()
                cells.append((words[2], words[1]))
    return cells


def is_spare(instance):
    return instance.lstrip("\\").startswith("spare_")


def standard_cells(cells):
    return [cell for cell in cells if not cell[0].startswith(PHYSICAL) and flavour(cell[0]) != "macro"
            and not is_spare(cell[1])]


def spare_kind(instance):
    match = SPARE_KIND.match(instance.lstrip("\\"))
    return match.group(1) if match else "(unnamed kind)"


def report_total(levels, budget):
    total = 0
    print("Level       cells  copies      total  netlist")
    for level in levels:
        netlist, top, copies = level.split(":")
        count = len(standard_cells(read_netlist(netlist, top)))
        if not count:
            print(f"no standard cells read from {netlist}", file=sys.stderr)
            return 1
        total += count * int(copies)
        print(f"{top:<10} {count:6d}  {int(copies):6d}  {count * int(copies):9d}  {netlist}")
    print(f"All levels {total} cells, {total / budget:.0%} of the planned {budget}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--def", dest="layout")
    source.add_argument("--level", action="append", help="NETLIST:TOP:COPIES, once for each level")
    parser.add_argument("--top")
    parser.add_argument("--budget", type=int, help="planned cells of the level, or of all levels with --level")
    arguments = parser.parse_args()

    if arguments.level:
        return report_total(arguments.level, arguments.budget)

    if arguments.netlist:
        cells = read_netlist(arguments.netlist, arguments.top)
    else:
        cells = read_def(arguments.layout)

    physical = [cell for cell in cells if cell[0].startswith(PHYSICAL)]
    logic = [cell for cell in cells if not cell[0].startswith(PHYSICAL)]
    macros = [cell for cell in logic if flavour(cell[0]) == "macro"]
    standard = standard_cells(cells)
    spares = [cell for cell in logic if is_spare(cell[1])]
    if not standard:
        print("no standard cells read", file=sys.stderr)
        return 1

    by_flavour = collections.Counter(flavour(cell) for cell, _ in standard)
    by_unit = collections.Counter(unit(instance) for _, instance in standard)
    flops = sum(1 for cell, _ in standard if cell.startswith(("DFF", "SDF")))
    spare_slvt = sum(1 for cell, _ in spares if flavour(cell) == "SLVT")
    slvt_share = (by_flavour["SLVT"] + spare_slvt) / (len(standard) + len(spares))

    print(f"standard cells   {len(standard):8d}")
    print(f"flip-flops       {flops:8d}")
    print(f"macros           {len(macros):8d}")
    print(f"taps and fill    {len(physical):8d}")
    print(f"spare cells      {len(spares):8d}   (instances spare_*, tie cells included, apart from the above)")
    if arguments.budget:
        share = len(standard) / arguments.budget
        print(f"planned          {arguments.budget:8d}   ({share:.0%} of plan)")
    print()
    print("Flavour            cells   share")
    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{name:<16} {by_flavour[name]:8d}   {by_flavour[name] / len(standard):6.1%}")
    print()
    print("Unit                                     cells")
    for name, count in sorted(by_unit.items(), key=lambda item: -item[1]):
        print(f"{name:<40} {count:6d}")
    if spares:
        print()
        print("Spare kind                               cells")
        for name, count in sorted(collections.Counter(spare_kind(instance) for _, instance in spares).items()):
            print(f"{name:<40} {count:6d}")
        spare_flavours = collections.Counter(flavour(cell) for cell, _ in spares)
        print("by flavour: " + ", ".join(f"{name} {count}" for name, count in sorted(spare_flavours.items())))
    print()
    verdict = "PASS" if slvt_share <= SLVT_LIMIT else "FAIL"
    included = " (spare cells included)" if spares else ""
    print(f"SLVT share {slvt_share:.1%}{included} against {SLVT_LIMIT:.0%}: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
