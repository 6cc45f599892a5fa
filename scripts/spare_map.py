#!/usr/bin/env python3
# ==============================================================================
# spare_map.py : functional patch mapped onto placed spare cells
# ==============================================================================
"""Turns a patch of the patch finder (scripts/eco_patch.py) into connections
alone, on a routed netlist whose spare cells stand in its layout.

Each gate that the patch would copy is rebuilt from the logic kinds that the
spare clusters offer, with the fewest cells that compute its function, and
each of those cells takes the nearest free spare of its kind. Constants come
from the tie net of the spare's own cluster. A gate that the patch would
remove stays in place, its inputs on the nearest cluster's low tie net and
its output open. Simulation on new values must then find every point of the
mapped netlist equal to the patched netlist.
"""

import argparse
import csv
import itertools
import json
import re
import sys

import eco_patch
import netlist_logic

# Most cells of one exact search, and the most candidate trees tried at each
# count before the function is split
MAXIMUM_CELLS = 4
MAXIMUM_TRIALS = 400000


class MapError(Exception):
    pass


# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

class Kind:
    """A logic function that spare cells offer: its input pins in Liberty
    order, its output pin and its function on bit-parallel values."""

    def __init__(self, cell):
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        if len(outputs) != 1 or outputs[0] not in cell.functions:
            raise MapError(f"spare master {cell.name} has not exactly one output with a function")
        self.output = outputs[0]
        self.inputs = cell.inputs()
        self.name = re.sub(r"(x\d.*|xp\d.*)?_ASAP7_75t_\w+$", "", cell.name).lower()
        expression = cell.functions[self.output]
        expression.position = 0
        self.source = expression._or()
        self.masters = set()

    def evaluator(self, mask):
        return eval(f"lambda values: {self.source}", {
            "value_not": lambda a: mask ^ a,
            "value_and": lambda a, b: a & b,
            "value_or": lambda a, b: a | b,
            "value_xor": lambda a, b: a ^ b})

    def symmetric_pairs(self):
        """Input positions whose operands may swap without changing the
        function, so that a search tries one order alone."""
        count = len(self.inputs)
        width = 1 << count
        mask = (1 << width) - 1
        tables = [variable_table(index, count) for index in range(count)]
        evaluate = self.evaluator(mask)
        base = evaluate(dict(zip(self.inputs, tables))) & mask
        pairs = []
        for first, second in itertools.combinations(range(count), 2):
            swapped = list(tables)
            swapped[first], swapped[second] = swapped[second], swapped[first]
            if evaluate(dict(zip(self.inputs, swapped))) & mask == base:
                pairs.append((first, second))
        return pairs

    def signature(self):
        width = 1 << len(self.inputs)
        mask = (1 << width) - 1
        values = {pin: variable_table(index, len(self.inputs)) for index, pin in enumerate(self.inputs)}
        return (tuple(self.inputs), self.output, self.evaluator(mask)(values) & mask)


class Spare:
    def __init__(self, cluster, name, master, x, y):
        self.cluster = cluster
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.kind = None


def read_spares(path, library):
    """Spare cells and tie nets of every cluster, from spares.csv."""
    spares = []
    ties = {}
    with open(path) as table:
        for row in csv.DictReader(table):
            cluster = row["cluster"].strip()
            name = row["instance"].strip()
            master = row["master"].strip()
            x = float(row["x_um"])
            y = float(row["y_um"])
            if master.startswith("TIEHI"):
                ties.setdefault(cluster, {})["hi"] = [name, None, x, y]
            elif master.startswith("TIELO"):
                ties.setdefault(cluster, {})["lo"] = [name, None, x, y]
            else:
                if library.cell(master) is None:
                    raise MapError(f"no Liberty view of spare master {master}")
                spares.append(Spare(cluster, name, master, x, y))
    for spare in spares:
        if set(ties.get(spare.cluster, {})) != {"hi", "lo"}:
            raise MapError(f"cluster {spare.cluster} has not both tie cells")
    return spares, ties


def spare_kinds(spares, library):
    """Spares grouped by logic function."""
    kinds = {}
    for spare in spares:
        kind = Kind(library.cell(spare.master))
        key = kind.signature()
        kinds.setdefault(key, kind).masters.add(spare.master)
        spare.kind = kinds[key]
    return sorted(kinds.values(), key=lambda kind: (len(kind.inputs), kind.name))


def tie_nets(ties, netlist):
    """The net that each cluster's tie cells drive in the routed netlist."""
    for cluster in ties.values():
        for tie in cluster.values():
            instance = netlist.instances.get(tie[0])
            if instance is None:
                raise MapError(f"tie cell {tie[0]} is not in the routed netlist")
            view = netlist.library.cell(instance.cell)
            outputs = [instance.pins.get(pin) for pin, direction in view.directions.items() if direction == "output"]
            if len(outputs) != 1 or outputs[0] is None:
                raise MapError(f"tie cell {tie[0]} drives no net")
            tie[1] = outputs[0]


def free_spares(spares, ties, netlist):
    """Spares of the routed netlist whose every input is on their own
    cluster's tie net and whose output is open."""
    free = []
    for spare in spares:
        instance = netlist.instances.get(spare.name)
        if instance is None:
            raise MapError(f"spare {spare.name} is not in the routed netlist")
        tie_nets = {ties[spare.cluster]["hi"][1], ties[spare.cluster]["lo"][1]}
        if any(instance.pins.get(pin) not in tie_nets for pin in spare.kind.inputs):
            continue
        if instance.pins.get(spare.kind.output):
            continue
        free.append(spare)
    return free


# ------------------------------------------------------------------------------
# Fewest spare cells for one function
# ------------------------------------------------------------------------------

def variable_table(index, count):
    """Truth table of input index of count inputs, one bit a minterm."""
    table = 0
    for minterm in range(1 << count):
        if (minterm >> index) & 1:
            table |= 1 << minterm
    return table


def compositions(total, parts):
    """Ordered ways of writing total as parts numbers of at least 0."""
    if parts == 1:
        yield (total,)
        return
    for first in range(total + 1):
        for rest in compositions(total - first, parts - 1):
            yield (first,) + rest


def fewest_cells(target, count, kinds):
    """The smallest tree of spare kinds that computes target, a truth table
    of count inputs; constants are free. Returns a recipe: ("input", index),
    ("constant", value) or (kind, [recipes of its inputs])."""
    width = 1 << count
    mask = (1 << width) - 1
    target &= mask
    recipes = {}
    for index in range(count):
        recipes.setdefault(variable_table(index, count), ("input", index))
    recipes.setdefault(0, ("constant", 0))
    recipes.setdefault(mask, ("constant", 1))
    if target in recipes:
        return recipes[target]
    levels = [list(recipes)]
    evaluators = [(kind, kind.evaluator(mask), kind.symmetric_pairs()) for kind in kinds]
    for cells in range(1, MAXIMUM_CELLS + 1):
        found = []
        trials = 0
        for kind, evaluate, pairs in evaluators:
            for costs in compositions(cells - 1, len(kind.inputs)):
                if any(costs[first] > costs[second] for first, second in pairs):
                    continue
                same = [(first, second) for first, second in pairs if costs[first] == costs[second]]
                pools = [levels[cost] for cost in costs]
                for operands in itertools.product(*pools):
                    if any(operands[first] > operands[second] for first, second in same):
                        continue
                    trials += 1
                    table = evaluate(dict(zip(kind.inputs, operands))) & mask
                    if table not in recipes:
                        recipes[table] = (kind, list(operands))
                        found.append(table)
                        if table == target:
                            return expand(target, recipes)
                if trials > MAXIMUM_TRIALS:
                    raise MapError(f"no tree of {cells} spare cells found within {MAXIMUM_TRIALS} trials")
        levels.append(found)
    raise MapError(f"the function takes more than {MAXIMUM_CELLS} spare cells")


def expand(table, recipes):
    recipe = recipes[table]
    if recipe[0] in ("input", "constant"):
        return recipe
    kind, operands = recipe
    return (kind, [expand(operand, recipes) for operand in operands])


def recipe_cells(recipe):
    if recipe[0] in ("input", "net", "constant"):
        return 0
    return 1 + sum(recipe_cells(operand) for operand in recipe[1])


# ------------------------------------------------------------------------------
# Gates of more inputs
# ------------------------------------------------------------------------------

def gate_table(expression, pins, leaves):
    """Truth table of a Liberty function whose pins carry leaves, over the
    distinct leaves that are not constants."""
    inputs = []
    for pin in pins:
        if leaves[pin][0] != "constant" and leaves[pin] not in inputs:
            inputs.append(leaves[pin])
    width = 1 << len(inputs)
    mask = (1 << width) - 1
    values = {}
    for pin in pins:
        leaf = leaves[pin]
        values[pin] = (mask if leaf[1] else 0) if leaf[0] == "constant" else variable_table(inputs.index(leaf), len(inputs))
    expression.position = 0
    source = expression._or()
    table = eval(f"lambda values: {source}", {
        "value_not": lambda a: mask ^ a,
        "value_and": lambda a, b: a & b,
        "value_or": lambda a, b: a | b,
        "value_xor": lambda a, b: a ^ b})(values) & mask
    return table, inputs


def cofactor(table, count, variables, assignment):
    """Table over the other variables with the given ones set."""
    others = [index for index in range(count) if index not in variables]
    result = 0
    for minterm in range(1 << len(others)):
        full = 0
        for position, index in enumerate(others):
            if (minterm >> position) & 1:
                full |= 1 << index
        for position, index in enumerate(variables):
            if (assignment >> position) & 1:
                full |= 1 << index
        if (table >> full) & 1:
            result |= 1 << minterm
    return result


def depends(table, count, index):
    return cofactor(table, count, [index], 0) != cofactor(table, count, [index], 1)


def map_table(table, leaves, kinds):
    """Recipe of spare kinds for a truth table over leaves (nets or recipes
    of parts). Up to four inputs are searched exactly; a larger function is
    split on a bound set of two to four inputs that it reads through one
    function of them alone, or else on one input as a multiplexer."""
    count = len(leaves)
    kept = [index for index in range(count) if depends(table, count, index)]
    if len(kept) < count:
        table = cofactor(table, count, [index for index in range(count) if index not in kept], 0)
        leaves = [leaves[index] for index in kept]
        count = len(leaves)
    if count <= 4:
        try:
            return substitute(fewest_cells(table, count, kinds), leaves)
        except MapError:
            if count < 3:
                raise
    for size in range(min(4, count - 1), 1, -1):
        for bound in itertools.combinations(range(count), size):
            columns = [cofactor(table, count, list(bound), assignment) for assignment in range(1 << size)]
            distinct = sorted(set(columns))
            if len(distinct) != 2:
                continue
            selector = sum(1 << assignment for assignment, column in enumerate(columns) if column == distinct[1])
            part = map_table(selector, [leaves[index] for index in bound], kinds)
            free = [index for index in range(count) if index not in bound]
            rest = len(free)
            outer = distinct[0] | (distinct[1] << (1 << rest))
            return map_table(outer, [leaves[index] for index in free] + [part], kinds)
    high = map_table(cofactor(table, count, [0], 1), leaves[1:], kinds)
    low = map_table(cofactor(table, count, [0], 0), leaves[1:], kinds)
    multiplexer = sum(1 << minterm for minterm in range(8) if (minterm >> (1 if minterm & 1 else 2)) & 1)
    return map_table(multiplexer, [leaves[0], high, low], kinds)


def substitute(recipe, leaves):
    """A recipe over input indices given over the leaves."""
    if recipe[0] == "input":
        return leaves[recipe[1]]
    if recipe[0] == "constant":
        return recipe
    return (recipe[0], [substitute(operand, leaves) for operand in recipe[1]])


# ------------------------------------------------------------------------------
# Layout positions
# ------------------------------------------------------------------------------

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_positions(path):
    """Origin of every placed component of a DEF, in um, by netlist name."""
    positions = {}
    units = 1000.0
    inside = False
    with open(path) as definition:
        for line in definition:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name = match.group(1).replace("\\[", "[").replace("\\]", "]")
                    positions[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not positions:
        raise MapError(f"no placed components in {path}")
    return positions


def centre(points):
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

class Mapping:
    def __init__(self, routed, patch, spares, ties, kinds, positions):
        self.routed = routed
        self.patch = patch
        self.kinds = kinds
        self.ties = ties
        self.positions = positions
        self.free = spares
        self.used = []
        self.nodes = []
        self.aliases = {}
        self.count = 0
        self.gates = []
        self.patch_nets = {net for cell in patch["cells_added"] for net in cell["pins"].values()
                           if net not in routed.drivers and net not in routed.loads}

    def new_net(self):
        self.count += 1
        name = f"metal_net_{self.count}"
        if name in self.routed.drivers or name in self.routed.loads:
            raise MapError(f"the routed netlist already has a net {name}")
        return name

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    # Gates of the patch as trees of spare kinds

    def decompose(self):
        constants = {}
        for cell in self.patch["cells_added"]:
            view = self.routed.library.cell(cell["master"])
            if view is None:
                raise MapError(f"no Liberty view of {cell['master']} ({cell['name']})")
            if view.sequential:
                raise MapError(f"{cell['name']} is a register ({cell['master']}), and no spare offers one")
            outputs = [pin for pin, direction in view.directions.items() if direction == "output"]
            if not view.inputs():
                for pin in outputs:
                    constants[cell["pins"][pin]] = 1 if view.functions[pin].text.strip() == "1" else 0
                continue
            if len(outputs) != 1:
                raise MapError(f"{cell['name']} ({cell['master']}) has {len(outputs)} outputs")
            output = outputs[0]
            leaves = {}
            for pin in view.inputs():
                net = self.resolve(cell["pins"][pin])
                if net in constants:
                    leaves[pin] = ("constant", constants[net])
                elif net in netlist_logic.CONSTANT_NETS.values():
                    leaves[pin] = ("constant", 1 if net == netlist_logic.CONSTANT_NETS[1] else 0)
                else:
                    leaves[pin] = ("net", net)
            table, inputs = gate_table(view.functions[output], view.inputs(), leaves)
            recipe = map_table(table, inputs, self.kinds)
            gate = {"name": cell["name"], "master": cell["master"], "source": cell["source"],
                    "output": cell["pins"][output], "recipe": recipe, "cells": recipe_cells(recipe), "nodes": []}
            self.gates.append(gate)
            if recipe[0] == "net":
                self.aliases[gate["output"]] = recipe[1]
            elif recipe[0] == "constant":
                constants[gate["output"]] = recipe[1]
            else:
                self.emit(recipe, gate["output"], gate)
        self.constants = constants

    def emit(self, recipe, output, gate):
        """Nodes of a recipe, the root driving output."""
        kind, operands = recipe
        pins = {}
        for pin, operand in zip(kind.inputs, operands):
            if operand[0] == "net":
                pins[pin] = operand[1]
            elif operand[0] == "constant":
                pins[pin] = ("constant", operand[1])
            else:
                net = self.new_net()
                self.emit(operand, net, gate)
                pins[pin] = net
        node = {"kind": kind, "pins": pins, "output": output, "gate": gate["name"], "spare": None}
        gate["nodes"].append(node)
        self.nodes.append(node)

    # Spare instances

    def placed(self, instance):
        return self.positions.get(instance)

    def driver_position(self, net):
        driver = self.routed.drivers.get(net)
        if driver and driver[0] == "pin":
            return self.placed(driver[1])
        return None

    def assign(self):
        """Each node takes the nearest free spare of its kind, sinks first:
        a node aims at the mean of its placed loads and input drivers."""
        sinks = {}
        for item in self.patch["connections"]:
            sinks.setdefault(item["net"], []).append(item["instance"])
        by_output = {node["output"]: node for node in self.nodes}
        loads = {}
        for node in self.nodes:
            for net in node["pins"].values():
                if isinstance(net, str) and net in by_output:
                    loads.setdefault(net, []).append(node)
        pending = list(reversed(self.nodes))
        while pending:
            ready = [node for node in pending
                     if all(load["spare"] is not None for load in loads.get(node["output"], []))]
            if not ready:
                raise MapError("the mapped nodes form a loop")
            for node in ready:
                points = []
                for instance in sinks.get(node["output"], []):
                    position = self.placed(instance)
                    if position is None:
                        raise MapError(f"sink {instance} has no placed position")
                    points.append(position)
                points.extend((load["spare"].x, load["spare"].y) for load in loads.get(node["output"], []))
                for net in node["pins"].values():
                    if isinstance(net, str) and net not in by_output:
                        position = self.driver_position(net)
                        if position is not None:
                            points.append(position)
                target = centre(points)
                if target is None:
                    raise MapError(f"a node of {node['gate']} has no placed neighbour")
                node["target"] = target
                node["spare"] = self.take(node["kind"], target)
                pending.remove(node)

    def take(self, kind, target):
        candidates = [spare for spare in self.free if spare.kind is kind]
        if not candidates:
            raise MapError(f"no free spare of kind {kind.name} is left")
        spare = min(candidates, key=lambda item: (abs(item.x - target[0]) + abs(item.y - target[1]), item.name))
        self.free.remove(spare)
        self.used.append(spare)
        return spare

    def nearest_cluster(self, position):
        def distance(cluster):
            _, _, x, y = self.ties[cluster]["lo"]
            return abs(x - position[0]) + abs(y - position[1])
        return min(sorted(self.ties), key=distance)

    # Connections

    def connections(self):
        """Every pin that the mapped patch connects, and every pin it leaves
        open, by the names of the routed netlist."""
        names = {}

        def net_name(net, cluster):
            if isinstance(net, tuple):
                return self.ties[cluster]["hi" if net[1] else "lo"][1]
            net = self.resolve(net)
            if net in self.constants:
                return self.ties[cluster]["hi" if self.constants[net] else "lo"][1]
            if net in netlist_logic.CONSTANT_NETS.values():
                return self.ties[cluster]["hi" if net == netlist_logic.CONSTANT_NETS[1] else "lo"][1]
            if net in self.patch_nets:
                if net not in names:
                    names[net] = self.new_net()
                return names[net]
            return net

        connections = []
        for node in self.nodes:
            spare = node["spare"]
            for pin in spare.kind.inputs:
                connections.append({"instance": spare.name, "pin": pin, "net": net_name(node["pins"][pin], spare.cluster)})
            connections.append({"instance": spare.name, "pin": spare.kind.output,
                                "net": net_name(node["output"], spare.cluster)})
        for item in self.patch["connections"]:
            position = self.placed(item["instance"])
            cluster = self.nearest_cluster(position) if position else sorted(self.ties)[0]
            connections.append({"instance": item["instance"], "pin": item["pin"], "net": net_name(item["net"], cluster)})
        return connections

    def free_gates(self, removed):
        """Gates that the patch leaves without function: inputs tied to the
        nearest cluster's low net, outputs left open."""
        connections = []
        disconnections = []
        freed = []
        for name in removed:
            instance = self.routed.instances[name]
            view = self.routed.library.cell(instance.cell)
            position = self.placed(name)
            if position is None:
                raise MapError(f"freed gate {name} has no placed position")
            cluster = self.nearest_cluster(position)
            low = self.ties[cluster]["lo"][1]
            for pin in view.inputs():
                if pin in instance.pins:
                    connections.append({"instance": name, "pin": pin, "net": low})
            for pin, direction in view.directions.items():
                if direction == "output" and pin in instance.pins:
                    disconnections.append({"instance": name, "pin": pin})
            freed.append({"instance": name, "master": instance.cell, "cluster": cluster,
                          "x_um": position[0], "y_um": position[1]})
        return connections, disconnections, freed


# ------------------------------------------------------------------------------
# Check by simulation
# ------------------------------------------------------------------------------

def apply(netlist, connections, disconnections):
    """The routed netlist with the mapped patch applied, in place."""
    for item in disconnections:
        del netlist.instances[item["instance"]].pins[item["pin"]]
    for item in connections:
        netlist.instances[item["instance"]].pins[item["pin"]] = item["net"]
    netlist._connect()


def differing_points(mapped, patched, patterns, held):
    check = eco_patch.Patch(mapped, patched, patterns, 2, held)
    check.simulate()
    return sorted(f"{key[0]}/{key[1]}" for key in check.changed()[0])


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_list(path, names):
    with open(path, "w") as output:
        for name in names:
            output.write(name + "\n")


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="Functional patch mapped onto placed spare cells.")
    parser.add_argument("--patch", required=True, help="the patch finder's JSON")
    parser.add_argument("--routed", required=True, help="netlist of the routed database with its spares")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="input port held at 0, such as scan_en")
    parser.add_argument("--patterns", type=int, default=1024)
    parser.add_argument("--spares", required=True, help="spares.csv of the routed database")
    parser.add_argument("--def", dest="definition", required=True, help="DEF of the routed database")
    parser.add_argument("--output", required=True, help="the mapped patch as JSON")
    parser.add_argument("--tcl", required=True, help="the mapped patch as a Tcl dictionary, for the layout")
    parser.add_argument("--used", required=True, help="spares that the patch uses, one a line")
    parser.add_argument("--freed", required=True, help="gates that the patch leaves without function, one a line")
    arguments = parser.parse_args()

    try:
        with open(arguments.patch) as patch_file:
            patch = json.load(patch_file)
        if not patch["points_rebuilt"]:
            raise MapError("the patch rebuilds no point, so the patched netlist is not reached")
        if patch["removed_registers"]:
            raise MapError(f"the patch removes registers {patch['removed_registers'][:4]}, "
                           "which must keep their clock and scan connections")
        if patch["disconnections"]:
            raise MapError("the patch disconnects pins without a new net")
        library = netlist_logic.Library(arguments.liberty)
        routed = netlist_logic.Netlist(arguments.routed, arguments.top, library)
        patched = netlist_logic.Netlist(arguments.patched, arguments.top, library)
        spares, ties = read_spares(arguments.spares, library)
        kinds = spare_kinds(spares, library)
        tie_nets(ties, routed)
        free = free_spares(spares, ties, routed)
        positions = read_positions(arguments.definition)
        for item in patch["connections"]:
            item["instance"] = verilog_name(item["instance"], routed)

        mapping = Mapping(routed, patch, free, ties, kinds, positions)
        mapping.decompose()
        mapping.assign()
        connections = mapping.connections()

        # Cells that the patch finder sweeps, less the spares and tie cells,
        # whose outputs are open in the routed netlist already
        spare_names = {spare.name for spare in spares}
        spare_names |= {tie[0] for cluster in ties.values() for tie in cluster.values()}
        removed = [verilog_name(name, routed) for name in patch["cells_removed"]]
        removed = [name for name in removed if name not in spare_names and drives_loads(routed, name)]
        tie_connections, disconnections, freed = mapping.free_gates(removed)
        connections += tie_connections

        changed = [item for item in connections
                   if routed.instances[item["instance"]].pins.get(item["pin"]) != item["net"]]
        apply(routed, changed, disconnections)
        left = differing_points(routed, patched, arguments.patterns, set(arguments.hold))
        if left:
            raise MapError(f"{len(left)} points of the mapped netlist differ on new values, such as {left[:3]}")
    except (MapError, eco_patch.PatchError, netlist_logic.NetlistError, OSError, KeyError) as error:
        print(f"SPARE MAP FAIL: {error}")
        return 1

    def named(net):
        return net if net.startswith("metal_net_") else eco_patch.database_name(net)

    used = []
    for node in mapping.nodes:
        spare = node["spare"]
        used.append({"instance": spare.name, "master": spare.master, "kind": spare.kind.name,
                     "cluster": spare.cluster, "x_um": spare.x, "y_um": spare.y,
                     "output": named(next(item["net"] for item in connections
                                          if item["instance"] == spare.name and item["pin"] == spare.kind.output)),
                     "gate": node["gate"],
                     "distance_um": round(abs(spare.x - node["target"][0]) + abs(spare.y - node["target"][1]), 3)})
    result = {
        "changed_points": patch["changed_points"],
        "points_rebuilt": patch["points_rebuilt"],
        "gates": [{"name": gate["name"], "master": gate["master"], "source": gate["source"],
                   "spare_cells": gate["cells"]} for gate in mapping.gates],
        "spares_used": used,
        "gates_freed": [dict(item, instance=eco_patch.database_name(item["instance"])) for item in freed],
        "connections": [{"instance": eco_patch.database_name(item["instance"]), "pin": item["pin"],
                         "net": named(item["net"])} for item in changed],
        "disconnections": [{"instance": eco_patch.database_name(item["instance"]), "pin": item["pin"]}
                           for item in disconnections],
        "cells_added": [],
        "cells_removed": [],
    }
    with open(arguments.output, "w") as output:
        json.dump(result, output, indent=1)
    with open(arguments.tcl, "w") as output:
        output.write("# Generated by scripts/spare_map.py\n")
        output.write(f"set patch {eco_patch.tcl_value(result)}\n")
    write_list(arguments.used, [def_name(item["instance"]) for item in used])
    write_list(arguments.freed, [def_name(item["instance"]) for item in result["gates_freed"]])

    print(f"free spares: {len(free) + len(used)} of {len(spares)}, of the kinds "
          + ", ".join(f"{kind.name} ({len([spare for spare in spares if spare.kind is kind])})" for kind in kinds))
    print(f"changed points: {len(patch['changed_points'])}")
    print(f"patch gates: {len(mapping.gates)}, mapped onto {len(used)} spare cells")
    for gate in mapping.gates:
        print(f"  {gate['name']} {gate['master']} -> {gate['cells']} spare cells")
    print("spares used:")
    for item in used:
        print(f"  {item['instance']} {item['master']} ({item['x_um']:.3f}, {item['y_um']:.3f}) "
              f"drives {item['output']}, {item['distance_um']:.1f} um from its aim")
    print(f"gates freed: {len(freed)}")
    for item in result["gates_freed"]:
        print(f"  {item['instance']} {item['master']} tied to cluster {item['cluster']}")
    print(f"connections: {len(changed)}, pins left open: {len(disconnections)}")
    print("SPARE MAP PASS")
    return 0


def drives_loads(netlist, name):
    instance = netlist.instances[name]
    view = netlist.library.cell(instance.cell)
    for pin, direction in view.directions.items():
        net = instance.pins.get(pin)
        if direction == "output" and net and (netlist.loads.get(net) or net in netlist.output_ports):
            return True
    return False


def verilog_name(name, netlist):
    """The routed netlist's name of a database name."""
    if name in netlist.instances:
        return name
    plain = name.replace("\\[", "[").replace("\\]", "]")
    if plain in netlist.instances:
        return plain
    raise MapError(f"instance {name} is not in the routed netlist")


if __name__ == "__main__":
    sys.exit(main())
