import re
from collections import defaultdict
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\S+?)\s*\((.*?)\);(.*?)^\s*endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.+?);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([\w$]+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def bits(expression, widths):
    """Expands a connection expression into a list of bit names, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        parts = split_concatenation(expression[1:-1])
        return [bit for part in parts for bit in bits(part, widths)]
    if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ_]+", expression):
        return [f"const:{expression}"]
    match = re.fullmatch(r"(\\\S+|[\w$]+)\s*\[(\d+):(\d+)\]", expression)
    if match:
        base, high, low = clean(match.group(1)), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]
    name = clean(expression)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def split_concatenation(text):
    parts, depth, start = [], 0, 0
    for position, character in enumerate(text):
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return [part for part in (p.strip() for p in parts) if part]


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = []                      # (name, direction, high, low)
        self.widths = {}
        for direction, _, high, low, names in DECLARATION.findall(body):
            for port in names.split(","):
                port = clean(port)
                if high:
                    self.widths[port] = (int(high), int(low))
                    self.ports.append((port, direction, int(high), int(low)))
                else:
                    self.ports.append((port, direction, None, None))
        self.instances = []                  # (master, name, {pin: [bits]})
        for master, _, name, connections in INSTANCE.findall(body):
            if master in KEYWORDS:
                continue
            pins = {pin: bits(expression, self.widths) for pin, expression in CONNECTION.findall(connections)}
            self.instances.append((master, clean(name), pins))
        self.assigns = [(bits(left, self.widths), bits(right, self.widths)) for left, right in ASSIGN.findall(body)]

    def port_bits(self):
        result = []
        for name, direction, high, low in self.ports:
            if high is None:
                result.append((name, direction))
            else:
                step = -1 if high >= low else 1
                result.extend((f"{name}[{index}]", direction) for index in range(high, low + step, step))
        return result


class Netlist:
    """A flattened view: leaf instances named with '/' between levels, nets as bit names."""

    def __init__(self, path, top):
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.modules = {name: Module(name, body) for name, _, body in MODULE.findall(text)}
        if top not in self.modules:
            raise SystemExit(f"netlist {path} has no module {top}")
        self.top = self.modules[top]
        self.cells = {}                      # leaf name -> master
        self.pins = defaultdict(dict)        # leaf name -> pin -> net
        self.blocks = {}                     # hierarchical instance -> module
        self.aliases = {}
        self.flatten(self.top, "", {})

    def alias(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def flatten(self, module, prefix, outside):
        def net_of(bit):
            if bit.startswith("const:"):
                return bit
            return outside.get(bit, prefix + bit)

        for left, right in module.assigns:
            for target, source in zip(left, right):
                if net_of(target) != net_of(source):
                    self.aliases[net_of(target)] = net_of(source)
        for master, name, pins in module.instances:
            if master in self.modules:
                self.blocks[prefix + name] = master
                child = self.modules[master]
                mapping = {}
                for pin, connected in pins.items():
                    inner = bits(pin, child.widths)
                    for inner_bit, outer_bit in zip(inner, connected):
                        mapping[inner_bit] = net_of(outer_bit)
                self.flatten(child, f"{prefix}{name}/", mapping)
            else:
                leaf = prefix + name
                self.cells[leaf] = master
                for pin, connected in pins.items():
                    if len(connected) == 1:
                        self.pins[leaf][pin] = net_of(connected[0])
                    else:
                        for index, bit in enumerate(reversed(connected)):
                            self.pins[leaf][f"{pin}[{index}]"] = net_of(bit)
        if prefix == "":
            for leaf, pins in self.pins.items():
                for pin, net in pins.items():
                    pins[pin] = self.alias(net)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, width, height in re.findall(r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def lef_pins(path, macro):
    """Signal pin rectangles of one LEF macro: {pin: (layer, x1, y1, x2, y2)} for the first shape."""
    text = Path(path).read_text(errors="replace")
    body = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\b(.*?)^\s*END\s+{re.escape(macro)}", text, re.S | re.M)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body.group(1), re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", pin_body):
            continue
        shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
        if shape:
            pins[name] = (shape.group(1), *map(float, shape.groups()[1:]))
    return pins


def liberty_outputs(paths):
    """Output pin names of every Liberty cell: {cell: {pin, ...}}."""
    outputs = defaultdict(set)
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for cell_match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M):
            cell = cell_match.group(1)
            end = text.find("\n  cell", cell_match.end())
            block = text[cell_match.end(): end if end > 0 else len(text)]
            for pin, direction in re.findall(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", block, re.S):
                if direction == "output":
                    outputs[cell].add(pin)
            for bus, direction in re.findall(r"bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", block, re.S):
                if direction == "output":
                    outputs[cell].add(bus)
    return outputs
