import argparse
import re
import sys


def chain_elements(report):
    chains = {}
    current = None
    with open(report) as handle:
        for line in handle:
            match = re.match(r"chain (\d+):", line)
            if match:
                current = chains.setdefault(int(match.group(1)), [])
                continue
            words = line.split()
            if current is not None and words[:1] in (["flop"], ["latch"]):
                current.append((words[0], words[1], words[2]))
    return chains


class Text:
    CONNECTION = r"\.{pin}\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)"

    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()

    def statement(self, instance):
        match = re.search(r"(?m)^[ \t]*[A-Za-z_]\w*[ \t]+" + re.escape(instance) + r"\s*\(", self.text)
        if not match:
            raise SystemExit(f"mutate: instance {instance} not found")
        end = self.text.index(");", match.end())
        return match.start(), end

    def connection(self, instance, pin):
        start, end = self.statement(instance)
        match = re.compile(self.CONNECTION.format(pin=pin)).search(self.text, start, end)
        if not match:
            raise SystemExit(f"mutate: {instance} has no {pin} connection")
        return match.start(1), match.end(1), match.group(1).strip()

    def rename_master(self, instance, master):
        start, end = self.statement(instance)
        match = re.compile(r"[ \t]*([A-Za-z_]\w*)").match(self.text, start)
        self.text = self.text[:match.start(1)] + master + self.text[match.end(1):]
        return match.group(1)

    def replace(self, instance, pin, value):
        start, end, old = self.connection(instance, pin)
        if value.startswith("\\"):
            value += " "
        self.text = self.text[:start] + value + self.text[end:]
        return old


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["cut", "swap", "enable", "latch"])
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("output")
    parser.add_argument("--chains", type=int, nargs="*", default=[])
    arguments = parser.parse_args()

    chains = chain_elements(arguments.report)
    text = Text(arguments.netlist)

    # a lockup latch of the opposite level, open while the launching flop changes
    if arguments.kind == "latch":
        for chain, elements in sorted(chains.items()):
            latches = [(name, master) for kind, name, master in elements if kind == "latch" and master.startswith("DLL")]
            if latches:
                name, master = latches[0]
                text.rename_master(name, "DHL" + master[3:])
                print(chain)
                print(f"lockup latch {name} (chain {chain}) changed from {master} to DHL{master[3:]}")
                break
        else:
            print("none")
            print("no negative-level lockup latch in the netlist")
            return 0
    else:
        picked = []
        for chain in arguments.chains:
            flops = [name for kind, name, master in chains.get(chain, []) if kind == "flop"]
            if len(flops) < 3:
                raise SystemExit(f"mutate: chain {chain} has {len(flops)} flops in {arguments.report}")
            picked.append(flops[len(flops) // 2])
        print(" ".join(str(chain) for chain in arguments.chains))
        if arguments.kind == "cut":
            old = text.replace(picked[0], "SI", "")
            print(f"SI of {picked[0]} (chain {arguments.chains[0]}) cut from {old}")
        elif arguments.kind == "enable":
            old = text.replace(picked[0], "SE", "1'b0")
            print(f"SE of {picked[0]} (chain {arguments.chains[0]}) tied to 1'b0, was {old}")
        else:
            first = text.connection(picked[0], "SI")[2]
            second = text.replace(picked[1], "SI", first)
            text.replace(picked[0], "SI", second)
            print(f"SI of {picked[0]} (chain {arguments.chains[0]}) and {picked[1]} "
                  f"(chain {arguments.chains[1]}) swapped")

    with open(arguments.output, "w") as handle:
        handle.write(text.text)


if __name__ == "__main__":
    sys.exit(main())
