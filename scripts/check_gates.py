#!/usr/bin/env python3
"""Count the flops behind each regional clock gate of a gate-level eacc netlist and check the port and
stage gates inside its banks."""

import argparse
import re
import sys

SHARE_TARGET = 85.0
GATE_CELL = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
PORT_GATE = re.compile(r"\.u_(read|write)_gate\.")
STAGE_GATE = re.compile(r"\.u_b[234](_data)?_gate\.")
PORT_GATE_PATH = re.compile(r"^(.+)\.u_sram\.u_(read|write)_gate\.u_icg$")
STAGE_GATE_PATH = re.compile(r"^(.+)\.g_stage_gates\.u_(b2_data|b2|b3|b4)_gate\.u_icg$")
PORT_ROLES = ["read", "write"]
STAGE_ROLES = ["b2_data", "b2", "b3", "b4"]
PORT_PINS = {"read": "rclk", "write": "wclk"}
ROLE_LABEL = {"read": "read", "write": "write", "b2_data": "B2 data", "b2": "B2", "b3": "B3", "b4": "B4"}
ROLE_ORDER = {label: position for position, label in enumerate(ROLE_LABEL.values())}
FLOP_CELL = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
MACRO_CELL = re.compile(r"^fakeregfile_128x64$")
REPEATER_CELL = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
TIE_CELL = {"TIEHIx1_ASAP7_75t_": 1, "TIELOx1_ASAP7_75t_": 0}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rdata_out"}
REGION_ORDER = ["FRONT", "CLASS"] + [f"LANE{k}" for k in range(8)] + ["HIST", "READ"]


class NetlistError(Exception):
    pass


# Tokens

def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        char = text[position]
        if char.isspace():
            position += 1
        elif text.startswith("//", position):
            end = text.find("\n", position)
            position = length if end < 0 else end
        elif text.startswith("/*", position):
            end = text.find("*/", position + 2)
            if end < 0:
                raise NetlistError("unterminated block comment")
            position = end + 2
        elif text.startswith("(*", position) and not text.startswith("(*)", position):
            end = text.find("*)", position + 2)
            if end < 0:
                raise NetlistError("unterminated attribute")
            position = end + 2
        elif char == "\\":
            match = re.compile(r"\\(\S+)").match(text, position)
            tokens.append(("id", match.group(1), True))
            position = match.end()
        elif char.isalpha() or char == "_":
            match = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*").match(text, position)
            tokens.append(("id", match.group(0), False))
            position = match.end()
        elif char.isdigit() or char == "'":
            match = re.compile(r"(\d+)?\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)|\d+").match(text, position)
            if not match:
                raise NetlistError(f"unreadable number near '{text[position:position + 20]}'")
            tokens.append(("num", match.group(0), False))
            position = match.end()
        elif char in "()[]{},;.=:#":
            tokens.append(("sym", char, False))
            position += 1
        else:
            raise NetlistError(f"unexpected character '{char}' near '{text[position:position + 20]}'")
    return tokens


def constant_bits(text):
    """Bits of a constant, most significant first, as 0, 1 or None for x and z."""
    match = re.fullmatch(r"(\d+)?\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [(value >> bit) & 1 for bit in range(31, -1, -1)]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        if any(digit in "xz?" for digit in digits):
            return [None] * width
        value = int(digits)
        return [(value >> bit) & 1 for bit in range(width - 1, -1, -1)]
    step = {"b": 1, "o": 3, "h": 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend([None] * step)
        else:
            value = int(digit, 16)
            bits.extend((value >> bit) & 1 for bit in range(step - 1, -1, -1))
    if len(bits) < width:
        bits = [0] * (width - len(bits)) + bits
    return bits[-width:]


# Modules

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []
        self.supplies = {}


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        at = self.index + offset
        return self.tokens[at] if at < len(self.tokens) else ("eof", "", False)

    def take(self):
        token = self.peek()
        if token[0] == "eof":
            raise NetlistError("unexpected end of file")
        self.index += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value or (token[0] == "id" and token[2]):
            raise NetlistError(f"expected '{value}', found '{token[1]}'")
        return token

    def is_symbol(self, value):
        token = self.peek()
        return token[0] == "sym" and token[1] == value

    def is_keyword(self, value):
        token = self.peek()
        return token[0] == "id" and not token[2] and token[1] == value

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token[0] == "sym" and token[1] == opening:
                depth += 1
            elif token[0] == "sym" and token[1] == closing:
                depth -= 1
                if depth == 0:
                    return

    def number(self):
        token = self.take()
        if token[0] != "num" or not token[1].isdigit():
            raise NetlistError(f"expected a plain number, found '{token[1]}'")
        return int(token[1])

    def parse(self):
        modules = {}
        while self.peek()[0] != "eof":
            if self.is_keyword("module"):
                module = self.module()
                modules[module.name] = module
            else:
                raise NetlistError(f"unexpected '{self.peek()[1]}' outside a module")
        return modules

    def range_(self):
        self.expect("[")
        msb = self.number()
        self.expect(":")
        lsb = self.number()
        self.expect("]")
        return (msb, lsb)

    def module(self):
        self.expect("module")
        module = Module(self.take()[1])
        if self.is_symbol("#"):
            self.take()
            self.skip_balanced("(", ")")
        if self.is_symbol("("):
            self.take()
            while not self.is_symbol(")"):
                token = self.take()
                if token[0] == "id" and not token[2] and token[1] in ("input", "output", "inout"):
                    self.declaration_after(module, token[1], inline=True)
                    continue
                if token[0] == "id":
                    module.ports.append(token[1])
            self.take()
        self.expect(";")
        while not self.is_keyword("endmodule"):
            self.statement(module)
        self.take()
        return module

    def declaration_after(self, module, kind, inline=False):
        while self.is_keyword("wire") or self.is_keyword("reg") or self.is_keyword("signed") or self.is_keyword("logic"):
            self.take()
        bits = self.range_() if self.is_symbol("[") else None
        while True:
            name = self.take()
            if name[0] != "id":
                raise NetlistError(f"expected a name in a declaration, found '{name[1]}'")
            if kind in ("input", "output", "inout"):
                module.directions[name[1]] = kind
                if inline:
                    module.ports.append(name[1])
            if bits is not None:
                module.ranges[name[1]] = bits
            if kind in ("supply0", "supply1"):
                module.supplies[name[1]] = 0 if kind == "supply0" else 1
            if self.is_symbol("="):
                self.take()
                module.assigns.append(((name[1], None, None), self.expression()))
            if inline:
                if self.is_symbol(","):
                    following = self.peek(1)
                    if following[0] == "id" and not following[2] and following[1] in ("input", "output", "inout"):
                        self.take()
                        return
                    self.take()
                    continue
                return
            if self.is_symbol(","):
                self.take()
                continue
            self.expect(";")
            return

    def statement(self, module):
        token = self.peek()
        if token[0] != "id":
            raise NetlistError(f"unexpected '{token[1]}' in module {module.name}")
        word = token[1]
        if not token[2] and word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"):
            self.take()
            self.declaration_after(module, word)
        elif not token[2] and word == "assign":
            self.take()
            while True:
                left = self.expression()
                self.expect("=")
                right = self.expression()
                module.assigns.append((left, right))
                if self.is_symbol(","):
                    self.take()
                    continue
                self.expect(";")
                break
        elif not token[2] and word in ("defparam", "specify", "parameter", "localparam"):
            while not self.is_symbol(";"):
                self.take()
            self.take()
        else:
            self.instance(module)

    def instance(self, module):
        cell = self.take()[1]
        if self.is_symbol("#"):
            self.take()
            self.skip_balanced("(", ")")
        while True:
            name = self.take()
            if name[0] != "id":
                raise NetlistError(f"expected an instance name after {cell}, found '{name[1]}'")
            if self.is_symbol("["):
                raise NetlistError(f"instance arrays are not supported ({name[1]})")
            self.expect("(")
            pins = {}
            while not self.is_symbol(")"):
                if not self.is_symbol("."):
                    raise NetlistError(f"instance {name[1]} of {cell} connects by position, which is not supported")
                self.take()
                pin = self.take()[1]
                self.expect("(")
                pins[pin] = None if self.is_symbol(")") else self.expression()
                self.expect(")")
                if self.is_symbol(","):
                    self.take()
            self.take()
            module.instances.append((cell, name[1], pins))
            if self.is_symbol(","):
                self.take()
                continue
            self.expect(";")
            return

    def expression(self):
        if self.is_symbol("{"):
            self.take()
            if self.peek()[0] == "num" and self.peek(1)[1] == "{":
                count = self.number()
                self.take()
                inner = self.expression()
                self.expect("}")
                self.expect("}")
                return ("repeat", count, inner)
            parts = [self.expression()]
            while self.is_symbol(","):
                self.take()
                parts.append(self.expression())
            self.expect("}")
            return ("concat", parts)
        token = self.take()
        if token[0] == "num":
            return ("const", constant_bits(token[1]))
        if token[0] != "id":
            raise NetlistError(f"unexpected '{token[1]}' in an expression")
        if self.is_symbol("["):
            self.take()
            high = self.number()
            low = high
            if self.is_symbol(":"):
                self.take()
                low = self.number()
            self.expect("]")
            return (token[1], high, low)
        return (token[1], None, None)


# Flat netlist

class Flat:
    def __init__(self):
        self.parent = []
        self.names = []
        self.constant = {}
        self.cells = []

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first
            for value in self.constant.pop(second, ()):
                self.constant.setdefault(first, set()).add(value)


def bit_names(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, bit) for bit in range(msb, lsb + step, step)]
    return [(name, None)]


def flatten(modules, top):
    flat = Flat()
    zero = flat.new_net("1'b0")
    one = flat.new_net("1'b1")
    flat.constant[zero] = {0}
    flat.constant[one] = {1}
    ports = {}

    def elaborate(module, prefix, bound):
        nets = dict(bound)

        def net_of(bit):
            if bit not in nets:
                name, index = bit
                full = prefix + name + ("" if index is None else f"[{index}]")
                nets[bit] = flat.new_net(full)
                if name in module.supplies:
                    flat.join(one if module.supplies[name] else zero, nets[bit])
            return nets[bit]

        def bits_of(expression):
            kind = expression[0]
            if kind == "const":
                return [zero if bit == 0 else one if bit == 1 else flat.new_net("x") for bit in expression[1]]
            if kind == "concat":
                return [net for part in expression[1] for net in bits_of(part)]
            if kind == "repeat":
                return bits_of(expression[2]) * expression[1]
            name, high, low = expression
            if high is None:
                return [net_of(bit) for bit in bit_names(module, name)]
            step = -1 if high >= low else 1
            return [net_of((name, bit)) for bit in range(high, low + step, step)]

        for left, right in module.assigns:
            left_bits, right_bits = bits_of(left), bits_of(right)
            if len(right_bits) < len(left_bits):
                right_bits = [zero] * (len(left_bits) - len(right_bits)) + right_bits
            for target, source in zip(left_bits, right_bits[-len(left_bits):]):
                flat.join(source, target)

        for cell, name, pins in module.instances:
            full = prefix + name
            if cell in modules:
                child = modules[cell]
                child_bound = {}
                for pin, expression in pins.items():
                    if expression is None:
                        continue
                    if pin not in child.directions:
                        raise NetlistError(f"{full}: module {cell} has no port {pin}")
                    pin_bits = bit_names(child, pin)
                    connected = bits_of(expression)
                    if len(connected) < len(pin_bits):
                        connected = [flat.new_net("open")] * (len(pin_bits) - len(connected)) + connected
                    for pin_bit, net in zip(pin_bits, connected[-len(pin_bits):]):
                        child_bound[pin_bit] = net
                elaborate(child, full + ".", child_bound)
            else:
                flat.cells.append((cell, full, {pin: (bits_of(expression) if expression is not None else [])
                                                 for pin, expression in pins.items()}))
        return nets

    top_module = modules[top]
    nets = elaborate(top_module, "", {})
    for port in top_module.ports:
        for bit in bit_names(top_module, port):
            if bit not in nets:
                continue
            label = port if bit[1] is None else f"{port}[{bit[1]}]"
            ports[flat.find(nets[bit])] = (label, top_module.directions.get(port, "input"))
    return flat, ports


# Tracing

class Design:
    def __init__(self, flat, ports):
        self.flat = flat
        self.ports = {}
        self.drivers = {}
        self.loads = {}
        for net, port in ports.items():
            self.ports[flat.find(net)] = port
        for index, (cell, name, pins) in enumerate(flat.cells):
            for pin, nets in pins.items():
                table = self.drivers if pin in OUTPUT_PINS else self.loads
                for net in nets:
                    table.setdefault(flat.find(net), []).append((index, pin))

    def cell(self, index):
        return self.flat.cells[index]

    def pin_net(self, index, pin):
        nets = self.flat.cells[index][2].get(pin, [])
        if len(nets) != 1:
            return None
        return self.flat.find(nets[0])

    def source(self, net, through_gates):
        """Follow a net back through repeaters (and clock gates if asked) to what drives it."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in self.flat.constant:
                return ("constant", sorted(self.flat.constant[net]))
            port = self.ports.get(net)
            if port and port[1] == "input":
                return ("port", port[0])
            drivers = self.drivers.get(net, [])
            if not drivers:
                return ("undriven", self.flat.names[net])
            if len(drivers) > 1:
                return ("multiple", self.flat.names[net])
            index, pin = drivers[0]
            cell, name, _ = self.cell(index)
            tie = next((value for prefix, value in TIE_CELL.items() if cell.startswith(prefix)), None)
            if tie is not None:
                return ("constant", [tie])
            if REPEATER_CELL.match(cell):
                net = self.pin_net(index, "A")
                continue
            if GATE_CELL.match(cell) and pin == "GCLK":
                if through_gates:
                    net = self.pin_net(index, "CLK")
                    continue
                return ("gate", index)
            return ("cell", index)
        return ("loop", None)

    def sinks(self, net):
        """Loads of a net through repeaters, as (cell index, pin), and output ports by name."""
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            port = self.ports.get(current)
            if port and port[1] == "output":
                found.append(("port", port[0]))
            for index, pin in self.loads.get(current, []):
                if REPEATER_CELL.match(self.cell(index)[0]) and pin == "A":
                    queue.append(self.pin_net(index, "Y"))
                else:
                    found.append((index, pin))
        return found

    def cone(self, net, limit=64):
        """Flops in the logic cone of a net, and whether the cone was cut short."""
        registers = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current is None or current in seen or current in self.flat.constant:
                continue
            seen.add(current)
            if len(seen) > limit:
                return registers, True
            for index, pin in self.drivers.get(current, []):
                cell, name, pins = self.cell(index)
                if FLOP_CELL.match(cell):
                    registers.append(index)
                elif not (GATE_CELL.match(cell) or MACRO_CELL.match(cell)):
                    queue.extend(self.flat.find(input_net) for input_pin, nets in pins.items()
                                 if input_pin not in OUTPUT_PINS for input_net in nets)
        return registers, False


# Gate kinds
# The names are those that the layout flow finds the gates by: a port gate clocks one SRAM port, a stage
# gate the registers of one bank stage, and every other ICG must be a regional gate.

def gate_kind(name):
    if PORT_GATE.search(name):
        return "port"
    if STAGE_GATE.search(name):
        return "stage"
    return "regional"


def bank_of(name):
    match = PORT_GATE_PATH.match(name) or STAGE_GATE_PATH.match(name)
    return match.groups() if match else (None, None)


def region_of(name):
    match = re.search(r"u_gate_([A-Za-z0-9]+)", name)
    return match.group(1).upper() if match else None


# Banks built without stage gates (STAGE_GATES at 0 in the RTL), since they load their stage registers in
# nearly every cycle: the level bank, and at eight lanes the bank of plane 0 in every lane
def has_stage_gates(bank, lanes):
    if bank == "u_hist.u_level":
        return False
    return not (lanes == 8 and re.fullmatch(r"(g_\w+\.)?u_lane\d+\.g_bank\[0\]\.u_bank", bank))


def bank_region(bank, regions):
    for part in bank.split("."):
        if part.startswith("u_") and part[2:].upper() in regions:
            return part[2:].upper()
    return None


def clock_of(design, net):
    found = design.source(net, through_gates=True)
    return found[1] if found[0] == "port" else f"({found[0]})"


def describe(design, found):
    kind, what = found
    if kind == "constant":
        return "constant " + "/".join(str(value) for value in what)
    if kind in ("cell", "gate"):
        return design.cell(what)[1]
    if kind == "port":
        return what
    return f"{kind} {what or ''}".strip()


def register_name(name, bank):
    name = re.sub(r"\$_\w+_$", "", name)
    return name[len(bank) + 1:] if bank and name.startswith(bank + ".") else name


def table(header, rows, numeric=()):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header) - 1)]
    lines = ["  ".join(str(header[column]).ljust(widths[column]) for column in range(len(widths))) + "  " + header[-1]]
    for row in rows:
        cells = [str(value) for value in row[:-1]]
        result = "pass" if not row[-1] else "FAIL: " + "; ".join(row[-1])
        lines.append("  ".join(cells[column].rjust(widths[column]) if column in numeric else cells[column].ljust(widths[column])
                               for column in range(len(widths))) + "  " + result)
    return lines


def load_name(design, load):
    if load[0] == "port":
        return f"port {load[1]}"
    return f"{design.cell(load[0])[1]}/{load[1]}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check(path, top_name, verbose):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    modules = Parser(tokenize(text)).parse()
    if not modules:
        raise NetlistError(f"{path} holds no module")
    if top_name is None:
        used = {cell for module in modules.values() for cell, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"cannot tell the top module among {', '.join(sorted(tops))}: name it with --top")
        top_name = tops[0]
    if top_name not in modules:
        raise NetlistError(f"no module {top_name} in {path}")
    flat, ports = flatten(modules, top_name)
    design = Design(flat, ports)

    gates = {}
    flops = []
    macros = []
    for index, (cell, name, pins) in enumerate(flat.cells):
        if GATE_CELL.match(cell):
            bank, role = bank_of(name)
            gates[index] = {"name": name, "cell": cell, "kind": gate_kind(name), "bank": bank, "role": role,
                            "flops": [], "inner_flops": 0, "inner_gates": 0, "macros": set(), "macro_pins": []}
        elif FLOP_CELL.match(cell):
            flops.append(index)
        elif MACRO_CELL.match(cell):
            macros.append(index)
    if not flops:
        raise NetlistError(f"no flop (DFF*, SDF*) in {path}")

    # The regional gate above a bank gate, or None where the chain of gates starts off the trunk
    def regional_above(index):
        seen = set()
        while gates[index]["kind"] != "regional":
            seen.add(index)
            found = design.source(design.pin_net(index, "CLK"), through_gates=False)
            if found[0] != "gate" or found[1] in seen:
                return None
            index = found[1]
        return index

    # Flops by clock
    misses = []
    domains = {}
    gated_smp = 0
    ungated = []
    for index in flops:
        clock_net = design.pin_net(index, "CLK")
        if clock_net is None:
            misses.append(f"flop {design.cell(index)[1]} has no clock connection")
            continue
        found = design.source(clock_net, through_gates=False)
        if found[0] == "gate":
            gates[found[1]]["flops"].append(design.cell(index)[1])
            domain = clock_of(design, design.pin_net(found[1], "CLK"))
            regional = regional_above(found[1])
            if regional is not None and regional != found[1]:
                gates[regional]["inner_flops"] += 1
            if domain == "smp_clk":
                if regional is not None:
                    gated_smp += 1
                else:
                    ungated.append(design.cell(index)[1])
        elif found[0] == "port":
            domain = found[1]
            if domain == "smp_clk":
                ungated.append(design.cell(index)[1])
        else:
            domain = f"({found[0]})"
            misses.append(f"flop {design.cell(index)[1]} is clocked by {describe(design, found)}")
        domains[domain] = domains.get(domain, 0) + 1

    # SRAM clock pins and the banks that hold them
    banks = {}
    for index in macros:
        name = design.cell(index)[1]
        if name.endswith(".u_sram.u_macro"):
            banks[name[:-len(".u_sram.u_macro")]] = index
        else:
            misses.append(f"SRAM {name} stands in no bank")
        for pin in ("rclk", "wclk"):
            net = design.pin_net(index, pin)
            found = design.source(net, through_gates=False) if net is not None else ("open", None)
            if found[0] == "gate":
                gates[found[1]]["macro_pins"].append((index, pin))
                regional = regional_above(found[1])
                if regional is not None:
                    gates[regional]["macros"].add(index)
                if gates[found[1]]["kind"] != "port":
                    misses.append(f"SRAM {name} {pin} is clocked by the {gates[found[1]]['kind']} gate "
                                  f"{gates[found[1]]['name']}, not by a port gate")
            else:
                misses.append(f"SRAM {name} {pin} is clocked by {describe(design, found)}, not by a port gate")

    # Port and stage gates
    region_names = {region_of(gate["name"]) for gate in gates.values() if gate["kind"] == "regional"} - {None}
    lane_count = sum(1 for region in region_names if re.fullmatch(r"LANE\d+", region))
    gated_banks = {bank for bank in banks if has_stage_gates(bank, lane_count)}
    bank_rows = {"port": [], "stage": []}
    present = set()
    for index, gate in gates.items():
        kind = gate["kind"]
        if kind == "regional":
            continue
        bank, role = gate["bank"], gate["role"]
        faults = []
        if bank is None:
            faults.append("the name gives no bank")
        else:
            present.add((bank, role))
            if bank not in banks:
                faults.append("stands in no bank with an SRAM")
            elif kind == "stage" and bank not in gated_banks:
                faults.append("in a bank planned without stage gates")
        home = bank_region(bank, set(REGION_ORDER) | region_names) if bank else None

        clock = design.source(design.pin_net(index, "CLK"), through_gates=False)
        if clock[0] == "gate" and gates[clock[1]]["kind"] == "regional":
            clock_text = region_of(gates[clock[1]]["name"]) or gates[clock[1]]["name"]
            row_region = clock_text
            gates[clock[1]]["inner_gates"] += 1
            if home is None:
                faults.append("the bank's name gives no region")
            elif clock_text != home:
                faults.append(f"clock from the {clock_text} gate, not its region's {home}")
        elif clock[0] == "gate":
            clock_text = f"{gates[clock[1]]['kind']} gate"
            row_region = home or "?"
            faults.append(f"clock from the {gates[clock[1]]['kind']} gate {gates[clock[1]]['name']}, "
                          f"not a regional gate")
        elif clock[0] == "port":
            clock_text = f"trunk ({clock[1]})"
            row_region = home or "?"
            faults.append(f"clock from the trunk ({clock[1]}), not a regional gate")
        else:
            clock_text = describe(design, clock)
            row_region = home or "?"
            faults.append(f"clock from {clock_text}, not a regional gate")

        enable_net = design.pin_net(index, "ENA")
        enable = design.source(enable_net, through_gates=False) if enable_net is not None else ("undriven", "ENA")
        if enable[0] in ("constant", "undriven", "multiple", "loop"):
            enable_text = describe(design, enable)
            faults.append(f"enable {enable_text}")
        elif enable[0] == "port":
            enable_text = enable[1]
            faults.append(f"enable from the port {enable_text}, not a register of its own bank")
        elif enable[0] == "cell" and FLOP_CELL.match(design.cell(enable[1])[0]):
            enable_text = register_name(design.cell(enable[1])[1], bank)
            if bank is None or not design.cell(enable[1])[1].startswith(bank + "."):
                faults.append(f"enable from {design.cell(enable[1])[1]}, not a register of its own bank")
        elif role == "b3":
            # The B3 gate opens for an update or a clear, so its enable is an OR of two registers.
            registers, cut = design.cone(enable_net)
            own = sorted(register_name(design.cell(register)[1], bank) for register in registers
                         if bank and design.cell(register)[1].startswith(bank + "."))
            enable_text = "logic of " + (", ".join(own) if own else "no own register")
            if cut:
                faults.append("enable cone too large to trace")
            elif not own:
                faults.append(f"enable from {describe(design, enable)}, with no register of its own bank behind it")
        else:
            enable_text = describe(design, enable)
            faults.append(f"enable from {enable_text}, not a register of its own bank")

        test_net = design.pin_net(index, "SE")
        test = design.source(test_net, through_gates=False) if test_net is not None else ("undriven", "SE")
        test_text = describe(design, test)
        if test != ("port", "scan_en"):
            faults.append(f"test enable {test_text}, not scan_en")

        loads = design.sinks(design.pin_net(index, "GCLK"))
        if kind == "port":
            wanted = f"{bank}.u_sram.u_macro/{PORT_PINS[role]}" if bank else "?"
            found = [load for load in loads if load[0] != "port" and MACRO_CELL.match(design.cell(load[0])[0])]
            drives = ", ".join(f"{design.cell(load[0])[1]}/{load[1]}" for load in found) or "nothing"
            if len(loads) != 1 or len(found) != 1 or f"{design.cell(found[0][0])[1]}/{found[0][1]}" != wanted:
                others = [load for load in loads if load not in found]
                text = f"drives {drives}"
                if others:
                    text += f" and {len(others)} other load(s), first {load_name(design, others[0])}"
                faults.append(f"{text}, not exactly {wanted}")
            pins_text = " ".join(load[1] for load in found) or "-"
        else:
            size = 0
            foreign = []
            for load in loads:
                if (load[0] != "port" and FLOP_CELL.match(design.cell(load[0])[0]) and load[1] == "CLK"
                        and bank and design.cell(load[0])[1].startswith(bank + ".")):
                    size += 1
                else:
                    foreign.append(load)
            if foreign:
                faults.append(f"drives {len(foreign)} load(s) that are no flop of its own bank, first "
                              f"{load_name(design, foreign[0])}")
            if not size:
                faults.append("no flop")
            pins_text = size
        label = bank if bank else gate["name"]
        bank_rows[kind].append([row_region, label, ROLE_LABEL.get(role, "?"), gate["cell"], clock_text,
                                enable_text, test_text, pins_text, faults])
        misses.extend(f"{kind} gate {gate['name']}: {fault}" for fault in faults)

    for bank in sorted(banks):
        for role in PORT_ROLES + (STAGE_ROLES if bank in gated_banks else []):
            if (bank, role) not in present:
                kind = "port" if role in PORT_ROLES else "stage"
                misses.append(f"bank {bank}: no {ROLE_LABEL[role]} {kind} gate")


    # Regional gates
    regions = {}
    regional_rows = []
    for index, gate in gates.items():
        if gate["kind"] != "regional":
            continue
        region = region_of(gate["name"]) or "?"
        clock = clock_of(design, design.pin_net(index, "CLK"))
        enable_net = design.pin_net(index, "ENA")
        enable = design.source(enable_net, through_gates=False) if enable_net is not None else ("undriven", "ENA")
        test_net = design.pin_net(index, "SE")
        test = design.source(test_net, through_gates=False) if test_net is not None else ("undriven", "SE")
        faults = []
        if enable[0] in ("constant", "undriven", "multiple", "loop"):
            faults.append(f"enable {describe(design, enable)}")
        if clock != "smp_clk":
            faults.append(f"clock {clock}")
        if not gate["flops"] and not gate["inner_flops"]:
            faults.append("no flop")
        if region == "?":
            faults.append("not a regional, port or stage gate name")
        elif region in regions:
            faults.append(f"second {region} gate")
        regions[region] = index
        regional_rows.append([region, gate["name"], clock, describe(design, enable), describe(design, test),
                              len(gate["flops"]) + gate["inner_flops"], gate["inner_flops"], gate["inner_gates"],
                              len(gate["macros"]), faults])
        misses.extend(f"gate {region} ({gate['name']}): {fault}" for fault in faults)

    lanes = sorted(int(region[4:]) for region in regions if re.fullmatch(r"LANE\d+", region))
    expected = ["FRONT", "CLASS", "HIST", "READ"] + [f"LANE{k}" for k in range(len(lanes))]
    if len(lanes) not in (4, 8):
        misses.append(f"{len(lanes)} lane gates, where 8 (or 4) are planned")
    for region in expected:
        if region not in regions:
            misses.append(f"no {region} gate")

    order = {region: position for position, region in enumerate(REGION_ORDER)}
    regional_rows.sort(key=lambda row: (order.get(row[0], len(order)), row[1]))
    for rows in bank_rows.values():
        rows.sort(key=lambda row: (order.get(row[0], len(order)), natural(row[1]), ROLE_ORDER.get(row[2], 0)))
    smp_total = domains.get("smp_clk", 0)
    share = 100.0 * gated_smp / smp_total if smp_total else 0.0
    if smp_total == 0:
        misses.append("no flop on smp_clk")
    elif share < SHARE_TARGET:
        misses.append(f"{share:.1f}% of smp_clk flops behind a regional gate, below {SHARE_TARGET:.0f}%")

    print(f"Clock gates in {path} (top {top_name})")
    print()
    print("Regional gates (flops counts every flop behind the gate, in banks those behind its port and stage gates)")
    print("\n".join(table(("region", "instance", "clock", "enable from", "test enable", "flops", "in banks",
                           "bank gates", "SRAMs", "result"), regional_rows, numeric=(5, 6, 7, 8))))
    print()
    print("Port gates (pins: the SRAM clock pins that the gate drives)")
    print("\n".join(table(("region", "bank", "port", "cell", "clock from", "enable from", "test enable", "pins",
                           "result"), bank_rows["port"])))
    print()
    print("Stage gates")
    print("\n".join(table(("region", "bank", "stage", "cell", "clock from", "enable from", "test enable", "flops",
                           "result"), bank_rows["stage"], numeric=(7,))))
    print()
    kind_rows = []
    for kind, planned, rows in (("regional", len(expected), regional_rows),
                                ("port", 2 * len(banks), bank_rows["port"]),
                                ("stage", len(STAGE_ROLES) * len(gated_banks), bank_rows["stage"])):
        cells = sorted({gates[index]["cell"] for index in gates if gates[index]["kind"] == kind})
        count = len(rows)
        flop_count = sum(len(gate["flops"]) for gate in gates.values() if gate["kind"] == kind)
        pin_count = sum(len(gate["macro_pins"]) for gate in gates.values() if gate["kind"] == kind)
        failing = sum(1 for row in rows if row[-1])
        faults = [f"{failing} failing"] if failing else []
        if count != planned:
            faults.append(f"{count} found, {planned} planned")
        kind_rows.append([kind, " ".join(cells) or "-", count, planned, flop_count, pin_count, faults])
    ungated_banks = sorted(set(banks) - gated_banks, key=natural)
    print(f"Banks planned without stage gates ({len(ungated_banks)} of {len(banks)}): "
          f"{', '.join(ungated_banks) or 'none'}")
    print()
    print("Summary by kind (flops and SRAM pins driven directly by the gates of the kind)")
    print("\n".join(table(("kind", "cells", "gates", "planned", "flops", "SRAM pins", "result"), kind_rows,
                          numeric=(2, 3, 4, 5))))
    print()
    for domain in sorted(domains):
        print(f"{domain}: {domains[domain]} flops")
    print(f"smp_clk flops behind a regional gate: {gated_smp} of {smp_total} ({share:.1f}%, "
          f"at least {SHARE_TARGET:.0f}% wanted), ungated: {len(ungated)}")
    if verbose:
        for gate in sorted(gates.values(), key=lambda item: item["name"]):
            print(f"\n{gate['kind']} {gate['name']}")
            for flop in sorted(gate["flops"]):
                print(f"  {flop}")
        print("\nungated smp_clk")
        for flop in sorted(ungated):
            print(f"  {flop}")
    print()
    for miss in misses:
        print(f"MISS {miss}")
    print("check_gates: " + ("PASS" if not misses else f"FAIL, {len(misses)} misses"))
    return 0 if not misses else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/eacc/1_synth.v")
    parser.add_argument("--top", help="top module, by default the one that no other module instantiates")
    parser.add_argument("--verbose", action="store_true", help="list every flop under its gate")
    arguments = parser.parse_args()
    try:
        return check(arguments.netlist, arguments.top, arguments.verbose)
    except NetlistError as error:
        print(f"check_gates: ERROR, {error}")
        return 2
    except RecursionError:
        print("check_gates: ERROR, hierarchy too deep")
        return 2


if __name__ == "__main__":
    sys.exit(main())
