#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py : scan chain trace of a stitched netlist
# ==============================================================================
"""Traces every scan chain of a stitched netlist with the scan enable and scan
mode at 1 and writes its length, polarity and clock for the shift simulation.
A chain passes a hardened block by the block's chain of the same index, taken
from the block's own table. Exits 1 on a cut, branch or loop, a chain over
the limit or ending at another output, or a scan flop on no chain."""

import argparse
import re
import sys

import netlist_logic

# Cells between one scan flop and the next that the trace looks through. The
# top's repair on extracted wires puts more than 12 buffers and inverters
# between a position table flop's output and the next scan input.
SEARCH_DEPTH = 32


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="Liberty view, repeated")
    parser.add_argument("--block", action="append", default=[], help="CELL=TABLE of a hardened block")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--mode", default="scan_mode")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clocks", default="clk_core,clk_ring", help="clock ports in table order")
    parser.add_argument("--limit", type=int, default=800)
    parser.add_argument("--table", required=True, help="text table to write")
    parser.add_argument("--hex", required=True, help="table for the simulation to write")
    return parser.parse_args()


def read_table(path):
    chains = {}
    with open(path) as table:
        for line in table:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if len(words) != 8 or words[0] != "chain":
                raise netlist_logic.NetlistError(f"unparsed line in {path}: {line.strip()}")
            chains[int(words[1])] = {"length": int(words[3]), "polarity": int(words[5]), "clock": words[7]}
    return chains


class Tracer:
    def __init__(self, netlist, shift_values, capture_values, blocks, scan_outputs):
        self.netlist = netlist
        self.scan_outputs = set(scan_outputs)
        self.shift_values = shift_values
        self.capture_values = capture_values
        self.blocks = blocks

    def _next_state(self, instance, pin, value, values):
        cell = self.netlist.cell_of(instance.name)
        inputs = self.netlist.input_values(instance, values)
        net = instance.pins[pin]
        for other, other_net in instance.pins.items():
            if other_net == net and other in inputs:
                inputs[other] = value
        return {state: entry["next_state"].evaluate(inputs) for state, entry in cell.states.items()}

    def shift_stage(self, name, pin):
        """Polarity from the pin to the flop's output in shift mode, or None."""
        instance = self.netlist.instances[name]
        cell = self.netlist.cell_of(name)
        if not cell.states or cell.directions.get(pin) != "input":
            return None
        low = self._next_state(instance, pin, 0, self.shift_values)
        high = self._next_state(instance, pin, 1, self.shift_values)
        capture_low = self._next_state(instance, pin, 0, self.capture_values)
        capture_high = self._next_state(instance, pin, 1, self.capture_values)
        for state in cell.states:
            if low[state] is None or high[state] is None or low[state] == high[state]:
                return None
            if capture_low[state] is not None and capture_high[state] is not None \
                    and capture_low[state] != capture_high[state]:
                return None
        outputs = [pin_name for pin_name, function in cell.functions.items()
                   if function.inputs & set(cell.states)]
        if len(outputs) != 1:
            raise netlist_logic.NetlistError(f"scan flop {name} has {len(outputs)} state outputs")
        state = next(iter(cell.states))
        function = cell.functions[outputs[0]]
        polarity = low[state] ^ function.evaluate({state: 0})
        return polarity, instance.pins.get(outputs[0])

    def is_scan_flop(self, name):
        instance = self.netlist.instances[name]
        return any(self.shift_stage(name, pin) for pin in instance.pins)

    def endpoints(self, start):
        """Scan inputs, block scan pins and output ports reached from a net."""
        found = []
        frontier = [(start, 0, 0)]
        seen = {start}
        while frontier:
            net, parity, depth = frontier.pop(0)
            for port in self.netlist.output_ports.get(net, []):
                if port in self.scan_outputs:
                    found.append(("port", port, parity, None))
            for name, pin in self.netlist.loads.get(net, []):
                instance = self.netlist.instances[name]
                if instance.cell in self.blocks:
                    if pin.startswith("scan_in["):
                        found.append(("block", name, parity, pin))
                    continue
                cell = self.netlist.cell_of(name)
                if cell.states:
                    stage = self.shift_stage(name, pin)
                    if stage:
                        found.append(("flop", name, parity ^ stage[0], stage[1]))
                    continue
                if cell.sequential or depth >= SEARCH_DEPTH:
                    continue
                inputs = self.netlist.input_values(instance, self.shift_values)
                for output, function in cell.functions.items():
                    output_net = instance.pins.get(output)
                    if output_net is None or output_net in seen:
                        continue
                    trial = {}
                    for value in (0, 1):
                        for other, other_net in instance.pins.items():
                            if other_net == net and other in inputs:
                                inputs[other] = value
                        trial[value] = function.evaluate(inputs)
                    if trial[0] is None or trial[1] is None or trial[0] == trial[1]:
                        continue
                    seen.add(output_net)
                    frontier.append((output_net, parity ^ trial[0], depth + 1))
        return found

    def clock_port(self, name, pin):
        net = self.netlist.instances[name].pins.get(pin)
        for _ in range(64):
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return "none"
            if driver[0] == "port":
                return driver[1]
            if driver[0] != "pin":
                return "none"
            instance = self.netlist.instances[driver[1]]
            cell = self.netlist.cell_of(driver[1])
            if instance.cell in self.blocks:
                return "none"
            inputs = cell.inputs()
            if "CLK" in inputs:
                net = instance.pins.get("CLK")
            elif len(inputs) == 1:
                net = instance.pins.get(inputs[0])
            else:
                return "none"
        return "none"

    def trace(self, index, scan_in, scan_out, visited):
        net = self.netlist.resolve(scan_in)
        length = 0
        polarity = 0
        clock = None
        blocks = 0
        while True:
            found = self.endpoints(net)
            if not found:
                raise ChainFault(f"chain {index} is cut after {length} flops, at net {net}")
            if len(found) > 1:
                names = ", ".join(entry[1] for entry in found[:4])
                raise ChainFault(f"chain {index} branches after {length} flops, at net {net}, into {names}")
            kind, name, parity, detail = found[0]
            polarity ^= parity
            if kind == "port":
                if name != scan_out:
                    raise ChainFault(f"chain {index} ends at {name}, not at {scan_out}")
                return length, polarity, clock, blocks
            if kind == "flop":
                if name in visited:
                    raise ChainFault(f"chain {index} meets flop {name} a second time")
                visited.add(name)
                length += 1
                if clock is None:
                    clock = self.clock_port(name, "CLK")
                net = detail
                continue
            block = self.blocks[self.netlist.instances[name].cell]
            chain = re.fullmatch(r"scan_in\[(\d+)\]", detail)
            if not chain or int(chain.group(1)) not in block:
                raise ChainFault(f"chain {index} enters {name} at pin {detail}, which holds no chain")
            entry = block[int(chain.group(1))]
            blocks += 1
            length += entry["length"]
            polarity ^= entry["polarity"]
            if clock is None:
                clock = self.clock_port(name, entry["clock"])
            net = self.netlist.instances[name].pins.get(f"scan_out[{chain.group(1)}]")
            if net is None:
                raise ChainFault(f"chain {index}: {name} has no scan_out[{chain.group(1)}]")


class ChainFault(Exception):
    pass


def main():
    arguments = parse_arguments()
    blocks = {}
    for entry in arguments.block:
        cell, _, path = entry.partition("=")
        blocks[cell] = read_table(path)

    library = netlist_logic.Library(arguments.liberty)
    netlist = netlist_logic.Netlist(arguments.netlist, arguments.top, library)
    for port in (arguments.enable, arguments.mode, arguments.scan_in, arguments.scan_out):
        if port not in netlist.ports:
            raise netlist_logic.NetlistError(f"{arguments.top} has no port {port}")

    shift = netlist_logic.propagate(netlist, {arguments.enable: 1, arguments.mode: 1})
    capture = netlist_logic.propagate(netlist, {arguments.enable: 0, arguments.mode: 1})
    scan_inputs = netlist.port_bits(arguments.scan_in)
    scan_outputs = netlist.port_bits(arguments.scan_out)
    tracer = Tracer(netlist, shift, capture, blocks, scan_outputs)
    count = len(scan_inputs)
    clocks = arguments.clocks.split(",")
    faults = []
    chains = {}
    visited = set()
    for index in range(count):
        try:
            chains[index] = tracer.trace(index, f"{arguments.scan_in}[{index}]",
                                         f"{arguments.scan_out}[{index}]", visited)
        except ChainFault as fault:
            faults.append(str(fault))
    if len(scan_outputs) != count:
        faults.append(f"{count} scan inputs against {len(scan_outputs)} scan outputs")

    for index, (length, _, _, _) in chains.items():
        if length == 0:
            faults.append(f"chain {index} holds no flop")
        if length > arguments.limit:
            faults.append(f"chain {index} holds {length} flops, over {arguments.limit}")

    unchained = [name for name, instance in netlist.instances.items()
                 if library.cell(instance.cell) is not None and library.cell(instance.cell).states
                 and name not in visited and tracer.is_scan_flop(name)]
    if unchained:
        faults.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")

    with open(arguments.table, "w") as table, open(arguments.hex, "w") as memory:
        table.write(f"# scan chains of {arguments.top} in {arguments.netlist}\n")
        for index in range(count):
            length, polarity, clock, _ = chains.get(index, (0, 0, "none", 0))
            table.write(f"chain {index} length {length} polarity {polarity} clock {clock}\n")
            clock_index = clocks.index(clock) if clock in clocks else 15
            memory.write(f"{(length << 8) | (polarity << 4) | clock_index:06x}\n")

    lengths = [entry[0] for entry in chains.values()]
    for fault in faults:
        print(f"fault: {fault}")
    if faults or not lengths:
        print(f"SCAN TRACE FAIL {arguments.top}: {len(faults)} faults in {count} chains")
        return 1
    through = sum(1 for entry in chains.values() if entry[3])
    blocks = f" ({through} through blocks)" if through else ""
    print(f"SCAN TRACE PASS {arguments.top}: {count} chains{blocks}, {len(visited)} flops of its own,"
          f" {min(lengths)} to {max(lengths)} flops a chain")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (netlist_logic.NetlistError, OSError) as error:
        print(f"SCAN TRACE FAIL: {error}")
        sys.exit(1)
