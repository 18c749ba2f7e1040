import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, read_netlist, read_pin_directions

SCAN_FLOP = re.compile(r"SDF([HL])x")
LATCH = re.compile(r"D([HL])Lx")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"INV")
CLOCK_GATE = re.compile(r"ICG")
OUTPUT_GATE = re.compile(r"AND2x")


class Design:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers = {}
        self.problems = []
        for name, direction in netlist.ports.items():
            if direction == "input":
                for bit in netlist.bits(name):
                    self.drive(bit, ("port", name, bit))
        for target, source in netlist.assigns:
            self.drive(target, ("assign", source, None))

        missing = set()
        for instance in netlist.instances:
            pins = directions.get(instance.master)
            if pins is None:
                missing.add(instance.master)
                continue
            for pin, bits in instance.pins.items():
                direction = pins.get(pin)
                if direction is None:
                    self.problems.append(f"{instance.name}: {instance.master} has no pin {pin}")
                elif direction == "output":
                    for bit in bits:
                        self.drive(bit, ("cell", instance, pin))
        for master in sorted(missing):
            self.problems.append(f"no simulation model for {master}")

    def drive(self, bit, driver):
        if bit.startswith("const:"):
            self.problems.append(f"output tied to constant {bit[6:]}")
        elif bit in self.drivers:
            self.problems.append(f"net {bit} has more than one driver")
        else:
            self.drivers[bit] = driver

    def pin(self, instance, name):
        bits = instance.pins.get(name, [])
        return bits[0] if len(bits) == 1 else None

    # through buffers, inverters and clock gates to the net's source
    def clock_root(self, bit):
        inversions = 0
        seen = set()
        while bit and bit not in seen:
            seen.add(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                return f"undriven {bit}", inversions
            kind, source, pin = driver
            if kind == "port":
                return source, inversions
            if kind == "assign":
                bit = source
                continue
            master = source.master
            if BUFFER.match(master) or INVERTER.match(master):
                inversions += 1 if INVERTER.match(master) else 0
                bit = self.pin(source, "A")
            elif CLOCK_GATE.match(master) and pin == "GCLK":
                bit = self.pin(source, "CLK")
            else:
                return source.name, inversions
        return f"loop at {bit}", inversions

    def data_source(self, bit):
        while bit:
            driver = self.drivers.get(bit)
            if driver is None or driver[0] != "cell":
                return driver
            instance = driver[1]
            if not (BUFFER.match(instance.master) or INVERTER.match(instance.master)):
                return driver
            bit = self.pin(instance, "A")
        return None


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.lockups = []
        self.elements = []
        self.inversions = 0
        self.buffers = 0
        self.complete = False
        self.problems = []
        self.notes = []


def trace_chain(design, index, owner, limit):
    chain = Chain(index)
    scan_in = f"scan_in[{index}]"
    scan_out = f"scan_out[{index}]"
    if scan_out not in design.drivers:
        chain.problems.append(f"{scan_out} is undriven")
        return chain

    # from the port back to the output gate
    bit = scan_out
    gate = None
    while bit:
        driver = design.drivers.get(bit)
        if driver is None or driver[0] == "port":
            break
        if driver[0] == "assign":
            bit = driver[1]
            continue
        instance = driver[1]
        if OUTPUT_GATE.match(instance.master):
            gate = instance
            break
        if not BUFFER.match(instance.master):
            break
        bit = design.pin(instance, "A")
    if gate is None:
        chain.problems.append(f"{scan_out} is not driven by an AND2 scan output gate")
        return chain

    enable_pins = []
    for pin in ("A", "B"):
        source = design.data_source(design.pin(gate, pin))
        if source and source[0] == "port" and source[1] == "scan_en":
            enable_pins.append(pin)
    if len(enable_pins) != 1:
        chain.problems.append(f"output gate {gate.name} has {len(enable_pins)} inputs on scan_en")
        return chain
    bit = design.pin(gate, "B" if enable_pins == ["A"] else "A")

    # back along the chain to scan_in
    seen = set()
    while True:
        if bit is None:
            chain.problems.append(f"broken: unconnected scan input after {len(chain.flops)} flops from the end")
            break
        if bit in seen:
            chain.problems.append(f"loop through net {bit}")
            break
        seen.add(bit)
        driver = design.drivers.get(bit)
        if bit.startswith("const:"):
            chain.problems.append(f"broken: tied to {bit[6:]} after {len(chain.flops)} flops from the end")
            break
        if driver is None:
            chain.problems.append(f"broken: net {bit} is undriven")
            break
        kind, source, pin = driver
        if kind == "port":
            if bit != scan_in:
                chain.problems.append(f"starts at {bit}, not at {scan_in}")
            else:
                chain.complete = True
            break
        if kind == "assign":
            bit = source
            continue
        master = source.master
        if SCAN_FLOP.match(master) and pin in ("Q", "QN"):
            if source.name in owner:
                other = owner[source.name]
                where = "this chain" if other == index else f"chain {other}"
                chain.problems.append(f"passes through flop {source.name} twice (also in {where})")
                break
            owner[source.name] = index
            chain.flops.append(source)
            chain.elements.append(("flop", source))
            chain.inversions += 1 if pin == "QN" else 0
            bit = design.pin(source, "SI")
        elif LATCH.match(master) and pin == "Q":
            chain.lockups.append(source)
            chain.elements.append(("latch", source))
            bit = design.pin(source, "D")
        elif BUFFER.match(master) or INVERTER.match(master):
            chain.buffers += 1
            chain.inversions += 1 if INVERTER.match(master) else 0
            bit = design.pin(source, "A")
        else:
            chain.problems.append(f"broken: net {bit} is driven by {source.name} ({master}), not by a scan element")
            break

    chain.flops.reverse()
    chain.elements.reverse()
    if not chain.problems and not chain.flops:
        chain.problems.append("missing: no scan flop between the ports")
    if len(chain.flops) > limit:
        chain.problems.append(f"{len(chain.flops)} flops, over the limit of {limit}")
    return chain


# every change of clock tree along the chain needs a lockup latch on the leaving tree
def check_crossings(design, chain, roots):
    def root_of(instance):
        clock = design.pin(instance, "CLK")
        if clock not in roots:
            roots[clock] = design.clock_root(clock)
        return roots[clock]

    previous = None
    latches = []
    for kind, instance in chain.elements:
        if kind == "latch":
            latches.append(instance)
            continue
        if previous is not None:
            launch_root, launch_inversions = root_of(previous)
            capture_root, _ = root_of(instance)
            if launch_root != capture_root and not latches:
                chain.problems.append(f"{previous.name} to {instance.name} changes clock tree without a lockup latch")
            for latch in latches:
                latch_root, latch_inversions = root_of(latch)
                launch_edge = SCAN_FLOP.match(previous.master).group(1)
                latch_level = LATCH.match(latch.master).group(1)
                if latch_root != launch_root:
                    chain.problems.append(f"lockup latch {latch.name} is clocked from {latch_root}, the launching flop from {launch_root}")
                elif (launch_edge == latch_level) == ((launch_inversions - latch_inversions) % 2 == 0):
                    chain.problems.append(f"lockup latch {latch.name} is open in the wrong clock phase")
                if launch_root == capture_root:
                    chain.notes.append(f"lockup latch {latch.name} sits inside one clock tree")
        elif latches:
            chain.problems.append("lockup latch before the first flop")
        previous = instance
        latches = []
    if latches:
        chain.notes.append("lockup latch after the last flop")

    # a chain that ends on a flop sampling another tree makes scan_out depend on that crossing
    if chain.flops:
        last = chain.flops[-1]
        source = design.data_source(design.pin(last, "D"))
        if source and source[0] == "cell" and SCAN_FLOP.match(source[1].master):
            if root_of(source[1])[0] != root_of(last)[0]:
                chain.notes.append(f"ends on {last.name}, which samples {source[1].name} from another clock tree")


def write_header(path, netlist, chains, search):
    cycles = search + 512
    lengths = [len(chain.flops) if chain.complete else -1 for chain in chains]
    lines = [
        "// generated by scripts/scan_shift/trace.py",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int SEARCH = {search};",
        f"localparam int CYCLES = {cycles};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length in lengths) + "};",
        "localparam int INVERSIONS [CHAINS] = '{" + ", ".join(str(chain.inversions) for chain in chains) + "};",
        "localparam bit TRACED [CHAINS] = '{" + ", ".join("1" if not chain.problems else "0" for chain in chains) + "};",
        "",
    ]

    # shift mode with every reset pin inactive
    connections = []
    for name in netlist.port_order:
        direction = netlist.ports[name]
        if name == "test_clk":
            value = "test_clk"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif name in ("test_mode", "scan_en") or name.endswith("_rst_n"):
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    lines.append(f"{netlist.module} u_{netlist.module} (")
    lines.append(",\n".join(connections))
    lines.append(");")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--header", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains", type=int, default=32)
    parser.add_argument("--limit", type=int, default=500)
    arguments = parser.parse_args()

    try:
        netlist = read_netlist(arguments.netlist)
    except (NetlistError, OSError) as error:
        print(f"trace: cannot read {arguments.netlist}: {error}")
        return 2
    design = Design(netlist, read_pin_directions(arguments.models))

    failures = 0
    for problem in design.problems[:20]:
        print(f"trace: {problem}")
    if len(design.problems) > 20:
        print(f"trace: {len(design.problems) - 20} more problems")
    if design.problems:
        failures += 1
    for name in ("scan_in", "scan_out", "scan_en", "test_mode", "test_clk"):
        width = arguments.chains if name.startswith("scan_") and name != "scan_en" else 1
        if netlist.ports.get(name) is None or len(netlist.bits(name)) != width:
            print(f"trace: port {name} is missing or not {width} bits wide")
            failures += 1
    if failures:
        return 2

    owner = {}
    roots = {}
    chains = [trace_chain(design, index, owner, arguments.limit) for index in range(arguments.chains)]
    for chain in chains:
        if chain.complete and chain.flops:
            check_crossings(design, chain, roots)

    scan_flops = [instance for instance in netlist.instances if SCAN_FLOP.match(instance.master)]
    orphans = [instance for instance in scan_flops if instance.name not in owner]

    with open(arguments.report, "w") as report:
        for chain in chains:
            report.write(f"chain {chain.index}: {len(chain.flops)} flops, {len(chain.lockups)} lockup latches, "
                         f"{chain.buffers} buffers, {chain.inversions} inversions\n")
            for problem in chain.problems:
                report.write(f"  problem: {problem}\n")
            for note in chain.notes:
                report.write(f"  note: {note}\n")
            for kind, instance in chain.elements:
                clock = design.pin(instance, "CLK")
                root = roots.get(clock, ("", 0))[0]
                report.write(f"  {kind} {instance.name} {instance.master} {root}\n")
        for instance in orphans:
            report.write(f"scan flop on no chain: {instance.name}\n")

    # a broken chain is still simulated, so that the shift shows the break too
    complete = [chain for chain in chains if chain.complete]
    longest = max((len(chain.flops) for chain in complete), default=0)
    search = max(longest, arguments.limit) + 100
    write_header(arguments.header, netlist, chains, search)

    for chain in chains:
        for note in chain.notes:
            print(f"chain {chain.index:2d}  note: {note}")
        for problem in chain.problems:
            print(f"chain {chain.index:2d}  problem: {problem}")
    if orphans:
        print(f"trace: {len(orphans)} scan flops on no chain, first {orphans[0].name}")
    lockups = sum(len(chain.lockups) for chain in chains)
    broken = sum(1 for chain in chains if chain.problems)
    print(f"trace: {len(chains)} chains, {len(scan_flops)} scan flops, {lockups} lockup latches, "
          f"longest chain {longest}, {broken} chains with problems")
    return 1 if broken or orphans else 0


if __name__ == "__main__":
    sys.exit(main())
