#!/usr/bin/env python3
# ==============================================================================
# spare_reach.py : distance from every register to the spare cells
# ==============================================================================
"""Reads a level's DEF, its spare list (cluster,instance,master,x_um,y_um) and
the cell LEFs, and gives for every register the distance to the nearest free
spare cell: the Manhattan distance between the two cells' centres. Exits 1 on
a register farther than the bound, on an input of an unused spare that is not
on its cluster's tie net, on an unused spare whose output drives a net, on a
spare flop, on a spare that the list and the layout place differently, and
on anything that it cannot read.

At a metal-only level the spares that the patch uses are exempt, and the gates
that the change left without function, their inputs tied to a cluster's tie
net, count as free spares of that cluster."""

import argparse
import collections
import csv
import re
import sys

REGISTER_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
SPARE_CELL = re.compile(r"^spare_c(\d{2,})_([a-z][a-z0-9]*)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_c(\d{2,})_(tiehi|tielo)$")
TIE_NET = re.compile(r"^spare_c(\d{2,})_(hi|lo)$")
TIE_DRIVER = {"hi": "tiehi", "lo": "tielo"}
CSV_HEADER = ["cluster", "instance", "master", "x_um", "y_um"]
EXAMPLES = 5


class ReachError(Exception):
    pass


def plain(name):
    """A DEF or list name without its escapes, so that both sides compare."""
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Cell views
# ------------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.inputs = []
        self.outputs = []


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin["name"]:
                        if pin["use"] not in ("POWER", "GROUND"):
                            if pin["direction"] == "INPUT":
                                master.inputs.append(pin["name"])
                            elif pin["direction"] == "OUTPUT":
                                master.outputs.append(pin["name"])
                        pin = None
                    elif words[1] == master.name:
                        master = None
    if not masters:
        raise ReachError("no cell read from the LEFs")
    return masters


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

class Component:
    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient


class Layout:
    """Units, placed components and net connections of a DEF."""

    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.components = {}
        self.nets = {}
        self.pin_nets = {}
        self._read()
        if self.dbu is None:
            raise ReachError(f"no UNITS DISTANCE MICRONS in {path}")
        if not self.components:
            raise ReachError(f"no components in {path}")

    def _read(self):
        section = None
        statement = []
        header_done = False
        with open(self.path) as layout:
            for line in layout:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                        self.dbu = int(words[3])
                    elif words[0] in ("COMPONENTS", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section == "COMPONENTS":
                    statement.extend(words)
                    if words[-1] == ";":
                        self._component(statement)
                        statement = []
                else:
                    if words[0] == "-":
                        statement = []
                        header_done = False
                    if not header_done:
                        for word in words:
                            if word in ("+", ";"):
                                header_done = True
                                break
                            statement.append(word)
                        if header_done:
                            self._net(statement)

    def _component(self, words):
        if words[0] != "-" or len(words) < 4:
            raise ReachError(f"unparsed component: {' '.join(words[:8])}")
        name, master = words[1], words[2]
        x = y = orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                x = int(words[index + 2])
                y = int(words[index + 3])
                orient = words[index + 5]
        self.components[plain(name)] = Component(plain(name), master, x, y, orient)

    def _net(self, words):
        if words[0] != "-" or len(words) < 2:
            raise ReachError(f"unparsed net: {' '.join(words[:8])}")
        name = plain(words[1])
        connections = []
        index = 2
        while index < len(words):
            if words[index] != "(":
                raise ReachError(f"unparsed connection of net {name} at '{words[index]}'")
            end = words.index(")", index)
            if end - index < 3:
                raise ReachError(f"unparsed connection of net {name}")
            instance, pin = words[index + 1], words[index + 2]
            if instance != "PIN":
                connections.append((plain(instance), pin))
                self.pin_nets[(plain(instance), pin)] = name
            index = end + 1
        self.nets[name] = connections

    def centre(self, component, masters):
        master = masters.get(component.master)
        if master is None or master.width is None:
            raise ReachError(f"no LEF size of {component.master} ({component.name})")
        if component.x is None:
            raise ReachError(f"{component.name} is not placed")
        width, height = master.width, master.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x / self.dbu + width / 2, component.y / self.dbu + height / 2)


# ------------------------------------------------------------------------------
# Spare list and patch lists
# ------------------------------------------------------------------------------

def read_spare_list(path):
    rows = []
    with open(path, newline="") as table:
        for number, row in enumerate(csv.reader(table), start=1):
            if not row or not "".join(row).strip():
                continue
            row = [field.strip() for field in row]
            if number == 1 and row == CSV_HEADER:
                continue
            if len(row) != 5:
                raise ReachError(f"unparsed line {number} of {path}: {','.join(row)}")
            cluster = re.fullmatch(r"c?(\d+)", row[0])
            try:
                x, y = float(row[3]), float(row[4])
            except ValueError:
                raise ReachError(f"unparsed line {number} of {path}: {','.join(row)}") from None
            if not cluster:
                raise ReachError(f"unparsed cluster on line {number} of {path}: {row[0]}")
            rows.append({"cluster": int(cluster.group(1)), "instance": row[1], "master": row[2],
                         "x": x, "y": y, "line": number})
    if not rows:
        raise ReachError(f"no spare in {path}")
    return rows


def read_names(path):
    names = []
    with open(path) as listing:
        for line in listing:
            name = line.strip()
            if name and not name.startswith("#"):
                if len(name.split()) != 1:
                    raise ReachError(f"unparsed line in {path}: {name}")
                names.append(plain(name))
    return names


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

class Reach:
    def __init__(self, layout, masters, spare_rows, used, freed):
        self.layout = layout
        self.masters = masters
        self.faults = collections.defaultdict(list)
        self.used = set(used)
        self.freed = list(freed)
        self.spares = {}
        self.ties = {}
        self.registers = []
        self.free = []
        self.table = None
        self._classify()
        self._compare_list(spare_rows)
        self._check_patch_lists()
        self._check_ties()
        self._free_cells()

    def fault(self, kind, text):
        self.faults[kind].append(text)

    def _classify(self):
        for name, component in self.layout.components.items():
            if REGISTER_MASTER.match(component.master):
                self.registers.append(component)
            if not name.startswith("spare_"):
                continue
            cell = SPARE_CELL.match(name)
            tie = SPARE_TIE.match(name)
            if tie:
                self.ties[(int(tie.group(1)), tie.group(2))] = component
            elif cell:
                self.spares[name] = (int(cell.group(1)), cell.group(2))
                if REGISTER_MASTER.match(component.master):
                    self.fault("registers", f"spare {name} is a register ({component.master}), which no"
                                            f" cluster may hold")
            else:
                self.fault("names", f"{name} is no spare or tie cell name")

    def _compare_list(self, rows):
        listed = set()
        for row in rows:
            name = plain(row["instance"])
            listed.add(name)
            component = self.layout.components.get(name)
            if component is None:
                self.fault("list", f"{name} (line {row['line']}) is not in the layout")
                continue
            cluster = SPARE_CELL.match(name) or SPARE_TIE.match(name)
            if cluster is None or int(cluster.group(1)) != row["cluster"]:
                self.fault("list", f"{name} is listed in cluster {row['cluster']}")
            if component.master != row["master"]:
                self.fault("list", f"{name} is {component.master} in the layout, {row['master']} in the list")
            if component.x is None or round(row["x"] * self.layout.dbu) != component.x \
                    or round(row["y"] * self.layout.dbu) != component.y:
                self.fault("list", f"{name} is placed at ({component.x}, {component.y}) in the layout,"
                                   f" ({row['x']}, {row['y']}) um in the list")
        for name in sorted(set(self.spares) | {tie.name for tie in self.ties.values()}):
            if name not in listed:
                self.fault("list", f"{name} is in the layout but not in the list")

    def _check_patch_lists(self):
        for name in sorted(self.used):
            if name not in self.spares:
                self.fault("patch lists", f"used spare {name} is no spare cell of the layout")
        for name in self.freed:
            if name not in self.layout.components:
                self.fault("patch lists", f"freed gate {name} is not in the layout")
            elif name.startswith("spare_"):
                self.fault("patch lists", f"freed gate {name} is a spare cell")

    def tie_cluster(self, net):
        """Cluster of a tie net driven by its own tie cell, or None."""
        match = TIE_NET.match(net or "")
        if not match:
            return None
        cluster = int(match.group(1))
        tie = self.ties.get((cluster, TIE_DRIVER[match.group(2)]))
        if tie is None:
            return None
        master = self.masters.get(tie.master)
        if master is None or not master.outputs:
            return None
        if self.layout.pin_nets.get((tie.name, master.outputs[0])) != net:
            return None
        return cluster

    def _pins(self, name):
        component = self.layout.components[name]
        master = self.masters.get(component.master)
        if master is None:
            raise ReachError(f"no LEF view of {component.master} ({name})")
        if not master.inputs:
            raise ReachError(f"{component.master} ({name}) has no input pin in its LEF")
        return master

    def _check_ties(self):
        self.untied = []
        for name, (cluster, _) in sorted(self.spares.items()):
            if name in self.used:
                continue
            master = self._pins(name)
            for pin in master.inputs:
                net = self.layout.pin_nets.get((name, pin))
                if self.tie_cluster(net) != cluster:
                    self.untied.append(f"{name}/{pin}")
                    self.fault("untied", f"input {name}/{pin} is on {net or 'no net'},"
                                         f" not on a tie net of cluster {cluster:02d}")
            for pin in master.outputs:
                net = self.layout.pin_nets.get((name, pin))
                if net is not None:
                    self.fault("outputs", f"unused spare {name} drives net {net} from {pin}")
        self.freed_clusters = {}
        for name in self.freed:
            if name not in self.layout.components or name.startswith("spare_"):
                continue
            master = self._pins(name)
            clusters = set()
            for pin in master.inputs:
                net = self.layout.pin_nets.get((name, pin))
                cluster = self.tie_cluster(net)
                if cluster is None:
                    self.untied.append(f"{name}/{pin}")
                    self.fault("untied", f"input {name}/{pin} of a freed gate is on {net or 'no net'},"
                                         f" not on a tie net")
                else:
                    clusters.add(cluster)
            if clusters:
                self.freed_clusters[name] = min(clusters)

    def _free_cells(self):
        for name, (cluster, _) in self.spares.items():
            if name not in self.used:
                self.free.append((name, cluster, self.layout.centre(self.layout.components[name], self.masters)))
        for name, cluster in self.freed_clusters.items():
            self.free.append((name, cluster, self.layout.centre(self.layout.components[name], self.masters)))

    def nearest_by_cluster(self):
        """For each register: its name, centre and nearest free cell of each cluster."""
        if self.table is None:
            self.table = []
            for register in self.registers:
                x, y = self.layout.centre(register, self.masters)
                best = {}
                for cell in self.free:
                    distance = abs(cell[2][0] - x) + abs(cell[2][1] - y)
                    entry = best.get(cell[1])
                    if entry is None or distance < entry[0]:
                        best[cell[1]] = (distance, cell)
                self.table.append((register.name, (x, y), best))
        return self.table

    def distances(self, left_out=()):
        """For each register: its name, centre, distance and nearest free cell."""
        found = []
        for name, centre, best in self.nearest_by_cluster():
            choices = [entry for cluster, entry in best.items() if cluster not in left_out]
            if not choices:
                return []
            distance, cell = min(choices, key=lambda entry: entry[0])
            found.append((name, centre, distance, cell))
        return found


def report(level, reach, bound):
    lines = []
    faults = reach.faults
    if not reach.registers:
        faults["registers"].append("the layout holds no register")
    clusters = sorted({cell[1] for cell in reach.free})
    if not clusters:
        faults["reach"].append("no free spare cell in the layout")
    found = reach.distances()
    farthest = max(found, key=lambda entry: entry[2]) if found else None
    beyond = [entry for entry in found if entry[2] > bound]
    if beyond:
        worst = max(beyond, key=lambda entry: entry[2])
        faults["reach"].append(f"{len(beyond)} registers farther than {bound:.1f} um from a free spare,"
                               f" the farthest {worst[0]} at {worst[2]:.1f} um")

    kinds = collections.Counter(kind for _, kind in reach.spares.values())
    lines.append(f"Spare reach of {level}: {reach.layout.path}")
    lines.append("")
    lines.append(f"registers          {len(reach.registers):8d}")
    lines.append(f"clusters           {len(clusters):8d}   (with a free spare cell)")
    lines.append(f"spare cells        {len(reach.spares):8d}")
    for kind, count in sorted(kinds.items()):
        lines.append(f"  {kind:<16} {count:8d}")
    lines.append(f"tie cells          {len(reach.ties):8d}")
    lines.append(f"used by the patch  {len(reach.used):8d}   (exempt from the tie check)")
    lines.append(f"freed gates        {len(reach.freed):8d}   (free spares of their tie net's cluster)")
    lines.append(f"untied inputs      {len(reach.untied):8d}")
    lines.append(f"bound              {bound:8.1f} um")
    if farthest:
        name, (x, y), distance, cell = farthest
        lines.append(f"farthest register  {distance:8.1f} um   {name} at ({x:.2f}, {y:.2f}) um,"
                     f" nearest {cell[0]} of cluster {cell[1]:02d}")
    lines.append("")
    lines.append("Distance is Manhattan, between the centre of a register and that of the nearest free")
    lines.append("spare cell of any cluster.")
    lines.append("")
    total = 0
    for kind, texts in faults.items():
        total += len(texts)
        lines.append(f"fault ({kind}): {len(texts)}")
        for text in texts[:EXAMPLES]:
            lines.append(f"  {text}")
    if total:
        lines.append(f"REACH FAIL {level}: {total} faults")
    else:
        lines.append(f"REACH PASS {level}: {len(reach.registers)} registers within {bound:.1f} um of"
                     f" {len(clusters)} clusters, farthest {farthest[2]:.1f} um")
    return lines, total


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spares", required=True, help="spare list of the insertion stage")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, repeated")
    parser.add_argument("--bound", type=float, required=True, help="micrometres")
    parser.add_argument("--used", help="spares that the metal patch uses, one a line")
    parser.add_argument("--freed", help="gates that the metal patch leaves without function")
    return parser.parse_args()


def load(arguments):
    masters = read_lefs(arguments.lef)
    layout = Layout(arguments.layout)
    rows = read_spare_list(arguments.spares)
    used = read_names(arguments.used) if arguments.used else []
    freed = read_names(arguments.freed) if arguments.freed else []
    return Reach(layout, masters, rows, used, freed)


def main():
    arguments = parse_arguments()
    reach = load(arguments)
    lines, faults = report(arguments.level, reach, arguments.bound)
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReachError, OSError, ValueError, IndexError) as error:
        print(f"REACH FAIL: {error}")
        sys.exit(1)
