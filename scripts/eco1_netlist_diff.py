#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of the same RTL tree, with its proof.

usage: [PROOF_JOBS=6] eco1_netlist_diff.py RELEASE.json PATCHED.json RELEASE_DB_CELLS.txt PATCH.txt LIBERTY...

Every net of both netlists gets a signature, its values under 4,096 random assignments of its leaves
(registers, macros and ports, named as in the RTL; constants are 0 or 1), computed from the cells'
Liberty functions, and a support, the set of leaves that its cone reaches. A register, macro or output
whose input differs in either is an endpoint of the patch. The patched cone of each endpoint is copied
down to the first nets that the release netlist also has (same signature and support), and those are
taken from the routed database through their driving instance, which keeps its name from synthesis to
layout.

Signatures and supports only select; they prove nothing (run r33: u_ingress.abort_pending kept its
release cone although its next state had changed). So the release netlist with the patch applied is
proved against the patched netlist before the patch is written: both are cut at their registers,
macros and ports, and Yosys's equiv_simple compares every register and macro input and every output
(PATCH.txt.proof/ holds each round's netlists, scripts and logs). A point that differs becomes an
endpoint; an endpoint that still differs has its cone copied gate by gate down to registers and ports;
the proof then runs again, up to four rounds. A point that differs after that, or a proof that stops
or whose summary does not count every point, stops the script without a patch.
"""
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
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
PROOF_JOBS = int(os.environ.get("PROOF_JOBS", "6"))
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
    libraries = sys.argv[5:]
    functions = read_functions(libraries)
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

    # endpoints: register and macro inputs whose cone changed, and every input of a new register;
    # forced holds those that the proof below found different although signature and support agree
    def database_register(key):
        return db_name(release_registers[mapping.get(key, key)])

    def find_endpoints(forced):
        endpoints = []
        for key, name in sorted(patched_registers.items()):
            cell = patched.cells[name]
            if key in new_registers:
                for pin, index, bit in input_pins(cell):
                    endpoints.append((key, database_register_or_new(key), pin, index, bit))
                continue
            old = release.cells[release_registers[mapping.get(key, key)]]
            for pin, index, bit in input_pins(cell):
                old_bit = old["connections"][pin][index]
                if ((key, pin, index) in forced or patched.signature(bit) != release.signature(old_bit)
                        or patched.support(bit) != release.support(old_bit)):
                    if len(cell["connections"][pin]) > 1:
                        raise SystemExit(f"macro input {name}/{pin}[{index}] changed, which the patch does not handle")
                    endpoints.append((key, database_register(key), pin, index, bit))
        # an output port whose cone changed takes the new cone at the input of its port buffer
        outputs = []
        for name, port in sorted(patched.ports.items()):
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    old_bit = release.ports[name]["bits"][index]
                    if ((name, "", index) in forced or patched.signature(bit) != release.signature(old_bit)
                            or patched.support(bit) != release.support(old_bit)):
                        outputs.append((name, index, f"{name}[{index}]" if len(port["bits"]) > 1 else name, bit))
        return endpoints, outputs

    def database_register_or_new(key):
        return db_name(patched_registers[key])

    # the patched cones, copied down to known nets; in a cone marked strict only ports and register
    # outputs are taken from the release, every gate is copied
    def build(endpoints, outputs, strict):
        created = {}
        order = []

        def reference(bit, exact):
            if not isinstance(bit, int):
                return ["const", bit]
            value = patched.signature(bit)
            for release_bit, ref in known.get(value, []):
                if exact and ref[0] == "db" and not release.sequential(release.driver[release_bit][1]):
                    continue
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
                return reference(inputs[0][1], exact)
            tag = (name, exact)
            if tag not in created:
                created[tag] = f"eco1_{len(created) + 1}"
                connections = [(p, reference(b, exact)) for p, b in inputs]
                order.append((created[tag], cell["type"], connections))
            return ["new", created[tag], pin]

        endpoint_refs = [(key, inst, pin, index, reference(bit, (key, pin, index) in strict))
                         for key, inst, pin, index, bit in endpoints]
        output_refs = [(name, index, port, reference(bit, (name, "", index) in strict))
                       for name, index, port, bit in outputs]
        return order, endpoint_refs, output_refs

    # the proof: the release netlist with the patch applied against the patched netlist, both cut at
    # their registers, macros and ports (registers matched by the names above), every register and
    # macro input and every output compared by Yosys's equivalence checker from the cells' Liberty
    # functions. A point that differs is made an endpoint, or its cone is copied gate by gate, and the
    # proof runs again; one that still differs, or a proof that does not finish, stops the patch.
    db_bits = {}
    for value, entries in known.items():
        for bit, ref in entries:
            db_bits[tuple(ref)] = bit
    new_by_db = {db_name(patched_registers[key]): key for key in new_registers}
    proof_dir = patch_path + ".proof"
    os.makedirs(proof_dir, exist_ok=True)

    def leaf_port(leaves, parts):
        if parts not in leaves:
            leaves[parts] = f"l{len(leaves)}"
        return leaves[parts]

    def netlist_nets(netlist, prefix, leaves, key_of, body):
        # every combinational cell of a netlist as an instance, every port and register output as a leaf
        def net(bit):
            return f"{prefix}{bit}" if isinstance(bit, int) else ("1'b1" if bit == "1" else "1'b0")
        wires = set()
        for bit, source in netlist.driver.items():
            wires.add(bit)
            if source[0] == "port":
                body.append(f"assign {net(bit)} = {leaf_port(leaves, ('port', source[1], source[2]))};")
            elif netlist.sequential(source[1]):
                body.append(f"assign {net(bit)} = {leaf_port(leaves, ('leaf', key_of(source[1]), source[2], source[3]))};")
        for name, cell in netlist.cells.items():
            if netlist.sequential(name):
                continue
            pins = []
            for pin, bits in sorted(cell["connections"].items()):
                for bit in bits:
                    if isinstance(bit, int):
                        wires.add(bit)
                text = net(bits[0]) if len(bits) == 1 else "{" + ", ".join(net(b) for b in reversed(bits)) + "}"
                pins.append(f".{pin}({text})")
            body.append(f"{cell['type']} {prefix}c{len(body)} ({', '.join(pins)});")
        return net, [f"wire {prefix}{bit};" for bit in sorted(wires)]

    def prove(endpoint_refs, output_refs, order, round_index):
        leaves = {}
        points = []
        gold_body, gate_body = [], []
        gold_net, gold_wires = netlist_nets(patched, "p", leaves,
                                            lambda name: mapping.get(register_key(name), register_key(name)), gold_body)
        gate_net, gate_wires = netlist_nets(release, "r", leaves, register_key, gate_body)
        for name, type_, connections in order:
            pins = []
            for pin, ref in connections:
                pins.append(f".{pin}({gate_ref(ref, leaves, gate_net)})")
            outputs = [p for p, d in functions_pins(type_) if d == "output"]
            for pin in outputs:
                gate_wires.append(f"wire w_{name}_{pin};")
                pins.append(f".{pin}(w_{name}_{pin})")
            gate_body.append(f"{type_} g_{name} ({', '.join(pins)});")
        by_endpoint = {(key, pin, index): ref for key, inst, pin, index, ref in endpoint_refs}
        by_output = {(name, index): ref for name, index, port, ref in output_refs}
        for key, name in sorted(patched_registers.items()):
            cell = patched.cells[name]
            for pin, index, bit in input_pins(cell):
                ref = by_endpoint.get((key, pin, index))
                if ref is not None:
                    gate = gate_ref(ref, leaves, gate_net)
                elif key in new_registers:
                    raise SystemExit(f"new register {name} input {pin} has no patch")
                else:
                    gate = gate_net(release.cells[release_registers[mapping.get(key, key)]]["connections"][pin][index])
                points.append(((key, pin, index), gold_net(bit), gate))
        for name, port in sorted(patched.ports.items()):
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    ref = by_output.get((name, index))
                    gate = gate_ref(ref, leaves, gate_net) if ref is not None else gate_net(release.ports[name]["bits"][index])
                    points.append(((name, "", index), gold_net(bit), gate))
        inputs = sorted(leaves.values(), key=lambda p: int(p[1:]))
        # the points in parts, one Yosys run each, side by side
        parts = [list(range(len(points)))[i::PROOF_JOBS] for i in range(PROOF_JOBS)]
        jobs = []
        for part_index, part in enumerate(parts):
            stem = os.path.join(proof_dir, f"round{round_index}_{part_index}")
            ports = ", ".join(inputs + [f"o{i}" for i in part])
            header = [f"input {port};" for port in inputs] + [f"output o{i};" for i in part]
            with open(stem + ".v", "w") as stream:
                stream.write(f"// generated by scripts/eco1_netlist_diff.py: proof round {round_index}, part {part_index}\n")
                for module, wires, body, side in (("gold", gold_wires, gold_body, 1), ("gate", gate_wires, gate_body, 2)):
                    stream.write(f"module {module} ({ports});\n" + "\n".join(header + wires + body) + "\n")
                    for i in part:
                        stream.write(f"assign o{i} = {points[i][side]};\n")
                    stream.write("endmodule\n")
            with open(stem + ".ys", "w") as stream:
                for library in libraries:
                    stream.write(f"read_liberty -ignore_miss_func {library}\n")
                stream.write(f"read_verilog {stem}.v\nhierarchy -check\nflatten\nopt_clean\n"
                             "equiv_make gold gate equiv\nhierarchy -top equiv\nopt_clean\nequiv_simple\nequiv_status\n")
            jobs.append((stem, part, subprocess.Popen(["yosys", "-q", "-l", stem + ".log", "-s", stem + ".ys"],
                                                      stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)))
        failed = set()
        for stem, part, job in jobs:
            status = job.wait()
            text = open(stem + ".log").read()
            if status != 0:
                raise SystemExit(f"eco1_netlist_diff: the proof stopped (yosys status {status}), see {stem}.log")
            match = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven", text)
            if not match or int(match.group(1)) != len(part):
                raise SystemExit(f"eco1_netlist_diff: the proof's summary is missing or does not count {len(part)} points, see {stem}.log")
            named = set()
            for name in re.findall(r"Unproven \$equiv \S+: \\?(\S+)_gold \\?\S+_gate", text):
                named.add(points[int(name[1:])][0])
            if len(named) != int(match.group(3)):
                raise SystemExit(f"eco1_netlist_diff: {match.group(3)} unproven points, {len(named)} named, see {stem}.log")
            failed |= named
        return len(points), failed

    def gate_ref(ref, leaves, gate_net):
        kind = ref[0]
        if kind == "const":
            return "1'b1" if ref[1] == "1" else "1'b0"
        if kind == "port":
            return leaf_port(leaves, ("port", ref[1], int(ref[2])))
        if kind == "db":
            return gate_net(db_bits[tuple(ref)])
        if ref[1] in new_by_db:
            return leaf_port(leaves, ("leaf", new_by_db[ref[1]], ref[2], 0))
        return f"w_{ref[1]}_{ref[2]}"

    def functions_pins(type_):
        return cell_pins[type_]

    cell_pins = {}
    for netlist in (release, patched):
        for cell in netlist.cells.values():
            cell_pins.setdefault(cell["type"], sorted(cell["port_directions"].items()))

    forced, strict = set(), set()
    for round_index in range(1, 5):
        endpoints, outputs = find_endpoints(forced)
        order, endpoint_refs, output_refs = build(endpoints, outputs, strict)
        count, failed = prove(endpoint_refs, output_refs, order, round_index)
        print(f"proof round {round_index}: {count} points, {len(failed)} differ"
              + "".join(f"\nproof round {round_index} differs: {k}/{p}[{i}]" for k, p, i in sorted(failed)))
        if not failed:
            break
        is_endpoint = {(key, pin, index) for key, inst, pin, index, bit in endpoints}
        is_endpoint |= {(name, "", index) for name, index, port, bit in outputs}
        for point in failed:
            if point in is_endpoint:
                if point in strict:
                    raise SystemExit(f"eco1_netlist_diff: {point} differs with its cone copied gate by gate")
                strict.add(point)
            else:
                forced.add(point)
    else:
        raise SystemExit("eco1_netlist_diff: the patch still differs from the patched netlist after four proof rounds")

    endpoint_lines = [["endpoint", inst, pin] + ref for key, inst, pin, index, ref in endpoint_refs]
    output_lines = [["output", port] + ref for name, index, port, ref in output_refs]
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
    for key, inst, pin, index, bit in endpoints:
        print(f"endpoint: {inst}/{pin}")
    for name, index, port, bit in outputs:
        print(f"output: {port}")


if __name__ == "__main__":
    main()
