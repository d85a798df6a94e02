#!/usr/bin/env python3
"""Traces every scan chain of a routed netlist and writes its length and inversion for the shift testbench."""

import argparse
import json
import re
import sys

from netlist import cell_outputs, port_bits, read_modules

SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
CHAIN_IN = re.compile(r"^scan_in\[(\d+)\]$")
CHAIN_OUT = re.compile(r"^scan_out\[(\d+)\]$")


def kit_name(cell):
    """The kit's models come in one threshold voltage only; the other two share their pins."""
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


class Aliases:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


class Block:
    """Connectivity of one module, with the scan chains of its own submodules already traced."""

    def __init__(self, module, modules, outputs, chains_of):
        self.module = module
        self.errors = []
        self.aliases = Aliases()
        for left, right in module.assigns:
            for left_bit, right_bit in zip(left, right):
                self.aliases.join(left_bit, right_bit)

        self.driver = {}
        self.loads = {}
        self.cells = {}
        self.pin_nets = {}
        for cell, name, pins in module.instances:
            self.cells[name] = cell
            submodule = modules.get(cell)
            for pin, bits in pins.items():
                if submodule is not None:
                    names = port_bits(submodule, pin)
                    if len(names) != len(bits):
                        self.errors.append(f"{name}.{pin}: {len(bits)} bits for a port of {len(names)}")
                        continue
                    directions = [submodule.directions.get(pin)] * len(bits)
                elif kit_name(cell) in outputs:
                    names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - bit}]" for bit in range(len(bits))]
                    directions = ["output" if pin in outputs[kit_name(cell)] else "input"] * len(bits)
                else:
                    raise SystemExit(f"no model for cell {cell} ({name})")
                for bit_name, net, direction in zip(names, bits, directions):
                    if net.startswith("1'b"):
                        continue
                    net = self.aliases.find(net)
                    self.pin_nets[(name, bit_name)] = net
                    if direction == "output":
                        self.driver[net] = (name, bit_name)
                    else:
                        self.loads.setdefault(net, []).append((name, bit_name))

        self.ports = {}
        for port, direction in module.directions.items():
            for bit in port_bits(module, port):
                self.ports.setdefault(self.aliases.find(bit), []).append(bit)
        self.chains_of = chains_of

    def net(self, bit):
        return self.aliases.find(bit)

    def root(self, net, through_gates):
        """The port that drives a net through buffers, inverters and (optionally) clock gates, with the inversion."""
        invert = 0
        for _ in range(256):
            for port in self.ports.get(net, []):
                if self.module.directions.get(port.split("[")[0]) == "input":
                    return port, invert
            if net not in self.driver:
                return f"undriven net {net}", invert
            name, pin = self.driver[net]
            cell = self.cells[name]
            if BUFFER.match(cell):
                net = self.pin_nets.get((name, "A"))
            elif INVERTER.match(cell):
                net = self.pin_nets.get((name, "A"))
                invert ^= 1
            elif through_gates and CLOCK_GATE.match(cell):
                net = self.pin_nets.get((name, "CLK"))
            else:
                return f"{cell} {name}", invert
            if net is None:
                return f"open input of {name}", invert
        return f"loop at {net}", invert

    def next_elements(self, net):
        """Scan elements and output ports that a net reaches through buffers and inverters."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, invert = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.ports.get(net, []):
                match = CHAIN_OUT.match(port)
                if match and self.module.directions.get("scan_out") == "output":
                    found.append(("port", int(match.group(1)), invert))
            for name, pin in self.loads.get(net, []):
                cell = self.cells[name]
                if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = self.pin_nets.get((name, "Y"))
                    if output is not None:
                        stack.append((output, invert ^ (1 if INVERTER.match(cell) else 0)))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, invert))
                elif LATCH.match(cell) and pin == "D":
                    found.append(("latch", name, invert))
                elif cell in self.chains_of:
                    match = CHAIN_IN.match(pin)
                    if match:
                        found.append(("block", (name, int(match.group(1))), invert))
        return found

    def trace(self, chain):
        net = self.net(f"scan_in[{chain}]")
        record = {"index": chain, "length": 0, "invert": 0, "flops": 0, "latches": 0, "inverters": 0,
                  "blocks": [], "domains": set(), "first": None, "last": None}
        visited = []
        seen = set()
        while True:
            found = self.next_elements(net)
            if len(found) != 1:
                targets = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                where = visited[-1] if visited else f"scan_in[{chain}]"
                self.errors.append(f"chain {chain}: after {where} the chain reaches {targets}")
                return record, visited
            kind, name, invert = found[0]
            record["invert"] ^= invert
            record["inverters"] += invert
            if kind == "port":
                if name != chain:
                    self.errors.append(f"chain {chain}: ends at scan_out[{name}]")
                return record, visited
            visited.append(name if kind != "block" else f"{name[0]}:{name[1]}")
            if visited[-1] in seen:
                self.errors.append(f"chain {chain}: returns to {visited[-1]}, a loop")
                return record, visited[:-1]
            seen.add(visited[-1])
            if record["first"] is None:
                record["first"] = visited[-1]
            record["last"] = visited[-1]
            if kind == "flop":
                record["length"] += 1
                record["flops"] += 1
                record["invert"] ^= 1
                record["domains"].add(self.root(self.pin_nets.get((name, "CLK")), True)[0])
                net = self.pin_nets.get((name, "QN"))
            elif kind == "latch":
                record["latches"] += 1
                net = self.pin_nets.get((name, "Q"))
            else:
                instance, index = name
                inner = self.chains_of[self.cells[instance]][index]
                record["length"] += inner["length"]
                record["invert"] ^= inner["invert"]
                record["blocks"].append(f"{instance}:{index}")
                record["domains"].add(self.root(self.pin_nets.get((instance, "clk")), True)[0])
                net = self.pin_nets.get((instance, f"scan_out[{index}]"))
            if net is None:
                self.errors.append(f"chain {chain}: {visited[-1]} drives no net")
                return record, visited


def trace_module(module, modules, outputs, chains_of):
    block = Block(module, modules, outputs, chains_of)
    count = len(port_bits(module, "scan_in")) if "scan_in" in module.directions else 0
    chains = []
    elements = []
    on_chain = {}
    for chain in range(count):
        record, visited = block.trace(chain)
        elements.append(visited)
        record["domains"] = sorted(record["domains"])
        for element in visited:
            if element in on_chain:
                block.errors.append(f"chain {chain}: {element} is already on chain {on_chain[element]}")
            on_chain[element] = chain
        if len(record["domains"]) > 1:
            block.errors.append(f"chain {chain}: mixes clock domains {sorted(record['domains'])}")
        chains.append(record)

    # every scan element on exactly one chain
    for name, cell in block.cells.items():
        if SCAN_FLOP.match(cell) and name not in on_chain:
            block.errors.append(f"scan flop {name} is on no chain")
        if cell in chains_of:
            for index in range(len(chains_of[cell])):
                if f"{name}:{index}" not in on_chain:
                    block.errors.append(f"chain {index} of {name} is on no chain")

    # scan enables
    for name, cell in block.cells.items():
        if SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell):
            net = block.pin_nets.get((name, "SE"))
            source, invert = block.root(net, False) if net else ("nothing", 0)
            if source != "scan_en" or invert:
                block.errors.append(f"{name}: SE comes from {'inverted ' if invert else ''}{source}, not scan_en")
    return chains, elements, block.errors


def trace_netlist(netlists, models, top, chain_count):
    """Chains of the top, with those of its submodules, and each chain's elements in shift order."""
    outputs = cell_outputs(models)
    modules = read_modules(netlists)
    if top not in modules:
        raise SystemExit(f"no module {top} in the netlists")

    # submodules first, then the top
    result = {"top": top, "blocks": {}, "errors": []}
    chains_of = {}
    used = {cell for cell, _, _ in modules[top].instances}
    for name in sorted(used & set(modules)):
        chains, _, errors = trace_module(modules[name], modules, outputs, {})
        chains_of[name] = chains
        result["blocks"][name] = chains
        result["errors"] += [f"{name}: {error}" for error in errors]
    chains, elements, errors = trace_module(modules[top], modules, outputs, chains_of)
    result["chains"] = chains
    result["errors"] += [f"{top}: {error}" for error in errors]
    if len(chains) != chain_count:
        result["errors"].append(f"{top}: {len(chains)} chains, {chain_count} expected")
    return result, elements


def case_lines(path, keywords):
    """Lines of a bad-input case whose first word is one of keywords, split into words."""
    known = {"level", "swap", "break", "gate", "length", "invert"}
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] not in known:
                raise SystemExit(f"{path}: unreadable line: {line.strip()}")
            if words[0] in keywords:
                lines.append(words)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, submodules included")
    parser.add_argument("--model", action="append", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="scan chains the top must have")
    parser.add_argument("--json", required=True, help="trace written here")
    parser.add_argument("--include", required=True, help="testbench parameters written here")
    parser.add_argument("--case", help="bad input whose 'length CHAIN DELTA' and 'invert CHAIN' lines change the expectations")
    arguments = parser.parse_args()

    result, _ = trace_netlist(arguments.netlist, arguments.model, arguments.top, arguments.chains)
    chains = result["chains"]

    # expectation changes of a bad input
    if arguments.case:
        for words in case_lines(arguments.case, {"length", "invert"}):
            if words[0] == "length" and len(words) == 3:
                chains[int(words[1])]["length"] += int(words[2])
            elif words[0] == "invert" and len(words) == 2:
                chains[int(words[1])]["invert"] ^= 1
            else:
                raise SystemExit(f"{arguments.case}: unreadable line: {' '.join(words)}")
            print(f"expectation changed by the case: {' '.join(words)}")

    with open(arguments.json, "w") as handle:
        json.dump(result, handle, indent=1)

    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(f"1'b{chain['invert']}" for chain in chains)
    with open(arguments.include, "w") as handle:
        handle.write(f"// Written by trace_chains.py from the netlist of {arguments.top}\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERT [CHAINS] = '{{{inverts}}};\n")

    for name, block_chains in result["blocks"].items():
        for chain in block_chains:
            print(f"{name} chain {chain['index']}: length {chain['length']}, invert {chain['invert']}, "
                  f"{chain['inverters']} inverters, {chain['latches']} latches, domain {','.join(chain['domains'])}")
    for chain in chains:
        blocks = f", {len(chain['blocks'])} block chains" if chain["blocks"] else ""
        print(f"{arguments.top} chain {chain['index']}: length {chain['length']}, invert {chain['invert']}, "
              f"{chain['flops']} flops{blocks}, {chain['inverters']} inverters, {chain['latches']} latches, "
              f"domain {','.join(chain['domains'])}")
    for error in result["errors"][:20]:
        print(f"trace error: {error}")
    if len(result["errors"]) > 20:
        print(f"trace error: {len(result['errors']) - 20} more")
    return 1 if result["errors"] else 0


if __name__ == "__main__":
    sys.exit(main())
