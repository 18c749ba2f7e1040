#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of the same RTL tree.

usage: eco1_netlist_diff.py RELEASE.json PATCHED.json RELEASE_DB_CELLS.txt PATCH.txt

Every net of both netlists gets a signature, its values under 4,096 random assignments of its leaves
(registers, macros and ports, named as in the RTL; constants are 0 or 1), computed from the cells'
Liberty functions, and a support, the set of leaves that its cone reaches. Two nets are taken as the
same only where both agree: the signature alone misses a leaf that changes a function only on rare
inputs. This is a strong filter, not a proof; sign-off's equivalence check on the final netlist is
the proof. A register, macro or output whose input differs is an endpoint of the patch. The patched
cone of each endpoint is copied down to the first nets that the release netlist also has, and those
are taken from the routed database through their driving instance, which keeps its name from
synthesis to layout.
"""
import gzip
import hashlib
import json
import random
import re
import sys
from collections import Counter

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DLL|DHL|ICG|fake)")
CLOCK_PINS = {"CLK", "clk"}


def function_of(cell_type):
    match = re.match(r"^(.*?)x(p?\d+)(p\d+)?_ASAP7", cell_type)
    return match.group(1) if match else cell_type


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


WIDTH = 4096
MASK = (1 << WIDTH) - 1


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r"IQ|IQN", text):
                        continue
                    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def leaf_value(*parts):
    seed = hashlib.sha256(repr(parts).encode()).digest()
    return random.Random(seed).getrandbits(WIDTH)


class Netlist:
    def __init__(self, path, functions):
        module = json.load(open(path))["modules"]["vcap"]
        self.functions = functions
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.netnames = module["netnames"]
        self.bit_names = None
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][pin]):
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, pin, index)
        self.leaf_names = {}
        self.memo = {}
        self.supports = {}

    def rename_leaves(self, names):
        self.leaf_names = names
        self.memo = {}
        self.supports = {}

    def clock_name(self, name):
        if self.bit_names is None:
            self.bit_names = {}
            for net_name, net in sorted(self.netnames.items(), key=lambda item: (len(item[0]), item[0])):
                if len(net["bits"]) == 1:
                    self.bit_names.setdefault(net["bits"][0], net_name)
        return self.bit_names[self.cells[name]["connections"]["CLK"][0]]

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name]["type"]))

    def constant(self, bit):
        return MASK if bit == "1" else 0

    # a net's value from its cone, computed once for each net: leaf() for a port or register output,
    # gate() for a cell output from the values of the cell's inputs
    def evaluate(self, bit, memo, leaf, gate):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                raise SystemExit(f"net bit {top} has no driver")
            if source[0] == "port":
                memo[top] = leaf("port", source[1], source[2])
                stack.pop()
                continue
            name, pin, index = source[1], source[2], source[3]
            cell = self.cells[name]
            if self.sequential(name):
                key = register_key(name)
                memo[top] = leaf("leaf", self.leaf_names.get(key, key), pin, index)
                stack.pop()
                continue
            inputs = [(p, b) for p, direction in sorted(cell["port_directions"].items()) if direction == "input"
                      for b in cell["connections"][p]]
            missing = [b for p, b in inputs if isinstance(b, int) and b not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[top] = gate(cell, pin, inputs)
            stack.pop()
        return memo[bit]

    def gate_value(self, cell, pin, inputs):
        function = self.functions.get((cell["type"], pin))
        if function is None:
            raise SystemExit(f"no Liberty function for {cell['type']}/{pin}")
        values = {p: self.memo[b] if isinstance(b, int) else self.constant(b) for p, b in inputs}
        return eval(function, {}, {"v": values}) & MASK

    def signature(self, bit):
        if not isinstance(bit, int):
            return self.constant(bit)
        return self.evaluate(bit, self.memo, lambda *parts: leaf_value(*parts), self.gate_value)

    # the leaves (ports and register outputs, by their matched names) that a net's cone reaches
    # through gates: a random signature can miss a leaf that changes the function only on a rare
    # input, so two nets are taken as one only if they reach the same leaves as well
    def support(self, bit):
        if not isinstance(bit, int):
            return frozenset()
        return self.evaluate(bit, self.supports, lambda *parts: frozenset([parts]),
                             lambda cell, pin, inputs: frozenset().union(
                                 *(self.supports[b] for p, b in inputs if isinstance(b, int))))


def input_pins(cell):
    return [(pin, index, bit) for pin, direction in sorted(cell["port_directions"].items())
            if direction == "input" and pin not in CLOCK_PINS
            for index, bit in enumerate(cell["connections"][pin])]


def main():
    release_path, patched_path, cells_path, patch_path = sys.argv[1:5]
    functions = read_functions(sys.argv[5:])
    release = Netlist(release_path, functions)
    patched = Netlist(patched_path, functions)
    db_cells = {}
    for line in open(cells_path):
        name, master = line.split()
        db_cells[name] = master

    # registers by name; one that only the patched netlist names is matched to a release register
    # that only the release names, where both have the same next state (synthesis merges equal
    # registers, and which name survives follows the resets)
    release_registers = {register_key(n): n for n in release.cells if release.sequential(n)}
    patched_registers = {register_key(n): n for n in patched.cells if patched.sequential(n)}
    added = sorted(set(patched_registers) - set(release_registers))
    removed = sorted(set(release_registers) - set(patched_registers))
    mapping = {}
    while True:
        patched.rename_leaves(mapping)
        release.rename_leaves({})
        unmatched = [key for key in removed if key not in mapping.values()]
        by_state = {}
        for key in unmatched:
            cell = release.cells[release_registers[key]]
            state = tuple((pin, index, release.signature(bit), release.support(bit)) for pin, index, bit in input_pins(cell))
            by_state.setdefault((cell["type"][:3], state), key)
        found = 0
        for key in added:
            if key in mapping:
                continue
            cell = patched.cells[patched_registers[key]]
            state = tuple((pin, index, patched.signature(bit), patched.support(bit)) for pin, index, bit in input_pins(cell))
            match = by_state.pop((cell["type"][:3], state), None)
            if match is not None:
                mapping[key] = match
                found += 1
        if not found:
            break
    # a release register left over takes a new one of the same cell and clock, the nearest by
    # name (field first, then path), and gets that register's next state
    def common(first, second):
        length = 0
        while length < min(len(first), len(second)) and first[length] == second[length]:
            length += 1
        return length

    def field(key):
        return key.rsplit(".", 1)[-1]

    # one with none of the same cell and clock is removed
    removed_registers = []
    for key in [key for key in removed if key not in mapping.values()]:
        cell = release.cells[release_registers[key]]
        candidates = [other for other in added if other not in mapping
                      and patched.cells[patched_registers[other]]["type"] == cell["type"]
                      and patched.clock_name(patched_registers[other]) == release.clock_name(release_registers[key])]
        if not candidates:
            removed_registers.append(key)
            continue
        mapping[max(candidates, key=lambda other: (field(other) == field(key), common(key, other), other))] = key
    patched.rename_leaves(mapping)
    release.rename_leaves({})
    new_registers = [key for key in added if key not in mapping]

    # release nets by signature, taken from a driver that the routed database still has
    # a net that is rarely 0 or rarely 1 under random leaves is not told apart from others by its
    # signature, so it is reused only through a leaf or copied gate by gate
    def distinct(value):
        ones = bin(value).count("1")
        return WIDTH // 64 <= ones <= WIDTH - WIDTH // 64

    known = {}
    for bit, source in release.driver.items():
        value = release.signature(bit)
        if source[0] != "port" and not release.sequential(source[1]) and not distinct(value):
            continue
        if source[0] == "port":
            known.setdefault(value, []).append((bit, ("port", source[1], str(source[2]))))
            continue
        name, pin, index = source[1], source[2], source[3]
        cell = release.cells[name]
        kind = function_of(cell["type"])
        if kind in ("BUF", "TIEHI", "TIELO"):
            continue
        master = db_cells.get(db_name(name))
        if master is None or (function_of(master) != kind and not release.sequential(name)):
            continue
        bus = len(cell["connections"][pin]) > 1
        known.setdefault(value, []).append((bit, ("db", db_name(name), f"{pin}[{index}]" if bus else pin)))

    # endpoints: register and macro inputs whose cone changed, and every input of a new register
    def database_register(key):
        return db_name(release_registers[mapping.get(key, key)])

    endpoints = []
    for key, name in sorted(patched_registers.items()):
        cell = patched.cells[name]
        if key in new_registers:
            for pin, index, bit in input_pins(cell):
                endpoints.append((db_name(name), pin, bit))
            continue
        old = release.cells[release_registers[mapping.get(key, key)]]
        for pin, index, bit in input_pins(cell):
            old_bit = old["connections"][pin][index]
            if (patched.signature(bit) != release.signature(old_bit)
                    or patched.support(bit) != release.support(old_bit)):
                if len(cell["connections"][pin]) > 1:
                    raise SystemExit(f"macro input {name}/{pin}[{index}] changed, which the patch does not handle")
                endpoints.append((database_register(key), pin, bit))
    # an output port whose cone changed takes the new cone at the input of its port buffer
    outputs = []
    for name, port in sorted(patched.ports.items()):
        if port["direction"] == "output":
            for index, bit in enumerate(port["bits"]):
                old_bit = release.ports[name]["bits"][index]
                if (patched.signature(bit) != release.signature(old_bit)
                        or patched.support(bit) != release.support(old_bit)):
                    outputs.append((f"{name}[{index}]" if len(port["bits"]) > 1 else name, bit))

    # the patched cones, copied down to known nets
    created = {}
    order = []

    def reference(bit):
        if not isinstance(bit, int):
            return ["const", bit]
        value = patched.signature(bit)
        for release_bit, ref in known.get(value, []):
            if release.support(release_bit) == patched.support(bit):
                return list(ref)
        source = patched.driver[bit]
        if source[0] == "port":
            return ["port", source[1], str(source[2])]
        name, pin = source[1], source[2]
        cell = patched.cells[name]
        if patched.sequential(name):
            if register_key(name) in new_registers:
                return ["new", db_name(name), pin]
            raise SystemExit(f"register output {name}/{pin} has no match in the release")
        inputs = [(p, b) for p, direction in sorted(cell["port_directions"].items()) if direction == "input"
                  for b in cell["connections"][p]]
        if function_of(cell["type"]) == "BUF":
            return reference(inputs[0][1])
        if name not in created:
            created[name] = f"eco1_{len(created) + 1}"
            connections = [(p, reference(b)) for p, b in inputs]
            order.append((created[name], cell["type"], connections))
        return ["new", created[name], pin]

    sys.setrecursionlimit(100000)
    endpoint_lines = [["endpoint", inst, pin] + reference(bit) for inst, pin, bit in endpoints]
    output_lines = [["output", port] + reference(bit) for port, bit in outputs]
    # a new register takes its clock leaf, scan enable and chain place from the release register of
    # the same clock that is nearest to it by name
    lines = []
    for key in new_registers:
        clock = patched.clock_name(patched_registers[key])
        sibling = max((other for other in release_registers if other in patched_registers
                       and release.cells[release_registers[other]]["type"].startswith("DFFHQN")
                       and release.clock_name(release_registers[other]) == clock),
                      key=lambda other: (common(key, other), other))
        lines.append(["register", db_name(patched_registers[key]), patched.cells[patched_registers[key]]["type"],
                      database_register(sibling)])
    for name, master, connections in order:
        lines.append(["cell", name, master])
        for pin, ref in connections:
            lines.append(["pin", name, pin] + ref)
    with open(patch_path, "w") as stream:
        # registers that synthesis merged under another name in the release take the patched name
        renames = [["rename", database_register(key), db_name(patched_registers[key])] for key in sorted(mapping)]
        removals = [["remove", db_name(release_registers[key])] for key in removed_registers]
        for line in lines + endpoint_lines + output_lines + removals + renames:
            stream.write(" ".join("{" + str(item) + "}" if any(c in str(item) for c in "[]$ \\") else str(item)
                                  for item in line) + "\n")
    kinds = Counter(function_of(master) for _, master, _ in order)
    print(f"eco1_netlist_diff: {len(endpoints)} endpoints, {len(outputs)} outputs, {len(new_registers)} new registers, "
          f"{len(removed_registers)} removed, {len(mapping)} renamed, "
          f"{len(order)} new cells ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))})")
    for key in sorted(mapping):
        print(f"renamed: {patched_registers[key]} is the release's {release_registers[mapping[key]]}")
    for key in new_registers:
        print(f"new register: {patched_registers[key]}")
    for key in removed_registers:
        print(f"removed register: {release_registers[key]}")
    for inst, pin, bit in endpoints:
        print(f"endpoint: {inst}/{pin}")
    for port, bit in outputs:
        print(f"output: {port}")


if __name__ == "__main__":
    main()
