#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py : functional patch of a routed netlist
# ==============================================================================
"""Finds the gates and connections that give a routed netlist the function of
a patched RTL, given the synthesized netlist of that RTL.

Both netlists are simulated on the same random values of their registers,
ports and macro outputs. A register, macro input or output port whose next
value differs is a changed point, and so is one that still reads a register
that the patched netlist drops. Each changed point is connected to a copy of
its patched cone, built down to the routed netlist's registers, ports and
macro pins, or to routed nets whose values equal a patched net's on enough
patterns of both values. What then has no load is removed, and a removed
register's scan input joins its scan output's loads. Simulation on new
values must then find every point equal. Equivalence with the patched RTL is
proved by sign-off, not here.
"""

import argparse
import json
import random
import re
import sys

import netlist_logic

BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4")
PROVED_SUPPORT = 16


class PatchError(Exception):
    pass


def direction(cell, pin):
    return cell.directions.get(pin, cell.directions.get(pin.split("[")[0]))


def input_pins(cell, instance_pins):
    return [pin for pin in instance_pins if direction(cell, pin) == "input"]


def output_pins(cell, instance_pins):
    return [pin for pin in instance_pins if direction(cell, pin) == "output"]


def register_name(name):
    return name.split("$")[0]


def database_name(name):
    """The name that the layout database gives a Verilog identifier."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


# ------------------------------------------------------------------------------
# Bit-parallel simulation
# ------------------------------------------------------------------------------

class Simulator:
    """Values of every net of a netlist for a set of random patterns, each
    net's values one integer with a bit a pattern."""

    def __init__(self, netlist, width, held):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.held = held
        self.functions = {}
        self.gates = {}
        self.leaves = {}
        for name, instance in netlist.instances.items():
            cell = netlist.library.cell(instance.cell)
            if cell is None:
                continue
            outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
            if not cell.sequential and outputs and all(pin in cell.functions for pin in outputs):
                self.gates[name] = (instance, cell, [pin for pin in outputs if pin in instance.pins])
            else:
                self.leaves[name] = (instance, cell)
        self.order = self._order()

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.functions:
            expression = cell.functions[pin]
            if expression.text.strip() in ("0", "1"):
                constant = self.mask if expression.text.strip() == "1" else 0
                self.functions[key] = lambda values, constant=constant: constant
            else:
                expression.position = 0
                source = expression._or()
                mask = self.mask
                self.functions[key] = eval(f"lambda values: {source}", {
                    "value_not": lambda a: mask ^ a,
                    "value_and": lambda a, b: a & b,
                    "value_or": lambda a, b: a | b,
                    "value_xor": lambda a, b: a ^ b})
        return self.functions[key]

    def _order(self):
        """Gates in an order where every gate follows its drivers."""
        pending = {}
        order = []
        ready = []
        for name, (instance, cell, _) in self.gates.items():
            count = 0
            for pin in cell.inputs():
                net = instance.pins.get(pin)
                driver = self.netlist.drivers.get(net) if net else None
                if driver and driver[0] == "pin" and driver[1] in self.gates:
                    count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        loads = self.netlist.loads
        while ready:
            name = ready.pop()
            order.append(name)
            instance, _, outputs = self.gates[name]
            for pin in outputs:
                for load, _ in loads.get(instance.pins[pin], []):
                    if load in pending:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        if len(order) != len(self.gates):
            raise PatchError(f"{len(self.gates) - len(order)} gates lie on combinational loops")
        return order

    def leaf_values(self, generator_seed):
        """Random values of the leaves, by names that both netlists share.
        Each bus takes, pattern by pattern, uniform values or values of
        nearly all zeros or all ones, so that counts at zero or at their
        end and full masks occur often."""
        values = {}
        for value, net in netlist_logic.CONSTANT_NETS.items():
            values[net] = self.mask if value else 0
        for net, driver in self.netlist.drivers.items():
            if driver[0] == "port":
                port = driver[1]
                base = port.split("[")[0]
                values[net] = 0 if base in self.held else self.biased(generator_seed, ("port", port))
            elif driver[0] == "pin" and driver[1] in self.leaves:
                instance, cell = self.leaves[driver[1]]
                if cell.sequential:
                    value = self.biased(generator_seed, ("register", register_name(driver[1])))
                    values[net] = value if driver[2] in ("Q", "IQ") else self.mask ^ value
                else:
                    values[net] = self.biased(generator_seed, ("macro", driver[1], driver[2]))
        return values

    def biased(self, seed, key):
        bus = re.sub(r"\[\d+\]$", "", key[1]) if len(key) == 2 else key[1] + "/" + re.sub(r"\[\d+\]$", "", key[2])
        mode = random.Random(f"{seed}:mode:{bus}")
        uniform_draw = mode.getrandbits(self.width)
        low = mode.getrandbits(self.width) & uniform_draw
        high = (self.mask ^ uniform_draw) & mode.getrandbits(self.width)
        uniform = self.mask ^ (low | high)
        bits = random.Random(f"{seed}:{key}")
        flips = self.mask
        for _ in range(5):
            flips &= bits.getrandbits(self.width)
        return (bits.getrandbits(self.width) & uniform) | (high & (self.mask ^ flips)) | (low & flips)

    def leaf_key(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "constant":
            return None
        if driver[0] == "port":
            return ("port", driver[1])
        if driver[1] in self.leaves:
            instance, cell = self.leaves[driver[1]]
            if cell.sequential:
                return ("register", register_name(driver[1]), driver[2] in ("Q", "IQ"))
            return ("macro", driver[1], driver[2])
        return None

    def support(self, net, limit):
        """Leaves that a net depends on through gates, or None past limit."""
        if not hasattr(self, "supports"):
            self.supports = {}
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None or driver[0] != "pin" or driver[1] not in self.gates:
                key = self.leaf_key(current)
                self.supports[current] = frozenset() if key is None else frozenset([key])
                stack.pop()
                continue
            instance, cell, _ = self.gates[driver[1]]
            inputs = [instance.pins[pin] for pin in cell.inputs() if pin in instance.pins]
            waiting = [item for item in inputs if item not in self.supports]
            if waiting:
                stack.extend(waiting)
                continue
            found = frozenset()
            for item in inputs:
                if self.supports[item] is None:
                    found = None
                    break
                found = found | self.supports[item]
                if len(found) > limit:
                    found = None
                    break
            self.supports[current] = found
            stack.pop()
        return self.supports[net]

    def evaluate(self, net, leaf_values, mask, memo):
        """Value of a net from values of its support's leaves."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None or driver[0] != "pin" or driver[1] not in self.gates:
                if driver and driver[0] == "constant":
                    memo[current] = mask if driver[1] else 0
                else:
                    key = self.leaf_key(current)
                    if key[0] == "register":
                        base = leaf_values[("register", key[1], True)]
                        memo[current] = base if key[2] else mask ^ base
                    else:
                        memo[current] = leaf_values[key]
                stack.pop()
                continue
            instance, cell, _ = self.gates[driver[1]]
            pins = [pin for pin in cell.inputs() if pin in instance.pins]
            waiting = [instance.pins[pin] for pin in pins if instance.pins[pin] not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            inputs = {pin: memo[instance.pins[pin]] for pin in pins}
            memo[current] = self.function(cell, driver[2])(inputs) & mask
            stack.pop()
        return memo[net]

    def run(self, values, forced=None):
        forced = forced or {}
        for net, value in forced.items():
            values[net] = value
        for name in self.order:
            instance, cell, outputs = self.gates[name]
            inputs = {pin: values.get(instance.pins[pin], 0) for pin in cell.inputs() if pin in instance.pins}
            for pin in outputs:
                net = instance.pins[pin]
                if net in forced:
                    continue
                values[net] = self.function(cell, pin)(inputs)
        return values

    def sinks(self):
        """Register, clock gate and macro inputs and output ports, by shared
        names; clock and scan pins are left out."""
        found = {}
        self.sink_pins = {}
        for name, (instance, cell) in self.leaves.items():
            owner = register_name(name) if cell.sequential else name
            for pin in input_pins(cell, instance.pins):
                if pin not in ("CLK", "SI", "SE") and not pin.startswith("scan_"):
                    found[(owner, pin)] = instance.pins[pin]
                    self.sink_pins[(owner, pin)] = (name, pin)
        for net, ports in self.netlist.output_ports.items():
            for port in ports:
                if not port.startswith("scan_out"):
                    found[("port", port)] = net
        return found


def stable_random(seed, key, width):
    return random.Random(f"{seed}:{key}").getrandbits(width)


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

class Patch:
    def __init__(self, routed, patched, width, seed, held):
        self.routed = Simulator(routed, width, held)
        self.patched = Simulator(patched, width, held)
        self.width = width
        self.mask = self.routed.mask
        self.seed = seed
        self.cells = []
        self.connections = []
        self.disconnections = []
        self.rebuilt = []
        self.built = {}
        self.built_exact = {}
        self.exact = set()
        self.proved = 0
        self.count = 0
        self.trusted = max(1, width // 64)
        self.removed_registers = []
        self.prefix = "eco"

    # Values

    def simulate(self):
        self.routed_values = self.routed.run(self.routed.leaf_values(self.seed))
        self.patched_values = self.patched.run(self.patched.leaf_values(self.seed))
        self.tainted = self.taint()
        self.by_value = {}
        for net, value in self.routed_values.items():
            driver = self.routed.netlist.drivers.get(net)
            if driver is None or net in self.tainted:
                continue
            self.by_value.setdefault(value, []).append(net)

    def taint(self):
        """Nets that a removed register reaches through gates."""
        netlist = self.routed.netlist
        front = []
        for name in self.removed_registers:
            instance = netlist.instances[name]
            front.extend(net for pin, net in instance.pins.items() if pin in ("Q", "QN"))
        reached = set(front)
        while front:
            net = front.pop()
            for name, _ in netlist.loads.get(net, []):
                if name in self.routed.gates:
                    instance, _, outputs = self.routed.gates[name]
                    for pin in outputs:
                        output = instance.pins[pin]
                        if output not in reached:
                            reached.add(output)
                            front.append(output)
        return reached

    def live_tainted(self):
        """Tainted nets that feed a kept register, macro or port directly."""
        sinks = {net for key, net in self.routed.sinks().items() if key[0] not in self.removed_names()}
        return [net for net in self.tainted if net in sinks]

    def changed(self):
        routed_sinks = self.routed.sinks()
        patched_sinks = self.patched.sinks()
        changed = {}
        for key, net in patched_sinks.items():
            if key not in routed_sinks:
                raise PatchError(f"the patched netlist adds {key[0]}/{key[1]}, which the patch does not do")
            if self.routed_values.get(routed_sinks[key], 0) != self.patched_values.get(net, 0):
                changed[key] = routed_sinks[key]
        return changed, routed_sinks, patched_sinks

    # Rectification

    def build(self, patched_net, exact=False):
        """Routed net with a patched net's function. Registers, ports and
        macro pins are joined by name. A gate's output is taken from a routed
        net of the same values only where the values change often enough to
        tell functions apart; otherwise the patched gate is copied."""
        memo = self.built_exact if exact else self.built
        if patched_net in memo:
            return memo[patched_net]
        driver = self.patched.netlist.drivers.get(patched_net)
        if driver is None:
            raise PatchError(f"patched net {patched_net} has no driver")
        net = None
        if driver[0] == "constant":
            net = self.tie(driver[1])
        elif driver[0] == "port":
            net = self.routed_port(driver[1])
        elif driver[1] in self.patched.leaves:
            net = self.routed_leaf(driver[1], driver[2])
        else:
            value = self.patched_values.get(patched_net, 0)
            ones = bin(value).count("1")
            if not exact and min(ones, self.width - ones) >= self.trusted:
                net = self.proved_match(patched_net, self.by_value.get(value, []))
            if net is None:
                instance, cell, _ = self.patched.gates[driver[1]]
                pins = {pin: self.build(instance.pins[pin], exact)
                        for pin in sorted(cell.inputs()) if pin in instance.pins}
                self.count += 1
                net = f"{self.prefix}_net_{self.count}"
                pins[driver[2]] = net
                self.cells.append({"name": f"{self.prefix}_cell_{self.count}", "master": instance.cell,
                                   "pins": pins, "source": driver[1]})
        memo[patched_net] = net
        return net

    def proved_match(self, patched_net, candidates):
        """A routed net proved equal to a patched net over every value of
        their common support, which must hold at most PROVED_SUPPORT leaves."""
        patched_support = self.patched.support(patched_net, PROVED_SUPPORT)
        if not patched_support:
            return None
        for candidate in candidates:
            if self.routed.support(candidate, PROVED_SUPPORT) != patched_support:
                continue
            keys = sorted({(key[0], key[1], True) if key[0] == "register" else key for key in patched_support},
                          key=str)
            width = 1 << len(keys)
            mask = (1 << width) - 1
            leaf_values = {}
            for index, key in enumerate(keys):
                period = 1 << index
                block = ((1 << period) - 1) << period
                pattern = 0
                for start in range(0, width, 2 * period):
                    pattern |= block << start
                leaf_values[key] = pattern & mask
            if self.patched.evaluate(patched_net, leaf_values, mask, {}) == \
                    self.routed.evaluate(candidate, leaf_values, mask, {}):
                self.proved += 1
                return candidate
        return None

    def tie(self, value):
        self.count += 1
        net = f"{self.prefix}_net_{self.count}"
        master, pin = ("TIEHIx1_ASAP7_75t_R", "H") if value else ("TIELOx1_ASAP7_75t_R", "L")
        self.cells.append({"name": f"{self.prefix}_cell_{self.count}", "master": master, "pins": {pin: net}, "source": None})
        return net

    def routed_port(self, port):
        """The routed net of an input port: its input buffer's output where
        the port meets a buffer alone, since a port may meet no other logic."""
        netlist = self.routed.netlist
        for net, driver in netlist.drivers.items():
            if driver == ("port", port):
                loads = netlist.loads.get(net, [])
                if len(loads) == 1:
                    instance = netlist.instances[loads[0][0]]
                    if instance.cell.startswith("BUF") and "Y" in instance.pins:
                        return instance.pins["Y"]
                return net
        raise PatchError(f"input port {port} is not in the routed netlist")

    def routed_leaf(self, name, pin):
        netlist = self.routed.netlist
        cell = self.patched.leaves[name][1]
        if cell.sequential:
            matches = [other for other, (_, view) in self.routed.leaves.items()
                       if view.sequential and register_name(other) == register_name(name)]
        else:
            matches = [name] if name in netlist.instances else []
        if len(matches) != 1:
            raise PatchError(f"{name} has {len(matches)} counterparts in the routed netlist")
        net = netlist.instances[matches[0]].pins.get(pin)
        if net is None:
            raise PatchError(f"{matches[0]} has no pin {pin} in the routed netlist")
        return net
    def rectify(self):
        """Each changed point, and each point that still reads a removed
        register through masked logic, takes its patched cone."""
        self.simulate()
        changed, routed_sinks, patched_sinks = self.changed()
        direct = {key for key in changed if key[0] not in self.removed_names()}
        direct |= {key for key, net in routed_sinks.items()
                   if key in patched_sinks and key[0] not in self.removed_names() and net in self.tainted}
        for key in sorted(direct):
            instance, pin = self.routed.sink_pins[key]
            first = len(self.cells)
            net = self.build(patched_sinks[key], exact="*" in self.exact or key[0] in self.exact)
            for cell in self.cells[first:]:
                self.add_to_netlist(cell)
            self.reconnect(instance, pin, net)
        self.rebuilt = sorted(f"{key[0]}/{key[1]}" for key in direct)
        self.simulate_after(None)

    def reconnect(self, instance, pin, net):
        netlist = self.routed.netlist
        old = netlist.instances[instance].pins[pin]
        netlist.loads[old] = [load for load in netlist.loads.get(old, []) if load != (instance, pin)]
        netlist.instances[instance].pins[pin] = net
        netlist.loads.setdefault(net, []).append((instance, pin))
        self.connections.append({"instance": instance, "pin": pin, "net": net})

    def removed_names(self):
        return {register_name(name) for name in self.removed_registers}

    def simulate_after(self, net):
        self.routed = Simulator(self.routed.netlist, self.width, self.routed.held)
        self.simulate()

    def add_to_netlist(self, cell):
        netlist = self.routed.netlist
        instance = netlist_logic.Instance(cell["name"], cell["master"])
        instance.pins = dict(cell["pins"])
        netlist.instances[cell["name"]] = instance
        view = netlist.library.cell(cell["master"])
        for pin, net in instance.pins.items():
            if view.directions[pin] == "output":
                netlist.drivers[net] = ("pin", cell["name"], pin)
            else:
                netlist.loads.setdefault(net, []).append((cell["name"], pin))


# ------------------------------------------------------------------------------
# Removal of what lost its loads
# ------------------------------------------------------------------------------

def sweep(patch):
    """Cells left without a load, and the scan connections that bypass the
    removed registers."""
    netlist = patch.routed.netlist
    library = netlist.library
    pins = {name: dict(instance.pins) for name, instance in netlist.instances.items()}
    masters = {name: instance.cell for name, instance in netlist.instances.items()}

    def view(name):
        return library.cell(masters[name])

    def outputs_of(name):
        return output_pins(view(name), pins[name])

    def inputs_of(name):
        return input_pins(view(name), pins[name])

    loads = {}
    drivers = {}
    for name in pins:
        if view(name) is None:
            continue
        for pin in inputs_of(name):
            loads.setdefault(pins[name][pin], set()).add((name, pin))
        for pin in outputs_of(name):
            drivers[pins[name][pin]] = name
    ports = set(netlist.output_ports)
    removable = set(patch.removed_registers)
    removed = []
    dead = set()

    def is_dead(name):
        cell = view(name)
        if cell is None or name in dead:
            return False
        if cell.sequential and name not in removable:
            return False
        if not cell.sequential and not cell.functions:
            return False
        return all(pins[name][pin] not in ports and not loads.get(pins[name][pin]) for pin in outputs_of(name))

    pending = [name for name in pins if view(name) is not None]

    def drain():
        while pending:
            name = pending.pop()
            if is_dead(name):
                dead.add(name)
                removed.append(name)
                for pin in inputs_of(name):
                    net = pins[name][pin]
                    loads.get(net, set()).discard((name, pin))
                    if net in drivers:
                        pending.append(drivers[net])

    # Removed registers go first, since their next-state logic reads them
    for register in patch.removed_registers:
        dead.add(register)
        removed.append(register)
        for pin in inputs_of(register):
            net = pins[register][pin]
            loads.get(net, set()).discard((register, pin))
            if net in drivers:
                pending.append(drivers[net])
    drain()
    restitched = []
    for register in patch.removed_registers:
        scan_in = pins[register].get("SI")
        if scan_in is None:
            raise PatchError(f"removed register {register} has no scan input")
        for pin in outputs_of(register):
            net = pins[register][pin]
            for load, load_pin in sorted(loads.get(net, set())):
                if load_pin != "SI" and not masters[load].startswith(BUFFERS + ("INV",)):
                    raise PatchError(f"removed register {register} still drives {load}/{load_pin}")
                restitched.append({"instance": load, "pin": load_pin, "net": scan_in})
                loads[net].discard((load, load_pin))
                pins[load][load_pin] = scan_in
                loads.setdefault(scan_in, set()).add((load, load_pin))
    kept = [register for register in patch.removed_registers if register not in dead]
    if kept:
        raise PatchError(f"registers {kept} keep loads")
    idle = [name for name in removed if name.startswith(f"{patch.prefix}_cell_")]
    if idle:
        raise PatchError(f"new cells without loads: {idle}")
    return removed, restitched


def tcl_value(value):
    """A JSON-like value as a Tcl dictionary or list."""
    if isinstance(value, dict):
        return "[dict create " + " ".join(f"{tcl_word(key)} {tcl_value(item)}" for key, item in value.items()) + "]"
    if isinstance(value, list):
        return "[list " + " ".join(tcl_value(item) for item in value) + "]"
    if value is None:
        return "{}"
    return tcl_word(str(value))


def tcl_word(text):
    """A braced Tcl word; names hold backslashes and brackets but no braces."""
    if "{" in text or "}" in text:
        raise PatchError(f"name {text} holds a brace")
    return "{" + text + "}"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def removed_list(path):
    """The removed cells of a patch as the sign-off configuration's [frozen]
    exceptions, by the names that the layout prints."""
    with open(path) as patch_file:
        patch = json.load(patch_file)
    lines = ["# ==============================================================================",
             "# removed.toml : cells that the patch of change 1 removes",
             "# ==============================================================================",
             "# Generated by scripts/eco_patch.py --removed-list from the ECO's patch,",
             "# for the [frozen] exceptions of signoff/ste_trk_eco.toml.",
             "", "[frozen]", "except = ["]
    for name in patch["cells_removed"]:
        lines.append(f'  "{name.replace(chr(92), "")}",')
    lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    sys.setrecursionlimit(100000)
    if len(sys.argv) == 3 and sys.argv[1] == "--removed-list":
        sys.stdout.write(removed_list(sys.argv[2]))
        return 0
    parser = argparse.ArgumentParser(description="Functional patch of a routed netlist.")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="input port held at 0, such as scan_en")
    parser.add_argument("--patterns", type=int, default=1024)
    parser.add_argument("--exact", action="append", default=[],
                        help="register whose patched cone is copied down to registers, ports and macro pins, "
                             "with no net taken by its values")
    parser.add_argument("--prefix", default="eco",
                        help="prefix of the new cells' and nets' names, which the routed netlist must not use")
    parser.add_argument("--output", required=True, help="the patch as JSON")
    parser.add_argument("--tcl", required=True, help="the patch as a Tcl dictionary, for the layout")
    arguments = parser.parse_args()

    try:
        library = netlist_logic.Library(arguments.liberty)
        routed = netlist_logic.Netlist(arguments.routed, arguments.top, library)
        patched = netlist_logic.Netlist(arguments.patched, arguments.top, library)
        patch = Patch(routed, patched, arguments.patterns, 1, set(arguments.hold))
        patch.exact = set(arguments.exact)
        patch.prefix = arguments.prefix
        taken = [net for net in routed.drivers if net.startswith(f"{arguments.prefix}_")]
        if taken:
            raise PatchError(f"the routed netlist already has nets named {arguments.prefix}_*, such as {taken[0]}")
        routed_registers = {register_name(name) for name, (_, cell) in patch.routed.leaves.items() if cell.sequential}
        patched_registers = {register_name(name) for name, (_, cell) in patch.patched.leaves.items() if cell.sequential}
        added = patched_registers - routed_registers
        if added:
            raise PatchError(f"the patched netlist adds registers {sorted(added)[:4]}")
        patch.removed_registers = sorted(name for name, (_, cell) in patch.routed.leaves.items()
                                         if cell.sequential and register_name(name) not in patched_registers)
        patch.simulate()
        first_changed = sorted(f"{key[0]}/{key[1]}" for key in patch.changed()[0])
        patch.rectify()
        removed, restitched = sweep(patch)

        # New values: every point must match
        check = Patch(patch.routed.netlist, patched, arguments.patterns, 2, set(arguments.hold))
        check.removed_registers = patch.removed_registers
        check.simulate()
        left = [key for key in check.changed()[0] if key[0] not in check.removed_names()]
        if left:
            raise PatchError(f"{len(left)} points differ on new values, such as {sorted(left)[:3]}")
    except (PatchError, netlist_logic.NetlistError, OSError) as error:
        print(f"ECO PATCH FAIL: {error}")
        return 1

    def named(net):
        return net if net.startswith(f"{arguments.prefix}_net_") or net.startswith("1'b") else database_name(net)

    result = {
        "changed_points": first_changed,
        "removed_registers": [database_name(name) for name in patch.removed_registers],
        "points_rebuilt": patch.rebuilt,
        "cells_added": [{"name": cell["name"], "master": cell["master"],
                         "pins": {pin: named(net) for pin, net in cell["pins"].items()},
                         "source": cell["source"]} for cell in patch.cells],
        "disconnections": [{"instance": database_name(item["instance"]), "pin": item["pin"]}
                           for item in patch.disconnections],
        "connections": [{"instance": database_name(item["instance"]), "pin": item["pin"],
                         "net": named(item["net"])} for item in patch.connections + restitched],
        "cells_removed": [database_name(name) for name in removed],
    }
    with open(arguments.output, "w") as output:
        json.dump(result, output, indent=1)
    with open(arguments.tcl, "w") as output:
        output.write("# Generated by scripts/eco_patch.py\n")
        output.write(f"set patch {tcl_value(result)}\n")
    print(f"changed points: {len(first_changed)}")
    for point in first_changed:
        print(f"  {point}")
    print(f"removed registers: {len(patch.removed_registers)}")
    print(f"points given their patched cone: {len(patch.rebuilt)}")
    for point in patch.rebuilt:
        print(f"  {point}")
    print(f"routed nets taken, each proved over its support: {patch.proved}")
    print(f"cells added: {len(patch.cells)}")
    print(f"cells removed: {len(removed)}")
    print(f"scan inputs reconnected: {len(restitched)}")
    print("ECO PATCH PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
