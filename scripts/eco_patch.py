#!/usr/bin/env python3
"""Functional ECO patch

Finds the logic that a resynthesized netlist adds in front of the changed
registers and that the routed netlist does not hold yet, and writes it as a
Tcl data file for flow/scripts/eco1_edit.tcl.
"""

import argparse
import json
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

PASS_THROUGH = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
LOAD_ONLY = re.compile(r"^sg13g2_(antennanp|fill_\d+|decap_\d+)$")
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")


def fail(message):
    print(f"eco_patch: FAIL {message}")
    sys.exit(1)


def family(cell_type):
    return re.sub(r"_\d+$", "", cell_type)


def register_key(netlist, cell_name):
    """A register's RTL name, or its output net's for an unnamed flop"""
    if re.match(r"^_\d+_$", cell_name):
        return netlist.net_names[netlist.cells[cell_name]["connections"]["Q"][0]]
    return cell_name.split("$")[0]


class Netlist:
    """One flat module read from Yosys's JSON"""

    def __init__(self, data, top):
        module = data["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.net_names = {}
        for name, entry in module["netnames"].items():
            for index, bit in enumerate(entry["bits"]):
                if isinstance(bit, int) and (bit not in self.net_names or entry.get("hide_name") == 0):
                    width = len(entry["bits"])
                    self.net_names[bit] = name if width == 1 else f"{name}[{index + entry.get('offset', 0)}]"
        self.driver = {}
        self.loads = defaultdict(list)
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    fail(f"cell {name} ({cell['type']}) pin {pin} has no direction")
                for bit in bits:
                    if directions[pin] == "output":
                        self.driver[bit] = ("cell", name, pin)
                    elif not LOAD_ONLY.match(cell["type"]):
                        self.loads[bit].append((name, pin))

    def input_bits(self, name):
        cell = self.cells[name]
        return {pin: bits[0] for pin, bits in cell["connections"].items()
                if cell["port_directions"][pin] == "input"}

    def output_pins(self, name):
        cell = self.cells[name]
        return [pin for pin in cell["connections"] if cell["port_directions"][pin] == "output"]

    def canonical(self, bit):
        """Walk back through buffers and delay cells to the logical source"""
        for _ in range(64):
            source = self.driver.get(bit)
            if source is None or source[0] != "cell" or not PASS_THROUGH.match(self.cells[source[1]]["type"]):
                return bit
            bit = self.input_bits(source[1])["A"]
        fail(f"buffer chain too long at bit {bit}")


def read_functions(liberty):
    """Output functions of the kit's cells, as Python expressions"""
    functions = {}
    for path in liberty:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if found and cell and pin and "IQ" not in found.group(1):
                    text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return functions


class Simulator:
    """Random-pattern signatures of a netlist's combinational nets

    Register outputs, input ports and macro outputs are the free inputs,
    each given the same patterns in every netlist by its name.
    """

    def __init__(self, netlist, functions, width):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {"0": 0, "1": self.mask}

    def free(self, key):
        return random.Random(key).getrandbits(self.width)

    def support(self, bit):
        """Names of the free inputs that a bit depends on"""
        if not hasattr(self, "supports"):
            self.supports = {"0": frozenset(), "1": frozenset()}
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            leaf = None
            if source is None:
                leaf = f"undriven:{self.netlist.net_names.get(current)}"
            elif source[0] == "port":
                leaf = f"port:{source[1]}[{source[2]}]"
            else:
                name, pin = source[1], source[2]
                cell = self.netlist.cells[name]
                if FLOP.match(cell["type"]):
                    leaf = f"register:{register_key(self.netlist, name)}"
                elif self.functions.get((cell["type"], pin)) is None:
                    leaf = f"macro:{name}/{pin}"
            if leaf is not None:
                self.supports[current] = frozenset([leaf])
                stack.pop()
                continue
            inputs = list(self.netlist.input_bits(source[1]).values())
            missing = [b for b in inputs if b not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*(self.supports[b] for b in inputs))
            stack.pop()
        return self.supports[bit]

    def value(self, bit):
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.values[current] = self.free(f"undriven:{self.netlist.net_names.get(current)}")
                stack.pop()
                continue
            if source[0] == "port":
                self.values[current] = self.free(f"port:{source[1]}[{source[2]}]")
                stack.pop()
                continue
            name, pin = source[1], source[2]
            cell = self.netlist.cells[name]
            expression = self.functions.get((cell["type"], pin))
            if FLOP.match(cell["type"]):
                self.values[current] = self.free(f"register:{register_key(self.netlist, name)}")
                stack.pop()
                continue
            if expression is None:
                self.values[current] = self.free(f"macro:{name}/{pin}")
                stack.pop()
                continue
            inputs = self.netlist.input_bits(name)
            missing = [b for b in inputs.values() if b not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: self.values[b] for p, b in inputs.items()}
            self.values[current] = eval(expression, {}, scope) & self.mask
            stack.pop()
        return self.values[bit]


def read_netlist(verilog, liberty, top):
    with tempfile.TemporaryDirectory() as folder:
        output = f"{folder}/netlist.json"
        commands = "".join(f"read_liberty -lib {lib}; " for lib in liberty)
        commands += f"read_verilog {verilog}; hierarchy -top {top}; write_json {output}"
        result = subprocess.run(["yosys", "-q", "-p", commands], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"yosys could not read {verilog}: {result.stderr[-2000:]}")
        with open(output) as handle:
            return Netlist(json.load(handle), top)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--synth", required=True, help="resynthesized netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--register", action="append", required=True,
                        help="register whose next state the patch changes or adds (RTL name)")
    parser.add_argument("--scan-master", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--top", default="fmc_top")
    parser.add_argument("--patterns", type=int, default=32768)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read both netlists
    print("eco_patch: reading the routed netlist")
    routed = read_netlist(args.routed, args.liberty, args.top)
    print("eco_patch: reading the resynthesized netlist")
    synth = read_netlist(args.synth, args.liberty, args.top)

    # Match registers by name
    routed_registers = {register_key(routed, n): n for n, c in routed.cells.items() if FLOP.match(c["type"])}
    synth_registers = {register_key(synth, n): n for n, c in synth.cells.items() if FLOP.match(c["type"])}
    added = sorted(set(synth_registers) - set(routed_registers))
    removed = sorted(set(routed_registers) - set(synth_registers))
    print(f"eco_patch: {len(synth_registers)} registers resynthesized, {len(routed_registers)} routed, "
          f"{len(added)} added, {len(removed)} removed")
    if removed:
        fail(f"registers missing from the patched design: {removed[:10]}")
    targets = []
    for pattern in args.register:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        matched = [name for name in synth_registers if regex.match(name)]
        if not matched:
            fail(f"register {pattern} matches nothing")
        targets.extend(sorted(matched))
    for name in added:
        if name not in targets:
            fail(f"register {name} is new but not named as changed")

    # Sign every routed net by simulation
    functions = read_functions(args.liberty)
    routed_sim = Simulator(routed, functions, args.patterns)
    synth_sim = Simulator(synth, functions, args.patterns)
    routed_table = defaultdict(list)
    for name, cell in routed.cells.items():
        if FLOP.match(cell["type"]) or LOAD_ONLY.match(cell["type"]) or not cell["type"].startswith("sg13g2_"):
            continue
        for pin in routed.output_pins(name):
            bit = cell["connections"][pin][0]
            canonical = routed.canonical(bit)
            if canonical not in routed_table[routed_sim.value(bit)]:
                routed_table[routed_sim.value(bit)].append(canonical)

    # Reuse a routed net only when it has the same signature and the same
    # free inputs, so that a rare difference that the patterns miss still
    # needs a function of other inputs to pass unseen.
    def routed_match(bit):
        support = synth_sim.support(bit)
        for candidate in routed_table.get(synth_sim.value(bit), ()):
            if routed_sim.support(candidate) == support:
                return candidate
        return None
    print(f"eco_patch: {len(routed_table)} distinct signatures in the routed logic")

    # Map each resynthesized bit onto the routed netlist
    # A bit maps to a routed bit of the same logical source: a register
    # output, an input port, a macro output, or a gate of the same function
    # on the same mapped inputs. Anything else becomes a new gate.
    mapping = {}
    new_cells = []
    new_nets = []
    connections = []
    output_of = {}

    def net_of(bit):
        return routed.net_names.get(bit)

    def map_bit(bit, depth=0):
        if bit in ("0", "1"):
            return ("const", bit)
        if bit in mapping:
            return mapping[bit]
        if depth > 200:
            fail(f"logic too deep at {synth.net_names.get(bit)}")
        source = synth.driver.get(bit)
        if source is None:
            fail(f"undriven bit {synth.net_names.get(bit)} in the resynthesized netlist")
        if source[0] == "port":
            port = routed.ports[source[1]]
            result = ("net", routed.canonical(port["bits"][source[2]]))
        else:
            name, pin = source[1], source[2]
            cell = synth.cells[name]
            if FLOP.match(cell["type"]):
                register = register_key(synth, name)
                if register in routed_registers:
                    routed_bit = routed.cells[routed_registers[register]]["connections"]["Q"][0]
                    result = ("net", routed.canonical(routed_bit))
                else:
                    result = ("new", synth.net_names.get(bit) or f"eco_net_{len(new_nets)}")
            elif name in routed.cells and not cell["type"].startswith("sg13g2_"):
                result = ("net", routed.canonical(routed.cells[name]["connections"][pin][0]))
            elif PASS_THROUGH.match(cell["type"]):
                result = map_bit(synth.input_bits(name)["A"], depth + 1)
            else:
                signature = synth_sim.value(bit)
                match = routed_match(bit)
                if match is not None:
                    result = ("net", match)
                elif signature in (0, synth_sim.mask):
                    result = ("const", "1" if signature else "0")
                else:
                    inputs = {p: map_bit(b, depth + 1) for p, b in synth.input_bits(name).items()}
                    index = len(new_cells)
                    cell_name = f"eco1_cell_{index}"
                    net_name = f"eco1_net_{index}"
                    new_cells.append((cell_name, cell["type"]))
                    new_nets.append(net_name)
                    for p, value in inputs.items():
                        connections.append((cell_name, p, value))
                    connections.append((cell_name, pin, ("new", net_name)))
                    output_of[net_name] = cell_name
                    result = ("new", net_name)
        mapping[bit] = result
        return result

    # Rebuild the next state of every changed register
    rewired = []
    new_registers = []
    for register in targets:
        cell_name = synth_registers[register]
        cell = synth.cells[cell_name]
        d_value = map_bit(cell["connections"]["D"][0])
        if register in routed_registers:
            routed_cell = routed_registers[register]
            current = routed.cells[routed_cell]["connections"]["D"][0]
            synth_d = cell["connections"]["D"][0]
            if routed_sim.value(current) == synth_sim.value(synth_d) and \
                    routed_sim.support(current) == synth_sim.support(synth_d):
                print(f"eco_patch: {register} keeps its next state")
                continue
            rewired.append((routed_cell, "D", d_value))
        else:
            q_value = map_bit(cell["connections"]["Q"][0])
            new_nets.append(q_value[1])
            reset = map_bit(cell["connections"]["RESET_B"][0])
            clock = map_bit(cell["connections"]["CLK"][0])
            new_registers.append((cell_name, args.scan_master, d_value, q_value, reset, clock))

    # Find the routed registers that each new cell feeds
    # New cells are placed at the middle of these registers.
    for register in new_registers:
        output_of[register[3][1]] = register[0]
    readers = defaultdict(set)
    for cell_name, pin, value in connections:
        if value[0] == "new" and output_of[value[1]] != cell_name:
            readers[output_of[value[1]]].add(cell_name)
    for cell_name, pin, value in rewired:
        if value[0] == "new":
            readers[output_of[value[1]]].add(("routed", cell_name))
    for register in new_registers:
        if register[2][0] == "new":
            readers[output_of[register[2][1]]].add(register[0])

    def hints(name, seen=None):
        seen = seen if seen is not None else set()
        found = set()
        for reader in readers.get(name, ()):
            if isinstance(reader, tuple):
                found.add(reader[1])
            elif reader not in seen:
                seen.add(reader)
                found |= hints(reader, seen)
        return found

    # Name every routed net of a canonical source
    groups = defaultdict(list)
    for bit, name in routed.net_names.items():
        if bit in routed.driver or bit in routed.loads:
            groups[routed.canonical(bit)].append(name)

    def candidates(value):
        if value[0] == "new":
            return [value[1]]
        if value[0] == "const":
            return ["const" + value[1]]
        names = groups.get(value[1])
        if not names:
            fail(f"no routed net for bit {value[1]}")
        port_nets = {n for n in names if n in routed.ports}
        return sorted(n for n in names if n not in port_nets) or sorted(names)

    # Write the patch
    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py; do not edit\n")
        handle.write(f"set eco_new_nets {{{' '.join(tcl_word(n) for n in new_nets)}}}\n")
        handle.write("set eco_new_cells {\n")
        for name, master in new_cells:
            near = " ".join(tcl_word(n) for n in sorted(hints(name)))
            handle.write(f"  {{{tcl_word(name)} {master} {{{near}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_connections {\n")
        for cell_name, pin, value in connections:
            nets = " ".join(tcl_word(n) for n in candidates(value))
            handle.write(f"  {{{tcl_word(cell_name)} {pin} {{{nets}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_rewired {\n")
        for cell_name, pin, value in rewired:
            nets = " ".join(tcl_word(n) for n in candidates(value))
            handle.write(f"  {{{tcl_word(cell_name)} {pin} {{{nets}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_new_registers {\n")
        for cell_name, master, d_value, q_value, reset, clock in new_registers:
            near = "{" + " ".join(tcl_word(n) for n in sorted(hints(cell_name))) + "}"
            fields = [tcl_word(cell_name), master, near] + [
                "{" + " ".join(tcl_word(n) for n in candidates(v)) + "}" for v in (d_value, q_value, reset, clock)]
            handle.write("  {" + " ".join(fields) + "}\n")
        handle.write("}\n")
    print(f"eco_patch: {len(new_cells)} gates and {len(new_registers)} registers to add, "
          f"{len(rewired)} register inputs to rewire, written to {args.out}")


if __name__ == "__main__":
    main()
