#!/usr/bin/env python3
# ==============================================================================
# spare_def_edit.py : copies of a DEF with spare cells changed
# ==============================================================================
"""Writes a copy of a level's DEF and spare list for the reach check to judge:

  remove-cluster  without the cluster whose loss leaves a register farthest
                  from the spares (its cells, tie cells and tie nets)
  cut-tie         with the first input of the first unused spare taken off
                  its tie net
  plant           with clusters on an even grid in place of fill cells, for a
                  layout that has no spares; their sites are not legalized
"""

import argparse
import csv
import re
import sys

import spare_reach

PLANTED_KINDS = (("inv", "INVx1_ASAP7_75t_R", "lo"), ("buf", "BUFx2_ASAP7_75t_R", "lo"),
                 ("nand2", "NAND2xp5_ASAP7_75t_R", "hi"), ("nor2", "NOR2xp33_ASAP7_75t_R", "lo"),
                 ("aoi21", "AOI21xp5_ASAP7_75t_R", "lo"), ("oai21", "OAI21xp5_ASAP7_75t_R", "hi"),
                 ("xor2", "XOR2xp5_ASAP7_75t_R", "lo"))
PLANTED_TIES = (("tiehi", "TIEHIx1_ASAP7_75t_R"), ("tielo", "TIELOx1_ASAP7_75t_R"))
FILL_MASTER = re.compile(r"^(FILLER|DECAP)")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=("remove-cluster", "cut-tie", "plant"))
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spares", help="spare list of the layout (not with plant)")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, repeated")
    parser.add_argument("--used", help="spares that a metal patch uses")
    parser.add_argument("--freed", help="gates that a metal patch leaves without function")
    parser.add_argument("--grid", type=int, default=4, help="clusters along each side (plant)")
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-spares", required=True)
    return parser.parse_args()


# ------------------------------------------------------------------------------
# DEF rewriting
# ------------------------------------------------------------------------------

def statement_name(text):
    words = text.split()
    return spare_reach.plain(words[1]) if len(words) > 1 and words[0] == "-" else None


def rewrite(source, target, component_edit, net_edit, extra_components=(), extra_nets=()):
    """Copies a DEF; each edit takes a statement's name and text and gives the
    text to write, or None to drop it. Section counts follow."""
    with open(source) as layout:
        lines = layout.readlines()
    output = []
    section = None
    statement = []
    counts = {}
    header_index = {}
    for line in lines:
        words = line.split()
        if section is None:
            if words and words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
                header_index[section] = len(output)
                counts[section] = 0
            output.append(line)
            continue
        if words[:2] == ["END", section]:
            for text in extra_components if section == "COMPONENTS" else extra_nets:
                output.append(text)
                counts[section] += 1
            output.append(line)
            section = None
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "".join(statement)
        statement = []
        edit = component_edit if section == "COMPONENTS" else net_edit
        text = edit(statement_name(text), text)
        if text is not None:
            output.append(text)
            counts[section] += 1
    for section, index in header_index.items():
        output[index] = f"{section} {counts[section]} ;\n"
    with open(target, "w") as layout:
        layout.writelines(output)


def write_spares(rows, path):
    with open(path, "w", newline="") as table:
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(spare_reach.CSV_HEADER)
        for row in rows:
            writer.writerow(row)


def spare_rows(path):
    with open(path, newline="") as table:
        rows = [row for row in csv.reader(table) if row]
    return [row for row in rows if [field.strip() for field in row] != spare_reach.CSV_HEADER]


# ------------------------------------------------------------------------------
# Actions
# ------------------------------------------------------------------------------

def remove_cluster(arguments, reach):
    clusters = sorted({cell[1] for cell in reach.free})
    if len(clusters) < 2:
        raise spare_reach.ReachError("fewer than two clusters with a free spare")
    worst = {}
    for cluster in clusters:
        found = reach.distances(left_out={cluster})
        worst[cluster] = max(entry[2] for entry in found) if found else float("inf")
    cluster = max(clusters, key=lambda number: worst[number])
    prefix = f"spare_c{cluster:02d}_"
    removed = re.compile(rf"^spare_c0*{cluster}_")

    def drop(name, text):
        return None if name and removed.match(name) else text

    rewrite(arguments.layout, arguments.out_def, drop, drop)
    write_spares([row for row in spare_rows(arguments.spares) if not removed.match(row[1].strip())],
                 arguments.out_spares)
    print(f"cluster {cluster:02d} ({prefix}*) removed: farthest register then {worst[cluster]:.1f} um from a free spare")


def cut_tie(arguments, reach):
    for name, (cluster, _) in sorted(reach.spares.items()):
        if name in reach.used:
            continue
        master = reach.masters[reach.layout.components[name].master]
        pin = master.inputs[0]
        net = reach.layout.pin_nets.get((name, pin))
        if reach.tie_cluster(net) == cluster:
            break
    else:
        raise spare_reach.ReachError("no unused spare with a tied input")
    connection = re.compile(rf"\(\s*{re.escape(name)}\s+{re.escape(pin)}\s*\)\s*")

    def cut(net_name, text):
        if net_name != net:
            return text
        head, plus, rest = text.partition(" + ")
        return connection.sub("", head, count=1) + plus + rest

    rewrite(arguments.layout, arguments.out_def, lambda _, text: text, cut)
    write_spares(spare_rows(arguments.spares), arguments.out_spares)
    print(f"input {name}/{pin} taken off {net}")


def plant(arguments, masters):
    layout = spare_reach.Layout(arguments.layout)
    if any(name.startswith("spare_") for name in layout.components):
        raise spare_reach.ReachError(f"{arguments.layout} already holds spare cells")
    fill = [component for component in layout.components.values()
            if FILL_MASTER.match(component.master) and component.x is not None]
    if not fill:
        raise spare_reach.ReachError(f"no fill cell in {arguments.layout}")
    left = min(component.x for component in fill)
    right = max(component.x for component in fill)
    bottom = min(component.y for component in fill)
    top = max(component.y for component in fill)

    replaced = {}
    rows = []
    nets = []
    cells_per_cluster = len(PLANTED_KINDS) + len(PLANTED_TIES)
    for row in range(arguments.grid):
        for column in range(arguments.grid):
            cluster = row * arguments.grid + column
            x = left + (column + 0.5) * (right - left) / arguments.grid
            y = bottom + (row + 0.5) * (top - bottom) / arguments.grid
            free = sorted((component for component in fill if component.name not in replaced),
                          key=lambda component: abs(component.x - x) + abs(component.y - y))
            sites = free[:cells_per_cluster]
            ties = {"hi": [], "lo": []}
            cells = [(f"spare_c{cluster:02d}_{kind}", master) for kind, master in PLANTED_TIES]
            cells += [(f"spare_c{cluster:02d}_{kind}_0", master) for kind, master, _ in PLANTED_KINDS]
            for (name, master), site in zip(cells, sites):
                replaced[site.name] = (name, master, site)
                rows.append([f"{cluster:02d}", name, master, f"{site.x / layout.dbu:.3f}", f"{site.y / layout.dbu:.3f}"])
            for kind, master, level in PLANTED_KINDS:
                for pin in masters[master].inputs:
                    ties[level].append(f"( spare_c{cluster:02d}_{kind}_0 {pin} )")
            for level, (tie, master) in zip(("hi", "lo"), PLANTED_TIES):
                output = masters[master].outputs[0]
                nets.append(f"    - spare_c{cluster:02d}_{level} ( spare_c{cluster:02d}_{tie} {output} ) "
                            + " ".join(ties[level]) + " + USE SIGNAL ;\n")

    def swap(name, text):
        if name not in replaced:
            return text
        spare, master, site = replaced[name]
        return f"    - {spare} {master} + SOURCE DIST + PLACED ( {site.x} {site.y} ) {site.orient} ;\n"

    rewrite(arguments.layout, arguments.out_def, swap, lambda _, text: text, extra_nets=nets)
    write_spares(rows, arguments.out_spares)
    print(f"{arguments.grid * arguments.grid} clusters of {cells_per_cluster} cells planted in place of fill")


def main():
    arguments = parse_arguments()
    masters = spare_reach.read_lefs(arguments.lef)
    if arguments.action == "plant":
        plant(arguments, masters)
        return 0
    if not arguments.spares:
        raise spare_reach.ReachError(f"{arguments.action} needs --spares")
    rows = spare_reach.read_spare_list(arguments.spares)
    used = spare_reach.read_names(arguments.used) if arguments.used else []
    freed = spare_reach.read_names(arguments.freed) if arguments.freed else []
    reach = spare_reach.Reach(spare_reach.Layout(arguments.layout), masters, rows, used, freed)
    if arguments.action == "remove-cluster":
        remove_cluster(arguments, reach)
    else:
        cut_tie(arguments, reach)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (spare_reach.ReachError, OSError, ValueError, KeyError) as error:
        print(f"SPARE EDIT FAIL: {error}")
        sys.exit(1)
