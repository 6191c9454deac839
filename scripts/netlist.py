# ============================================================================
# netlist.py : flat connectivity from a netlist or an odb dump
# ============================================================================

import re
from pathlib import Path

from check_common import fail, need_file

TOKEN = re.compile(r"""
      (?P<escaped>\\\S+)
    | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+ | \d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<symbol>[()\[\]{},;.:=\#])
    """, re.VERBOSE)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokenize(text, path):
    tokens = []
    position = 0
    text = strip_comments(text)
    length = len(text)
    while position < length:
        while position < length and text[position].isspace():
            position += 1
        if position >= length:
            break
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: cannot parse near {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # port names in order
        self.directions = {}       # port name to input/output/inout
        self.widths = {}           # declared name to (msb, lsb)
        self.instances = []        # (cell, instance name, {pin: [bits]})
        self.assigns = []          # ([left bits], [right bits])


class Design:
    """A flat netlist: instances with pin-to-net maps, nets with their pins."""

    def __init__(self):
        self.top = None
        self.ports = {}            # port bit to direction
        self.instances = {}        # name to {"cell": cell, "pins": {pin: net}}
        self.net_pins = {}         # net to [(instance, pin)]
        self.net_ports = {}        # net to [port bit]
        self.port_nets = {}        # port bit to net

    def finish(self):
        self.net_pins = {}
        for name, instance in self.instances.items():
            for pin, net in instance["pins"].items():
                if net is not None:
                    self.net_pins.setdefault(net, []).append((name, pin))
        self.net_ports = {}
        for port, net in self.port_nets.items():
            self.net_ports.setdefault(net, []).append(port)

    def cells_used(self):
        counts = {}
        for instance in self.instances.values():
            counts[instance["cell"]] = counts.get(instance["cell"], 0) + 1
        return counts


class VerilogReader:
    def __init__(self, path):
        self.path = Path(path)
        self.tokens = []
        self.index = 0
        self.modules = {}

    def peek(self, offset=0):
        position = self.index + offset
        if position < len(self.tokens):
            return self.tokens[position]
        return ("end", None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            fail(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            fail(f"{self.path}: expected {expected!r}, found {token[1]!r} (token {self.index})")
        self.index += 1
        return token

    def parse(self):
        need_file(self.path, "netlist")
        try:
            text = self.path.read_text()
        except (OSError, UnicodeDecodeError) as error:
            fail(f"unreadable netlist {self.path}: {error}")
        self.tokens = tokenize(text, self.path)
        while self.peek()[0] != "end":
            token = self.take()
            if token == ("name", "module"):
                self.parse_module()
            elif token[1] in ("`timescale",):
                continue
            else:
                fail(f"{self.path}: unexpected {token[1]!r} outside a module")
        if not self.modules:
            fail(f"{self.path}: no module found")
        return self.modules

    def parse_range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def parse_module(self):
        module = Module(self.take()[1])
        if module.name in self.modules:
            fail(f"{self.path}: module {module.name} defined twice")
        self.modules[module.name] = module
        if self.peek()[1] == "#":
            fail(f"{self.path}: parameters in module {module.name} are not expected in a netlist")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[1] in ("input", "output", "inout"):
                    direction = token[1]
                    if self.peek()[1] in ("wire", "logic"):
                        self.take()
                    width = self.parse_range() if self.peek()[1] == "[" else None
                    name = self.take()[1]
                    module.ports.append(name)
                    module.directions[name] = direction
                    if width:
                        module.widths[name] = width
                elif token[0] in ("name", "escaped"):
                    module.ports.append(token[1])
                elif token[1] != ",":
                    fail(f"{self.path}: unexpected {token[1]!r} in the port list of {module.name}")
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            word = token[1]
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                width = self.parse_range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()[1]
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if width:
                        module.widths[name] = width
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif word == "assign":
                left = self.parse_expression(module)
                self.take("=")
                right = self.parse_expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif token[0] in ("name", "escaped"):
                self.parse_instance(module, word)
            else:
                fail(f"{self.path}: unexpected {word!r} in module {module.name}")

    def parse_instance(self, module, cell):
        if self.peek()[1] == "#":
            fail(f"{self.path}: parameter override on {cell} is not expected in a netlist")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if pins:
                self.take(",")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            if self.peek()[1] == ")":
                pins[pin] = []
            else:
                pins[pin] = self.parse_expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def parse_expression(self, module):
        """A list of net bits, most significant first."""
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                    count = int(self.take()[1])
                    self.take("{")
                    inner = []
                    while self.peek()[1] != "}":
                        inner += self.parse_expression(module)
                        if self.peek()[1] == ",":
                            self.take(",")
                    self.take("}")
                    bits += inner * count
                else:
                    bits += self.parse_expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token[0] == "number":
            self.take()
            return constant_bits(token[1], self.path)
        if token[0] in ("name", "escaped"):
            self.take()
            name = token[1]
            if self.peek()[1] == "[":
                self.take("[")
                high = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    low = int(self.take()[1])
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{name}[{index}]" for index in range(high, low + step, step)]
                self.take("]")
                return [f"{name}[{high}]"]
            if name in module.widths:
                msb, lsb = module.widths[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]
        fail(f"{self.path}: unexpected {token[1]!r} in an expression")


def constant_bits(text, path):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        fail(f"{path}: unsupported constant {text}")
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit == "x" else "zzzz" if digit == "z" else format(int(digit, 16), "04b")
                       for digit in digits)
    elif base == "d":
        bits = format(int(digits), "b")
    else:
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit}" for bit in bits]


def pin_bits(pin, bits):
    if len(bits) == 1:
        return {pin: bits[0]}
    return {f"{pin}[{len(bits) - 1 - offset}]": bit for offset, bit in enumerate(bits)}


def flatten(modules, top_name=None):
    """Expand hierarchy into one Design, with nets merged through assigns."""
    if top_name is None:
        used = {cell for module in modules.values() for cell, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            fail(f"cannot tell the top module among {sorted(tops)}: name it")
        top_name = tops[0]
    if top_name not in modules:
        fail(f"top module {top_name} not in the netlist")

    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    def union(first, second):
        first, second = find(first), find(second)
        if first == second:
            return
        # keep constants and top-level names as the representative
        if second.startswith("1'b") or ("/" in first and "/" not in second):
            first, second = second, first
        parent[second] = first

    design = Design()
    design.top = top_name
    raw_instances = []

    def expand(module, prefix, port_map, depth):
        if depth > 64:
            fail("hierarchy deeper than 64 levels")

        def local(bit):
            if bit.startswith("1'b"):
                return bit
            base = bit.split("[")[0]
            if base in port_map or bit in port_map:
                return port_map.get(bit, bit)
            return prefix + bit

        for left, right in module.assigns:
            if len(left) != len(right):
                fail(f"assign width mismatch in {module.name}: {len(left)} and {len(right)}")
            for target, source in zip(left, right):
                union(local(target), local(source))
        for cell, name, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                mapping = {}
                for pin, bits in pins.items():
                    if pin in child.widths:
                        msb, lsb = child.widths[pin]
                        step = -1 if msb >= lsb else 1
                        names = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
                    else:
                        names = [pin]
                    if len(names) != len(bits):
                        fail(f"{prefix}{name}: pin {pin} of {cell} has {len(names)} bits, connected to {len(bits)}")
                    for child_bit, bit in zip(names, bits):
                        mapping[child_bit] = local(bit)
                expand(child, f"{prefix}{name}/", mapping, depth + 1)
            else:
                connected = {}
                for pin, bits in pins.items():
                    for pin_bit, bit in pin_bits(pin, bits).items():
                        connected[pin_bit] = local(bit)
                raw_instances.append((prefix + name, cell, connected))

    top = modules[top_name]
    port_bits = {}
    for port in top.ports:
        direction = top.directions.get(port)
        if direction is None:
            fail(f"port {port} of {top_name} has no direction")
        if port in top.widths:
            msb, lsb = top.widths[port]
            step = -1 if msb >= lsb else 1
            for index in range(msb, lsb + step, step):
                port_bits[f"{port}[{index}]"] = direction
        else:
            port_bits[port] = direction
    expand(top, "", {}, 0)

    design.ports = port_bits
    design.port_nets = {port: find(port) for port in port_bits}
    for name, cell, connected in raw_instances:
        if name in design.instances:
            fail(f"instance {name} appears twice")
        design.instances[name] = {"cell": cell,
                                  "pins": {pin: (find(net) if net else None) for pin, net in connected.items()}}
    design.finish()
    return design


def read_verilog(path, top=None):
    return flatten(VerilogReader(path).parse(), top)


def read_design(path, top=None, work_dir=None):
    """A flat Design from a Verilog netlist, or from an odb through openroad."""
    path = Path(path)
    if path.suffix == ".odb":
        from layout import export_database
        if work_dir is None:
            fail("an odb needs a work folder for its export")
        _, verilog = export_database(path, work_dir, work_dir)
        return read_verilog(verilog, top)
    if path.suffix in (".v", ".sv"):
        return read_verilog(path, top)
    fail(f"{path}: expected a Verilog netlist (.v) or a database (.odb)")


def lef_pin_directions(lef_paths):
    """Macro pins and their directions, from LEF files."""
    macros = {}
    for lef in lef_paths:
        lef = need_file(lef, "LEF")
        macro = pin = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
                macros[macro][pin] = None
            elif words[0] == "DIRECTION" and macro and pin:
                macros[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


class CellKinds:
    """Pin directions and classes of the kit's cells and the macros."""

    def __init__(self, cell_table, macro_lefs=()):
        self.cells = cell_table["cells"]
        self.macros = lef_pin_directions(macro_lefs)

    def kind(self, cell):
        if cell in self.macros:
            return "macro"
        entry = self.cells.get(cell)
        if entry is None:
            return None
        return entry["kind"]

    def direction(self, cell, pin):
        if cell in self.macros:
            return self.macros[cell].get(pin)
        entry = self.cells.get(cell)
        if entry is None:
            return None
        info = entry["pins"].get(pin)
        return info["direction"] if info else None

    def clock_pin(self, cell, pin):
        """True for the pin that clocks a register, latch, clock gate or macro."""
        kind = self.kind(cell)
        if kind == "macro":
            return pin in ("clk", "wclk", "rclk")
        if kind in ("flop", "scan_flop", "latch", "clock_gate"):
            return pin == "CLK"
        return False

    def output_pins(self, cell):
        if cell in self.macros:
            return [pin for pin, direction in self.macros[cell].items() if direction == "output"]
        entry = self.cells.get(cell)
        if entry is None:
            return []
        return [pin for pin, info in entry["pins"].items() if info["direction"] == "output"]


def trace_clock_nets(design, kinds, clock_ports):
    """Nets of the clock trees, and the cells that drive them, from the clock ports."""
    clock_nets = {}
    tree_cells = set()
    frontier = []
    for port in clock_ports:
        net = design.port_nets.get(port)
        if net is None:
            fail(f"clock port {port} not found in the design")
        clock_nets[net] = port
        frontier.append(net)
    while frontier:
        net = frontier.pop()
        for instance_name, pin in design.net_pins.get(net, []):
            instance = design.instances[instance_name]
            cell = instance["cell"]
            kind = kinds.kind(cell)
            if kinds.direction(cell, pin) != "input":
                continue
            if kind in ("buffer", "inverter") or (kind == "clock_gate" and pin == "CLK"):
                tree_cells.add(instance_name)
                for output in kinds.output_pins(cell):
                    out_net = instance["pins"].get(output)
                    if out_net and out_net not in clock_nets:
                        clock_nets[out_net] = clock_nets[net]
                        frontier.append(out_net)
    return clock_nets, tree_cells
