import gzip
import re
from dataclasses import dataclass, field
from pathlib import Path


class Unreadable(Exception):
    pass


CELL_NAME = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def cell_parts(master):
    match = CELL_NAME.match(master)
    return (match["base"], match["vt"]) if match else (None, None)


@dataclass
class Design:
    name: str
    instances: dict = field(default_factory=dict)
    connections: dict = field(default_factory=dict)
    ports: set = field(default_factory=set)
    port_list: list = field(default_factory=list)

    def drivers(self):
        found = {}
        for (instance, pin), net in self.connections.items():
            base, _ = cell_parts(self.instances[instance])
            if base is not None and pin in OUTPUT_PINS:
                found.setdefault(net, []).append((instance, pin))
        return found


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


def read_design(path, top=None):
    text = read_text(path)
    if re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M):
        return read_def_text(text, path)
    return read_verilog_text(text, path, top)


# structural verilog

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.X | re.S)


def tokens_of(text, path):
    found = []
    at = 0
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match:
            line = text.count("\n", 0, at) + 1
            raise Unreadable(f"{path} line {line}: cannot read {text[at:at + 30]!r}")
        kind = match.lastgroup
        if kind == "escaped":
            found.append(("name", match.group()[1:]))
        elif kind in ("name", "number", "symbol"):
            found.append((kind, match.group()))
        at = match.end()
    return found


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    ranges: dict = field(default_factory=dict)
    directions: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.at = 0
        self.path = path

    def peek(self, offset=0):
        index = self.at + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise Unreadable(f"{self.path}: expected {value or 'more'} near token {self.at} ({token[1]!r})")
        self.at += 1
        return token[1]

    def skip_to(self, value):
        while self.take() != value:
            pass

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take()
            self.balanced("(", ")")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    self.declaration(module, token, (",", ")"))
                    continue
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            self.item(module)
        self.take("endmodule")
        return module

    def balanced(self, opening, closing):
        self.take(opening)
        depth = 1
        while depth:
            token = self.take()
            depth += (token == opening) - (token == closing)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, kind, ends=(";",)):
        while self.peek()[1] in ("wire", "reg", "logic", "signed", "tri", "supply0", "supply1"):
            self.take()
        bits = self.range()
        while True:
            name = self.take()
            module.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if name not in module.ports:
                    module.ports.append(name)
            if self.peek()[1] == "=":
                self.take("=")
                module.assigns.append(([("name", name)], self.expression_tokens((",", ";"))))
            if self.peek()[1] == "," and self.peek(1)[0] == "name" and self.peek(1)[1] not in ("input", "output", "inout"):
                self.take(",")
                continue
            break
        if self.peek()[1] in ends and ends == (";",):
            self.take(";")

    def expression_tokens(self, ends):
        found = []
        depth = 0
        while True:
            token = self.peek()
            if depth == 0 and token[1] in ends:
                return found
            if token[1] in ("(", "{", "["):
                depth += 1
            elif token[1] in (")", "}", "]"):
                depth -= 1
            found.append(self.tokens[self.at])
            self.take()

    def item(self, module):
        token = self.peek()[1]
        if token in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
            self.take()
            self.declaration(module, token)
        elif token == "assign":
            self.take()
            while True:
                left = self.expression_tokens(("=",))
                self.take("=")
                right = self.expression_tokens((",", ";"))
                module.assigns.append((left, right))
                if self.take() == ";":
                    break
        elif token in ("parameter", "localparam", "specify", "initial", "always", "function", "task", "generate", "genvar"):
            raise Unreadable(f"{self.path}: module {module.name} is not a structural netlist ({token})")
        elif self.peek()[0] == "name":
            master = self.take()
            if self.peek()[1] == "#":
                self.take()
                self.balanced("(", ")")
            while True:
                name = self.take()
                self.take("(")
                pins = {}
                position = 0
                while self.peek()[1] != ")":
                    if self.peek()[1] == ".":
                        self.take(".")
                        pin = self.take()
                        self.take("(")
                        pins[pin] = self.expression_tokens((")",))
                        self.take(")")
                    else:
                        pins[position] = self.expression_tokens((",", ")"))
                        position += 1
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                module.instances.append((master, name, pins))
                if self.take() == ";":
                    break
        else:
            raise Unreadable(f"{self.path}: unexpected {token!r} in module {module.name}")


def bits_of(expression, module, path):
    bits = []
    at = 0
    while at < len(expression):
        kind, value = expression[at]
        if value == "{":
            depth = 1
            inner = []
            at += 1
            while depth:
                if expression[at][1] == "{":
                    depth += 1
                elif expression[at][1] == "}":
                    depth -= 1
                if depth:
                    inner.append(expression[at])
                at += 1
            if len(inner) > 2 and inner[0][0] == "number" and inner[1][1] == "{":
                count = int(inner[0][1])
                bits.extend(bits_of(inner[2:-1], module, path) * count)
            else:
                parts = [[]]
                depth = 0
                for token in inner:
                    if token[1] == "," and depth == 0:
                        parts.append([])
                        continue
                    depth += (token[1] in "({[") - (token[1] in ")}]")
                    parts[-1].append(token)
                for part in parts:
                    bits.extend(bits_of(part, module, path))
            continue
        if kind == "number":
            bits.extend(constant_bits(value))
            at += 1
            continue
        if kind != "name":
            raise Unreadable(f"{path}: cannot read the connection {' '.join(token[1] for token in expression)}")
        at += 1
        if at < len(expression) and expression[at][1] == "[":
            high = int(expression[at + 1][1])
            if expression[at + 2][1] == ":":
                low = int(expression[at + 3][1])
                at += 5
            else:
                low = high
                at += 3
            step = 1 if low >= high else -1
            bits.extend(f"{value}[{index}]" for index in range(high, low + step, step))
            continue
        declared = module.ranges.get(value)
        if declared is None:
            bits.append(value)
        else:
            high, low = declared
            step = 1 if low >= high else -1
            bits.extend(f"{value}[{index}]" for index in range(high, low + step, step))
    return bits


def constant_bits(text):
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "b")]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    if base == "b":
        binary = digits
    elif base == "h":
        binary = "".join("xxxx" if digit == "x" else "zzzz" if digit == "z" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        binary = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        binary = format(int(digits), "b")
    width = int(size) if size else len(binary)
    binary = binary.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in binary]


def port_bits(module, port):
    declared = module.ranges.get(port)
    if declared is None:
        return [port]
    high, low = declared
    step = 1 if low >= high else -1
    return [f"{port}[{index}]" for index in range(high, low + step, step)]


class Aliases:
    def __init__(self):
        self.parent = {}

    def find(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # constants and top-level names win, so that nets keep readable names
        if second.startswith("1'b") or (second.count(".") < first.count(".") and not first.startswith("1'b")):
            first, second = second, first
        self.parent[second] = first


def read_verilog_text(text, path, top=None):
    modules = Parser(tokens_of(text, path), path).modules()
    if not modules:
        raise Unreadable(f"{path}: no module")
    used = {master for module in modules.values() for master, _, _ in module.instances}
    if top is None:
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise Unreadable(f"{path}: give the top module, one of {', '.join(tops)}")
        top = tops[0]
    if top not in modules:
        raise Unreadable(f"{path}: no module {top}")
    design = Design(top)
    aliases = Aliases()
    raw = {}

    def flatten(module, prefix, depth):
        if depth > 64:
            raise Unreadable(f"{path}: the hierarchy under {module.name} does not end")
        for left, right in module.assigns:
            left_bits = bits_of(left, module, path)
            right_bits = bits_of(right, module, path)
            if len(left_bits) != len(right_bits):
                right_bits = (["1'b0"] * len(left_bits) + right_bits)[-len(left_bits):]
            for first, second in zip(left_bits, right_bits):
                aliases.join(local(prefix, first), local(prefix, second))
        for master, name, pins in module.instances:
            full = prefix + name
            if master in modules:
                child = modules[master]
                for pin, expression in pins.items():
                    formal = child.ports[pin] if isinstance(pin, int) else pin
                    inner = port_bits(child, formal)
                    outer = bits_of(expression, module, path)
                    for first, second in zip(inner, outer[-len(inner):] if len(outer) >= len(inner) else outer):
                        aliases.join(full + "." + first, local(prefix, second))
                flatten(child, full + ".", depth + 1)
                continue
            design.instances[full] = master
            for pin, expression in pins.items():
                outer = bits_of(expression, module, path)
                if len(outer) == 1:
                    raw[(full, str(pin))] = local(prefix, outer[0])
                else:
                    for index, bit in enumerate(reversed(outer)):
                        raw[(full, f"{pin}[{index}]")] = local(prefix, bit)

    flatten(modules[top], "", 0)
    for port in modules[top].ports:
        design.ports.update(port_bits(modules[top], port))
        design.port_list.append((port, modules[top].directions.get(port), len(port_bits(modules[top], port))))
    design.connections = {key: aliases.find(net) for key, net in raw.items()}
    return design


def local(prefix, bit):
    return bit if bit.startswith("1'b") else prefix + bit


# DEF and LEF

def def_units(text, path):
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    return int(units[1])


def def_section(text, name, path, required=True):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        if required:
            raise Unreadable(f"{path}: no {name} section")
        return 0, []
    records = [record.strip() for record in match[2].split(";")]
    records = [record for record in records if record]
    if any(not record.startswith("-") for record in records):
        bad = next(record for record in records if not record.startswith("-"))
        raise Unreadable(f"{path}: cannot read {bad[:60]!r} in {name}")
    if len(records) != int(match[1]):
        raise Unreadable(f"{path}: {name} declares {match[1]} entries and holds {len(records)}")
    return int(match[1]), records


def read_def_text(text, path):
    design = Design(re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)[1])
    _, components = def_section(text, "COMPONENTS", path)
    for record in components:
        words = record.split()
        if len(words) < 3:
            raise Unreadable(f"{path}: cannot read the component {record[:60]!r}")
        design.instances[words[1].replace("\\", "")] = words[2]
    _, pins = def_section(text, "PINS", path, required=False)
    for record in pins:
        design.ports.add(record.split()[1].replace("\\", ""))
    for section in ("NETS", "SPECIALNETS"):
        _, nets = def_section(text, section, path, required=section == "NETS")
        if section == "SPECIALNETS":
            continue
        for record in nets:
            name = record.split()[1].replace("\\", "")
            # connections come before the first '+'; routing points after it look alike
            connections = record.split(" + ", 1)[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                instance = instance.replace("\\", "")
                if instance == "PIN":
                    continue
                if instance not in design.instances:
                    raise Unreadable(f"{path}: net {name} names the unknown component {instance}")
                design.connections[(instance, pin.replace("\\", ""))] = name
    return design


def read_lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise Unreadable(f"{path}: the macro {name} has no SIZE")
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            sizes[name] = (float(size[1]), float(size[2]), kind[1] if kind else "CORE")
        for name, body in re.findall(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size:
                sites[name] = (float(size[1]), float(size[2]))
    return sizes, sites
