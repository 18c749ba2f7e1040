import re

TOKEN = re.compile(r"""(?:\s+|//[^\n]*|/\*.*?\*/)*
    ( \\\S+
    | [A-Za-z_][A-Za-z0-9_$]*
    | [0-9]*'[bBhHdDoO][0-9a-fA-FxXzZ_]+
    | [0-9]+
    | [()\[\]{},;.:=\#]
    | \S )""", re.X | re.S)

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\b(.*)$")
DECLARED_NAME = re.compile(r"([A-Za-z_][A-Za-z0-9_$]*)\s*[,;)]?\s*$")
SYMBOLS = set("()[]{},;.:=#")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def kind_of(token):
    first = token[0]
    if first == "\\":
        return "name"
    if first.isalpha() or first == "_":
        return "name"
    if "'" in token and len(token) > 2:
        return "constant"
    if first.isdigit():
        return "number"
    if token in SYMBOLS:
        return "symbol"
    return "other"


def normal_name(token):
    if token[0] == "\\":
        name = token[1:]
        return name if PLAIN_NAME.match(name) else token
    return token


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def error(self, index, message):
        line = 1
        for count, match in enumerate(TOKEN.finditer(self.text)):
            if count == index:
                line = self.text.count("\n", 0, match.start(1)) + 1
                break
        return NetlistError(f"line {line}: {message}")

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return ""

    def take(self, kind=None, value=None):
        token = self.peek()
        if not token or (kind and kind_of(token) != kind) or (value is not None and token != value):
            wanted = value if value is not None else kind
            raise self.error(self.position, f"expected {wanted}, found {token!r}")
        self.position += 1
        return normal_name(token) if kind == "name" else token

    def accept(self, value):
        if self.peek() == value:
            self.position += 1
            return True
        return False

    def bounds(self):
        if not self.accept("["):
            return None
        msb = int(self.take("number"))
        self.take("symbol", ":")
        lsb = int(self.take("number"))
        self.take("symbol", "]")
        return msb, lsb

    def names(self):
        names = [self.take("name")]
        while self.accept(","):
            names.append(self.take("name"))
        self.take("symbol", ";")
        return names

    def reference(self, netlist):
        token = self.peek()
        if token and kind_of(token) == "constant":
            self.position += 1
            return [f"const:{token}"]
        name = self.take("name")
        if self.accept("["):
            first = int(self.take("number"))
            if self.accept(":"):
                second = int(self.take("number"))
                self.take("symbol", "]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("symbol", "]")
            return [f"{name}[{first}]"]
        return netlist.bits(name)

    def expression(self, netlist):
        if self.peek() == ")":
            return []
        if self.accept("{"):
            bits = self.reference(netlist)
            while self.accept(","):
                bits.extend(self.reference(netlist))
            self.take("symbol", "}")
            return bits
        return self.reference(netlist)

    def parse(self):
        netlist = Netlist()
        self.take("name", "module")
        netlist.module = self.take("name")
        self.take("symbol", "(")
        if not self.accept(")"):
            netlist.port_order.append(self.take("name"))
            while self.accept(","):
                netlist.port_order.append(self.take("name"))
            self.take("symbol", ")")
        self.take("symbol", ";")

        while True:
            start = self.position
            word = self.take("name")
            if word == "endmodule":
                break
            if word in ("input", "output", "inout"):
                bounds = self.bounds()
                for name in self.names():
                    netlist.ports[name] = word
                    if bounds:
                        netlist.vectors[name] = bounds
            elif word == "wire":
                bounds = self.bounds()
                for name in self.names():
                    if bounds:
                        netlist.vectors[name] = bounds
            elif word == "assign":
                target = self.reference(netlist)
                self.take("symbol", "=")
                source = self.expression(netlist)
                self.take("symbol", ";")
                if len(target) != len(source):
                    raise self.error(start, "assign of unequal widths")
                netlist.assigns.extend(zip(target, source))
            else:
                if self.peek() == "#":
                    raise self.error(start, f"parameterized instance of {word}")
                instance = Instance(word, self.take("name"))
                self.take("symbol", "(")
                if not self.accept(")"):
                    while True:
                        self.take("symbol", ".")
                        pin = self.take("name")
                        self.take("symbol", "(")
                        if pin in instance.pins:
                            raise self.error(start, f"pin {pin} of {instance.name} connected twice")
                        instance.pins[pin] = self.expression(netlist)
                        self.take("symbol", ")")
                        if not self.accept(","):
                            break
                    self.take("symbol", ")")
                self.take("symbol", ";")
                netlist.instances.append(instance)

        if self.position != len(self.tokens):
            raise self.error(self.position, "text after endmodule (only a flat netlist is read)")
        missing = [name for name in netlist.port_order if name not in netlist.ports]
        if missing:
            raise NetlistError(f"ports without direction: {' '.join(missing[:5])}")
        return netlist


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(text).parse()


def read_pin_directions(paths):
    directions = {}
    module = None
    for path in paths:
        with open(path) as handle:
            for text in handle:
                words = text.split()
                if len(words) >= 2 and words[0] == "module":
                    module = re.match(r"[A-Za-z_][A-Za-z0-9_$]*", words[1]).group()
                    directions[module] = {}
                    continue
                if words[:1] == ["endmodule"]:
                    module = None
                    continue
                match = PORT_LINE.match(text)
                if module and match:
                    name = DECLARED_NAME.search(match.group(2))
                    if name:
                        directions[module][name.group(1)] = match.group(1)
    return directions
