#!/usr/bin/env python3
# ==============================================================================
# upf_check.py : power intent held against the netlist and layout
# ==============================================================================
"""Holds the UPF against the flat netlist, the DEF of the same stage and the
elaborated RTL, through which the isolation signals, named as RTL ports, are
led to their registers. Clamps are found by function, since synthesis merges
them into the logic they feed. Exits 1 on any fault, and on any UPF command
or netlist that it cannot read."""

import argparse
import collections
import itertools
import json
import re
import subprocess
import sys

import netlist_logic

UPF_COMMANDS = (
    "upf_version", "create_power_domain", "create_supply_port", "create_supply_net",
    "connect_supply_net", "create_supply_set", "associate_supply_set", "add_port_state",
    "create_pst", "add_pst_state", "set_isolation", "use_interface_cell",
)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--upf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--rtl", required=True, help="JSON netlist of the elaborated RTL")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--functional", action="append", default=[],
                        help="PORT=VALUE held in functional mode, repeated")
    parser.add_argument("--examples", type=int, default=3, help="faults printed of each kind")
    return parser.parse_args()


# ------------------------------------------------------------------------------
# Power intent
# ------------------------------------------------------------------------------

TCL_RECORDER = """
package require json::write
set ::records {}
foreach command {%s} {
  proc $command args [format {
    set words {}
    foreach argument $args {
      set elements {}
      foreach element [lrange $argument 0 end] {
        lappend elements [json::write string $element]
      }
      lappend words [json::write array {*}$elements]
    }
    lappend ::records [json::write object command [json::write string %%s] words [json::write array {*}$words]]
  } $command]
}
source {%s}
puts [json::write array {*}$::records]
"""


def read_upf(path):
    script = TCL_RECORDER % (" ".join(UPF_COMMANDS), path)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise netlist_logic.NetlistError(f"UPF not read: {result.stderr.strip() or result.stdout.strip()}")
    return json.loads(result.stdout)


def options(words):
    """Positional words and -option values of one command."""
    positional = []
    values = collections.defaultdict(list)
    index = 0
    while index < len(words):
        word = words[index]
        if len(word) == 1 and word[0].startswith("-"):
            name = word[0][1:]
            if index + 1 < len(words) and not (len(words[index + 1]) == 1 and words[index + 1][0].startswith("-")):
                values[name].append(words[index + 1])
                index += 2
            else:
                values[name].append([])
                index += 1
        else:
            positional.append(word)
            index += 1
    return positional, values


class PowerIntent:
    def __init__(self, records):
        self.domains = {}
        self.supply_ports = set()
        self.supply_nets = set()
        self.supply_sets = {}
        self.primary = {}
        self.port_states = {}
        self.strategies = {}
        self.interface_cells = {}
        self.pst_supplies = []
        self.faults = []
        for record in records:
            positional, values = options(record["words"])
            if record["command"] != "upf_version":
                getattr(self, "_" + record["command"])(positional, values)

    def _create_power_domain(self, positional, values):
        name = positional[0][0]
        elements = [element for entry in values.get("elements", []) for element in entry]
        self.domains[name] = {"elements": elements, "scope": "include_scope" in values}

    def _create_supply_port(self, positional, _):
        self.supply_ports.add(positional[0][0])

    def _create_supply_net(self, positional, _):
        self.supply_nets.add(positional[0][0])

    def _connect_supply_net(self, positional, values):
        net = positional[0][0]
        for port in values.get("ports", [[]])[0]:
            if port not in self.supply_ports:
                self.faults.append(f"supply net {net} connects to {port}, which is no supply port")

    def _create_supply_set(self, positional, values):
        functions = {entry[0]: entry[1] for entry in values.get("function", []) if len(entry) == 2}
        self.supply_sets[positional[0][0]] = functions

    def _associate_supply_set(self, positional, values):
        for handle in values.get("handle", []):
            domain, _, kind = handle[0].partition(".")
            if kind == "primary":
                self.primary[domain] = positional[0][0]

    def _add_port_state(self, positional, values):
        self.port_states[positional[0][0]] = {entry[0] for entry in values.get("state", []) if entry}

    def _add_pst_state(self, positional, values):
        states = values.get("state", [[]])[0]
        for port, state in zip(self.pst_supplies, states):
            if state not in self.port_states.get(port, set()):
                self.faults.append(f"power state {positional[0][0]} names state {state} of {port}, which has none")

    def _create_pst(self, _, values):
        self.pst_supplies = values.get("supplies", [[]])[0]
        for supply in self.pst_supplies:
            if supply not in self.port_states:
                self.faults.append(f"power state table names {supply}, which has no port state")

    def _set_isolation(self, positional, values):
        name = positional[0][0]
        single = {key: entry[0][0] if entry and entry[0] else None for key, entry in values.items()}
        self.strategies[name] = {
            "domain": single.get("domain"),
            "elements": [element for entry in values.get("elements", []) for element in entry],
            "exclude": [element for entry in values.get("exclude_elements", []) for element in entry],
            "applies_to": single.get("applies_to"),
            "signal": single.get("isolation_signal"),
            "sense": single.get("isolation_sense") or "high",
            "supply": single.get("isolation_supply"),
            "clamp": single.get("clamp_value"),
            "location": single.get("location"),
        }

    def _use_interface_cell(self, _, values):
        strategy = values.get("strategy", [[None]])[0][0]
        cells = [cell for entry in values.get("lib_cells", []) for cell in entry]
        self.interface_cells.setdefault(strategy, []).extend(cells)


# ------------------------------------------------------------------------------
# Layout supplies
# ------------------------------------------------------------------------------

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def_supplies(path):
    components = {}
    supplies = {}
    section = None
    entry = []
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("SPECIALNETS"):
                section = "special"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components" and line.lstrip().startswith("- "):
                words = line.split()
                components[words[1]] = words[2]
            elif section == "special":
                entry.append(line)
                if line.rstrip().endswith(";"):
                    text = "".join(entry)
                    entry = []
                    name = text.split()[1]
                    head = re.split(r"\s\+\s", text, maxsplit=1)
                    use = re.search(r"\+\s+USE\s+(\w+)", text)
                    supplies[name] = {"use": use.group(1) if use else None,
                                      "pins": CONNECTION.findall(head[0])}
    return components, supplies


# ------------------------------------------------------------------------------
# Isolation signals through the RTL
# ------------------------------------------------------------------------------

def rtl_register_names(rtl, top, signal):
    """Netlist names that the register or port behind an RTL signal can have."""
    module = rtl["modules"][top]
    netnames = module["netnames"]
    if signal not in netnames:
        return None, f"the RTL has no signal {signal}"
    bits = netnames[signal]["bits"]
    if len(bits) != 1:
        return None, f"{signal} is {len(bits)} bits wide"
    bit = bits[0]
    for port, entry in module["ports"].items():
        if entry["direction"] == "input" and bit in entry["bits"]:
            return {"port": f"{port}[{entry['bits'].index(bit)}]" if len(entry["bits"]) > 1 else port}, None
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        for pin, connected in cell["connections"].items():
            if directions.get(pin) == "output" and bit in connected:
                if not cell["type"].startswith(("$dff", "$sdff", "$adff", "$dffe", "$sdffe", "$sdffce", "$aldff")):
                    return None, f"{signal} is driven by a {cell['type']}, not by a register"
                names = []
                for name, entry in netnames.items():
                    if name.startswith("$") or bit not in entry["bits"]:
                        continue
                    position = entry["bits"].index(bit)
                    width = len(entry["bits"])
                    offset = entry.get("offset", 0)
                    index = offset + (width - 1 - position if entry.get("upto") else position)
                    names.append(f"{name}[{index}]" if width > 1 else name)
                return {"register": names}, None
    return None, f"nothing drives {signal} in the RTL"


def netlist_register(netlist, names):
    found = [instance for instance in netlist.instances
             if any(instance == name or instance.startswith(name + "$") for name in names)]
    return found


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Check:
    def __init__(self, arguments):
        self.arguments = arguments
        self.faults = collections.defaultdict(list)
        self.intent = PowerIntent(read_upf(arguments.upf))
        for fault in self.intent.faults:
            self.fault("power states", fault)
        self.library = netlist_logic.Library(arguments.liberty)
        self.netlist = netlist_logic.Netlist(arguments.netlist, arguments.top, self.library)
        with open(arguments.rtl) as rtl:
            self.rtl = json.load(rtl)
        self.components, self.supplies = read_def_supplies(arguments.layout)
        self.functional = {}
        for entry in arguments.functional:
            port, _, value = entry.partition("=")
            if port not in self.netlist.ports:
                raise netlist_logic.NetlistError(f"{arguments.top} has no port {port}")
            self.functional[port] = int(value)
        self.figures = {}
        self.clamp_values = collections.Counter()
        self.enables = {}

    def fault(self, kind, text):
        self.faults[kind].append(text)

    def domain_of(self, instance):
        for name, domain in self.intent.domains.items():
            if instance in domain["elements"]:
                return name
        scopes = [name for name, domain in self.intent.domains.items() if domain["scope"]]
        return scopes[0] if scopes else None

    # Domains and supplies

    def check_domains(self):
        scopes = [name for name, domain in self.intent.domains.items() if domain["scope"]]
        if len(scopes) != 1:
            self.fault("domains", f"{len(scopes)} domains include the scope, expected 1")
        blocks = set()
        for name, domain in self.intent.domains.items():
            for element in domain["elements"]:
                instance = self.netlist.instances.get(element)
                if instance is None:
                    self.fault("domains", f"{name} names {element}, which is no instance of the netlist")
                else:
                    blocks.add(instance.cell)
        for instance in self.netlist.instances.values():
            if instance.cell in blocks and self.domain_of(instance.name) in scopes:
                self.fault("domains", f"{instance.name} ({instance.cell}) is in no domain of its own")
        self.blocks = blocks

    def check_supplies(self):
        for name in self.intent.supply_nets:
            if name not in self.supplies:
                self.fault("supplies", f"supply net {name} is not in the layout")
        rails = {}
        for domain in self.intent.domains:
            supply_set = self.intent.primary.get(domain)
            functions = self.intent.supply_sets.get(supply_set)
            if functions is None:
                self.fault("supplies", f"domain {domain} has no primary supply set")
                continue
            for kind, net in functions.items():
                if net not in self.intent.supply_nets:
                    self.fault("supplies", f"supply set {supply_set} names {net}, which is no supply net")
            rails[domain] = functions
        connections = collections.defaultdict(dict)
        for net, entry in self.supplies.items():
            kind = {"POWER": "power", "GROUND": "ground"}.get(entry["use"])
            if kind is None:
                continue
            for instance, _ in entry["pins"]:
                members = self.components if instance == "*" else [instance]
                for member in members:
                    previous = connections[member].get(kind)
                    if previous is not None and previous != net:
                        self.fault("supplies", f"{member} is on both {previous} and {net}")
                    connections[member][kind] = net
        counts = collections.Counter()
        for instance, cell in self.components.items():
            domain = self.domain_of(instance)
            expected = rails.get(domain, {})
            for kind in ("power", "ground"):
                actual = connections.get(instance, {}).get(kind)
                if actual != expected.get(kind):
                    self.fault("supplies", f"{instance} ({cell}, {domain}) is on {kind} net {actual},"
                               f" expected {expected.get(kind)}")
                elif kind == "power":
                    counts[(domain, actual)] += 1
        self.connections = connections
        self.figures["supplies"] = counts

    # Isolation

    def register_values(self, strategy, asserted, functional_values):
        """Fixed nets of the isolation signal's register or port."""
        found, problem = rtl_register_names(self.rtl, self.arguments.top, strategy["signal"].replace("/", "."))
        if problem:
            return None, problem
        active = 1 if strategy["sense"] == "high" else 0
        value = active if asserted else 1 - active
        if "port" in found:
            if found["port"] not in self.netlist.ports and found["port"].split("[")[0] not in self.netlist.ports:
                return None, f"isolation signal {strategy['signal']} is port {found['port']}, which the netlist lacks"
            self.enables[strategy["signal"]] = found["port"]
            return {self.netlist.resolve(found["port"]): value}, None
        registers = netlist_register(self.netlist, found["register"])
        if len(registers) != 1:
            return None, (f"isolation signal {strategy['signal']} is register {found['register'][0]} of the RTL,"
                          f" which the netlist holds {len(registers)} times")
        instance = self.netlist.instances[registers[0]]
        self.enables[strategy["signal"]] = registers[0]
        cell = self.library.cell(instance.cell)
        if not cell.states:
            return None, f"{registers[0]} is no flip-flop"
        inputs = self.netlist.input_values(instance, functional_values)
        for pin in cell.inputs():
            trial = {}
            for data in (0, 1):
                probe = dict(inputs)
                probe[pin] = data
                trial[data] = {state: entry["next_state"].evaluate(probe) for state, entry in cell.states.items()}
            states = list(cell.states)
            if all(trial[0][state] is not None and trial[1][state] is not None
                   and trial[0][state] != trial[1][state] for state in states):
                fixed = {}
                for output, function in cell.functions.items():
                    if function.inputs & set(states) and output in instance.pins:
                        fixed[instance.pins[output]] = function.evaluate(trial[value])
                return fixed, None
        return None, f"{registers[0]} has no data pin in functional mode"

    def covered_pins(self, strategy):
        pins = set()
        excluded = set()
        for element in strategy["elements"]:
            instance_name, _, pin = element.partition("/")
            pins |= self.output_pins(instance_name, pin, strategy)
        for element in strategy["exclude"]:
            instance_name, _, pin = element.partition("/")
            excluded |= self.output_pins(instance_name, pin, strategy)
        return pins - excluded

    def output_pins(self, instance_name, pin, strategy):
        instance = self.netlist.instances.get(instance_name)
        if instance is None:
            self.fault("isolation", f"a strategy names {instance_name}, which is no instance")
            return set()
        if self.domain_of(instance_name) != strategy["domain"]:
            self.fault("isolation", f"a strategy of {strategy['domain']} names {instance_name}, which is not in it")
        cell = self.library.cell(instance.cell)
        outputs = {name for name in instance.pins
                   if cell.directions.get(name, cell.directions.get(name.split("[")[0])) == "output"}
        if not pin:
            return {(instance_name, name) for name in outputs}
        if pin not in outputs:
            self.fault("isolation", f"a strategy names {instance_name}/{pin}, which is no output pin")
            return set()
        return {(instance_name, pin)}

    def check_isolation(self):
        functional_values = netlist_logic.propagate(self.netlist, self.functional)
        coverage = collections.Counter()
        clamp_cells = set()
        masters = collections.Counter()
        for name, strategy in sorted(self.intent.strategies.items()):
            if strategy["domain"] not in self.intent.domains:
                self.fault("isolation", f"{name} names domain {strategy['domain']}, which is not created")
                continue
            if strategy["applies_to"] != "outputs":
                self.fault("isolation", f"{name} applies to {strategy['applies_to']}, which this check does not read")
                continue
            if strategy["clamp"] not in ("0", "1"):
                self.fault("isolation", f"{name} has clamp value {strategy['clamp']}")
                continue
            supply = self.intent.supply_sets.get(strategy["supply"], {}).get("power")
            if supply is None:
                self.fault("isolation", f"{name} names isolation supply {strategy['supply']}, which is no supply set")
            if strategy["signal"] is None:
                self.fault("isolation", f"{name} has no isolation signal")
                continue
            on, problem = self.register_values(strategy, True, functional_values)
            off, _ = self.register_values(strategy, False, functional_values)
            if problem:
                self.fault("enables", f"{name}: {problem}")
                continue
            values_on = netlist_logic.propagate(self.netlist, {**self.functional, **on})
            values_off = netlist_logic.propagate(self.netlist, {**self.functional, **off})
            allowed = set(self.intent.interface_cells.get(name, []))
            for instance_name, pin in sorted(self.covered_pins(strategy)):
                coverage[(instance_name, pin)] += 1
                net = self.netlist.instances[instance_name].pins[pin]
                for port in self.netlist.output_ports.get(net, []):
                    self.fault("clamps", f"{instance_name}/{pin} drives port {port} with no clamp")
                for load in sorted({load for load, _ in self.netlist.loads.get(net, [])}):
                    problem = self.clamp_problem(load, net, int(strategy["clamp"]), values_on, values_off)
                    if problem:
                        self.fault("clamps", f"{instance_name}/{pin} loads {load}: {problem}")
                        continue
                    clamp_cells.add(load)
                    master = self.netlist.instances[load].cell
                    masters[master] += 1
                    if allowed and master not in allowed:
                        self.fault("interface cells", f"{name}: clamp {load} of {instance_name}/{pin} is {master},"
                                   f" not one of {' '.join(sorted(allowed))}")
                    power = self.connections.get(load, {}).get("power")
                    if supply is not None and power != supply:
                        self.fault("clamps", f"{load}, clamp of {instance_name}/{pin}, is on {power}, not on {supply}")
        for block in self.blocks:
            for instance in self.netlist.instances.values():
                if instance.cell != block:
                    continue
                cell = self.library.cell(block)
                for pin in instance.pins:
                    if cell.directions.get(pin, cell.directions.get(pin.split("[")[0])) != "output":
                        continue
                    if coverage[(instance.name, pin)] != 1:
                        self.fault("isolation", f"{instance.name}/{pin} is covered by {coverage[(instance.name, pin)]}"
                                   " strategies, expected 1")
        self.figures["pins"] = len(coverage)
        self.figures["clamps"] = len(clamp_cells)
        self.figures["masters"] = masters

    def clamp_problem(self, load, net, clamp_value, values_on, values_off):
        """None for a clamp gate, else what the load is. A gate that passes the
        pin unchanged with the signal released proves the clamp value too."""
        instance = self.netlist.instances[load]
        cell = self.library.cell(instance.cell)
        if instance.cell in self.blocks:
            return f"an input of {instance.cell}"
        if cell.sequential or cell.states:
            return f"a sequential cell {instance.cell}"
        if not cell.functions:
            return f"{instance.cell}, which has no function"
        pins_on_net = [pin for pin, other in instance.pins.items() if other == net]
        inputs = self.netlist.input_values(instance, values_on)
        free = [pin for pin in inputs if pin not in pins_on_net and inputs[pin] is None]
        if len(free) > 10:
            return f"{instance.cell} has {len(free)} free inputs"
        for output, function in cell.functions.items():
            for combination in itertools.product((0, 1), repeat=len(free)):
                trial = dict(inputs)
                trial.update(zip(free, combination))
                results = set()
                for tile_value in (0, 1):
                    for pin in pins_on_net:
                        trial[pin] = tile_value
                    results.add(function.evaluate(trial))
                if len(results) > 1:
                    if instance.cell.startswith(("BUF", "INV", "HB")):
                        return f"{instance.cell} between the pin and its clamp"
                    return f"{instance.cell} passes the pin with its isolation signal asserted"
        self.clamp_values[self.clamp_value_seen(instance, cell, pins_on_net, clamp_value, values_on, values_off)] += 1
        return None

    def clamp_value_seen(self, instance, cell, pins_on_net, clamp_value, values_on, values_off):
        if len(cell.functions) != 1:
            return "merged"
        function = next(iter(cell.functions.values()))
        released = self.netlist.input_values(instance, values_off)
        asserted = self.netlist.input_values(instance, values_on)
        passed = {}
        for tile_value in (0, 1):
            for pin in pins_on_net:
                released[pin] = tile_value
                asserted[pin] = tile_value
            passed[tile_value] = function.evaluate(released)
        if passed[0] is None or passed[1] is None or passed[0] == passed[1]:
            return "merged"
        polarity = passed[0]
        if function.evaluate(asserted) == clamp_value ^ polarity:
            return "proved"
        self.fault("clamps", f"{instance.name} clamps to {function.evaluate(asserted) ^ polarity},"
                   f" not to {clamp_value}")
        return "wrong"

    def run(self):
        self.check_domains()
        self.check_supplies()
        self.check_isolation()
        total = 0
        for kind, texts in self.faults.items():
            total += len(texts)
            print(f"fault ({kind}): {len(texts)}")
            for text in texts[:self.arguments.examples]:
                print(f"  {text}")
        enables = sorted(set(self.enables.values()))
        print(f"{len(self.enables)} isolation signals on {len(enables)} netlist registers or ports,"
              f" {', '.join(enables[:2])}{' ...' if len(enables) > 2 else ''}")
        for (domain, net), count in sorted(self.figures.get("supplies", {}).items()):
            print(f"{count} cells of {domain} on {net}")
        masters = ", ".join(f"{master} {count}" for master, count in self.figures.get("masters", {}).most_common())
        print(f"{self.figures.get('pins', 0)} isolated pins, {self.figures.get('clamps', 0)} clamp cells: {masters}")
        print(f"clamp value proved at {self.clamp_values['proved']} plain gates; {self.clamp_values['merged']}"
              " gates merged with other logic hold their output independent of the pin")
        if total:
            print(f"UPF FAIL {self.arguments.top}: {total} faults")
            return 1
        print(f"UPF PASS {self.arguments.top}: {len(self.intent.domains)} domains,"
              f" {len(self.intent.strategies)} strategies, every isolated pin through its clamp")
        return 0


def main():
    return Check(parse_arguments()).run()


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (netlist_logic.NetlistError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"UPF FAIL: {error!r}")
        sys.exit(1)
