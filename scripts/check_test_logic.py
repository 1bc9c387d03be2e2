#!/usr/bin/env python3
"""Check the test logic around the SRAM macros of a flat gate-level netlist (ASAP7 cells).

Rules, as implemented:

(a) Macro inputs. A test control is a net driven, through buffers and inverters only, by a register
    whose instance or output net name contains a test register pattern (default: bist_sel), or by a
    test input port (default: scan_en). A test cell is a combinational cell, other than a buffer or
    inverter, with a test control on one of its inputs. Along a path, test cells that follow each
    other directly (buffers and inverters between them aside) and take their controls from the same
    register or port form one level of test logic, so a mux that synthesis built from two cells (an
    AND2 into an AO21, say) counts once. For every input pin of every macro (clock pins and supplies
    aside), every combinational path that ends at the pin and starts at a register, macro output,
    input port or constant other than a test control may pass through at most one level.

(b) Macro read data. From every read-data pin (rd_out, rdata_out), no combinational path to the
    registers, macro inputs or output ports that it reaches may pass through a test cell, and every
    loaded pin must reach at least one functional register, that is, one outside the BIST scope
    (default: instance names containing u_mbist). Pins without any load are counted and listed,
    but do not fail.

The script fails (exit 1) on any violation and (exit 2) on anything it cannot read: a syntax it does
not know, an unknown cell, a hierarchical netlist, a netlist without macros or without any test
select register, a combinational loop in a checked cone, or an undriven macro input.
"""

import argparse
import re
import sys
from collections import defaultdict

MACRO_PINS = {
    "fakeram_256x128": {
        "clk": ("in", 1),
        "ce_in": ("in", 1),
        "we_in": ("in", 1),
        "addr_in": ("in", 8),
        "wd_in": ("in", 128),
        "rd_out": ("out", 128),
    },
    "fakeregfile_64x64": {
        "wclk": ("in", 1),
        "rclk": ("in", 1),
        "wen_in": ("in", 1),
        "waddr_in": ("in", 6),
        "wdata_in": ("in", 64),
        "wmask_in": ("in", 64),
        "ren_in": ("in", 1),
        "raddr_in": ("in", 6),
        "rdata_out": ("out", 64),
    },
}
CLOCK_PINS = {"clk", "wclk", "rclk"}
SUPPLY_PINS = {"VDD", "VSS", "vdd", "vss", "VPWR", "VGND"}
READ_PINS = {"rd_out", "rdata_out"}

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
OUTPUT_PIN = re.compile(r"^(Y|Q\d*|QN\d*|GCLK|CON|SN|H|L)$")
BUFFER_CELL = re.compile(r"^(BUFx\w+|HB\dxp67)$")
INVERTER_CELL = re.compile(r"^(INVx\w+|CKINVDCx\w+)$")
SEQUENTIAL_CELL = re.compile(r"^(DFF\w+|SDF[HL]x\d+|DHLx\d+|DLLx\d+|ICGx\w+)$")
TIE_CELL = re.compile(r"^TIE(HI|LO)x1$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL\w*|FILLER\w*|DECAPx\d+)$")
COMBINATIONAL_CELL = re.compile(
    r"^(AND\d|OR\d|NAND\d|NOR\d|XOR2|XNOR2|MAJ|MAJI|FA|HA|AO\d+|AOI\d+|OA\d+|OAI\d+|A2O1A1|O2A1O1)"
    r"(I?x\w+)$"
)


class NetlistError(Exception):
    pass


# Lexing
TOKEN = re.compile(
    r"""\s*(?:
        (?P<escaped>\\\S+)
      | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+ | \d+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<punct>[()\[\]{},;:.=\#])
    )""",
    re.VERBOSE,
)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return text


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        tokens.append((kind, match.group(kind)))
        position = match.end()
    return tokens


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return [str((value >> i) & 1) for i in reversed(range(32))]
    size_text, rest = literal.split("'", 1)
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    bits = []
    if per_digit is None:
        value = int(digits)
        width = int(size_text) if size_text else 32
        return [str((value >> i) & 1) for i in reversed(range(width))]
    for digit in digits:
        if digit in "xz?":
            bits.extend([digit.replace("?", "z")] * per_digit)
        else:
            value = int(digit, 16)
            bits.extend(str((value >> i) & 1) for i in reversed(range(per_digit)))
    width = int(size_text) if size_text else len(bits)
    if len(bits) < width:
        bits = ["0"] * (width - len(bits)) + bits
    return bits[len(bits) - width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        if position < len(self.tokens):
            return self.tokens[position]
        return (None, None)

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of netlist")
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"expected a name, found {value!r}")
        return value

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def range_spec(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return (msb, lsb)

    def modules(self):
        modules = []
        while self.index < len(self.tokens):
            kind, value = self.take()
            if value == "module":
                modules.append(self.module())
            elif value in ("timescale", "`timescale"):
                continue
            else:
                raise NetlistError(f"expected 'module', found {value!r}")
        return modules

    def declaration(self, module, keyword):
        declared_range = None
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek()[1] == "[":
            declared_range = self.range_spec()
        while True:
            name = self.identifier()
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
                if name not in module.ports:
                    module.ports.append(name)
            if declared_range is not None:
                module.ranges[name] = declared_range
            if self.peek()[1] == "=":
                raise NetlistError(f"net declaration assignment on {name} is not supported")
            separator = self.take()[1]
            if separator == ";" or separator == ")":
                return separator
            if separator != ",":
                raise NetlistError(f"unexpected {separator!r} in the declaration of {name}")
            if self.peek()[1] in ("input", "output", "inout"):
                return ","

    def module(self):
        module = Module(self.identifier())
        if self.peek()[1] == "#":
            raise NetlistError(f"module {module.name} has parameters; a flat netlist has none")
        if self.peek()[1] == "(":
            self.take("(")
            if self.peek()[1] == ")":
                self.take(")")
            elif self.peek()[1] in ("input", "output", "inout"):
                while True:
                    keyword = self.take()[1]
                    end = self.declaration(module, keyword)
                    if end == ")":
                        break
            else:
                while True:
                    module.ports.append(self.identifier())
                    separator = self.take()[1]
                    if separator == ")":
                        break
                    if separator != ",":
                        raise NetlistError(f"unexpected {separator!r} in the port list of {module.name}")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
                self.take()
                end = self.declaration(module, value)
                if end != ";":
                    raise NetlistError(f"unterminated declaration in {module.name}")
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right))
                    separator = self.take()[1]
                    if separator == ";":
                        break
                    if separator != ",":
                        raise NetlistError(f"assign with an operator ({separator!r}) is not a netlist")
            elif kind in ("name", "escaped"):
                module.instances.append(self.instance())
            else:
                raise NetlistError(f"unexpected {value!r} in module {module.name}")

    def instance(self):
        cell = self.identifier()
        if self.peek()[1] == "#":
            raise NetlistError(f"instance of {cell} with parameters")
        name = self.identifier()
        self.take("(")
        connections = {}
        if self.peek()[1] != ")":
            while True:
                if self.peek()[1] != ".":
                    raise NetlistError(f"instance {name} ({cell}) connects by position")
                self.take(".")
                pin = self.identifier()
                self.take("(")
                connections[pin] = [] if self.peek()[1] == ")" else self.expression()
                self.take(")")
                separator = self.take()[1]
                if separator == ")":
                    break
                if separator != ",":
                    raise NetlistError(f"unexpected {separator!r} in instance {name}")
        else:
            self.take(")")
        self.take(";")
        return (cell, name, connections)

    # An expression is returned as a list of bit references, most significant first: ("net", name,
    # index or None) or ("const", value).
    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek(1)[1] == "{":
                count = int(self.take()[1])
                self.take("{")
                inner = self.expression_list()
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression_list()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return [("const", bit) for bit in constant_bits(value)]
        if kind in ("name", "escaped"):
            name = self.identifier()
            if self.peek()[1] == "[":
                self.take("[")
                first = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    second = int(self.take()[1])
                    self.take("]")
                    step = -1 if first >= second else 1
                    return [("net", name, i) for i in range(first, second + step, step)]
                self.take("]")
                return [("net", name, first)]
            return [("net", name, "all")]
        raise NetlistError(f"cannot read the expression at {value!r}")

    def expression_list(self):
        bits = []
        while True:
            bits.extend(self.expression())
            if self.peek()[1] != ",":
                return bits
            self.take(",")


# Netlist graph
class Design:
    def __init__(self, module, test_registers, test_ports, bist_scope):
        self.module = module
        self.parent = {}
        self.cells = {}
        self.kinds = {}
        self.pins = {}
        self.driver = {}
        self.sinks = defaultdict(list)
        self.port_bits = {}
        self.test_registers = test_registers
        self.test_ports = test_ports
        self.bist_scope = bist_scope
        self.build()

    def bits_of(self, reference):
        if reference[0] == "const":
            return ["'" + reference[1]]
        _, name, index = reference
        if index == "all":
            if name in self.module.ranges:
                msb, lsb = self.module.ranges[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            return [name]
        return [f"{name}[{index}]"]

    def expand(self, expression):
        bits = []
        for reference in expression:
            bits.extend(self.bits_of(reference))
        return bits

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            following = self.parent[bit]
            self.parent[bit] = root
            bit = following
        return root

    def union(self, first, second):
        first_root = self.find(first)
        second_root = self.find(second)
        if first_root == second_root:
            return
        # constants stay the representative
        if second_root.startswith("'"):
            first_root, second_root = second_root, first_root
        self.parent[second_root] = first_root

    def classify(self, cell):
        if cell in MACRO_PINS:
            return "macro"
        base = CELL_SUFFIX.sub("", cell)
        if cell == base:
            raise NetlistError(f"unknown cell {cell} (not ASAP7 and not a known macro)")
        for kind, pattern in (("buffer", BUFFER_CELL), ("inverter", INVERTER_CELL),
                              ("sequential", SEQUENTIAL_CELL), ("tie", TIE_CELL),
                              ("physical", PHYSICAL_CELL), ("combinational", COMBINATIONAL_CELL)):
            if pattern.match(base):
                return kind
        raise NetlistError(f"unknown cell {cell}")

    def build(self):
        module = self.module
        for left, right in module.assigns:
            left_bits = self.expand(left)
            right_bits = self.expand(right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"assign of {len(right_bits)} bits to {len(left_bits)} bits")
            for left_bit, right_bit in zip(left_bits, right_bits):
                self.union(left_bit, right_bit)

        for port in module.ports:
            if port not in module.directions:
                raise NetlistError(f"port {port} has no direction")
            for bit in self.bits_of(("net", port, "all")):
                self.port_bits[bit] = (port, module.directions[port])

        for bit, (port, direction) in self.port_bits.items():
            if direction == "input":
                self.drive(self.find(bit), ("port", port, bit))

        for cell, name, connections in module.instances:
            kind = self.classify(cell)
            self.cells[name] = cell
            self.kinds[name] = kind
            pins = {}
            for pin, expression in connections.items():
                if pin in SUPPLY_PINS:
                    continue
                bits = [self.find(bit) for bit in self.expand(expression)]
                if kind == "macro":
                    if pin not in MACRO_PINS[cell]:
                        raise NetlistError(f"{name}: {cell} has no pin {pin}")
                    direction, width = MACRO_PINS[cell][pin]
                    if bits and len(bits) != width:
                        raise NetlistError(f"{name}.{pin}: {len(bits)} bits connected, {width} expected")
                    for offset, bit in enumerate(bits):
                        index = width - 1 - offset
                        label = f"{pin}[{index}]" if width > 1 else pin
                        pins[label] = (direction, bit)
                else:
                    if len(bits) > 1:
                        raise NetlistError(f"{name}.{pin}: {len(bits)} bits on a one-bit cell pin")
                    if not bits:
                        continue
                    direction = "out" if OUTPUT_PIN.match(pin) else "in"
                    pins[pin] = (direction, bits[0])
            self.pins[name] = pins
            for label, (direction, bit) in pins.items():
                if direction == "out":
                    if bit.startswith("'"):
                        raise NetlistError(f"{name}.{label} drives a constant")
                    self.drive(bit, ("cell", name, label))
                else:
                    self.sinks[bit].append((name, label))

        for bit, (port, direction) in self.port_bits.items():
            if direction == "output":
                self.sinks[self.find(bit)].append(("port", port))

    def drive(self, bit, source):
        if bit in self.driver and self.driver[bit] != source:
            raise NetlistError(f"net {bit} has two drivers: {self.describe(self.driver[bit])} and {self.describe(source)}")
        self.driver[bit] = source

    def describe(self, source):
        if source[0] == "port":
            return f"input port {source[2]}"
        name, pin = source[1], source[2]
        return f"{name}.{pin} ({self.cells[name]})"

    def inputs_of(self, name):
        return [bit for pin, (direction, bit) in self.pins[name].items() if direction == "in"]

    def output_of(self, name):
        return [bit for pin, (direction, bit) in self.pins[name].items() if direction == "out"]

    # Test controls: test registers and ports, followed through buffers and inverters
    def find_test_controls(self):
        seeds = set()
        self.test_register_count = 0
        for name, kind in self.kinds.items():
            if kind != "sequential":
                continue
            outputs = self.output_of(name)
            if any(pattern in name for pattern in self.test_registers) or \
               any(pattern in bit for bit in outputs for pattern in self.test_registers):
                seeds.update(outputs)
                self.test_register_count += 1
        for bit, (port, direction) in self.port_bits.items():
            if direction == "input" and port in self.test_ports:
                seeds.add(self.find(bit))
        controls = set()
        origin = {}
        work = list(seeds)
        for bit in seeds:
            origin[bit] = self.driver_label(bit)
        while work:
            bit = work.pop()
            if bit in controls:
                continue
            controls.add(bit)
            for name, pin in self.sinks.get(bit, []):
                if name == "port":
                    continue
                if self.kinds[name] in ("buffer", "inverter"):
                    for following in self.output_of(name):
                        origin.setdefault(following, origin[bit])
                        work.append(following)
        self.controls = controls
        self.control_origin = origin
        return controls

    def driver_label(self, bit):
        source = self.driver.get(bit)
        if source is None:
            return bit
        if source[0] == "port":
            return f"port {source[1]}"
        return f"{source[1]} ({self.cells[source[1]]})"

    def is_test_cell(self, name):
        if self.kinds[name] != "combinational":
            return False
        return any(bit in self.controls for bit in self.inputs_of(name))

    def is_bist_register(self, name):
        return any(scope in name for scope in self.bist_scope)


# Rule (a): test levels on the paths into each net. A net's state maps the origin of the test
# cells that its paths end in (None once a functional cell follows) to the most levels seen and the
# input that gave them, so that the cells of one mux count once.
def test_levels(design, start, states):
    stack = [(start, False)]
    active = set()
    while stack:
        bit, finished = stack.pop()
        if bit in states and not finished:
            continue
        if bit in design.controls:
            states[bit] = {}
            continue
        source = design.driver.get(bit)
        if source is None or source[0] == "port" or bit.startswith("'"):
            states[bit] = {None: (0, None, None)}
            continue
        name = source[1]
        kind = design.kinds[name]
        if kind in ("sequential", "tie", "macro"):
            states[bit] = {None: (0, None, None)}
            continue
        inputs = design.inputs_of(name)
        if not finished:
            if bit in active:
                raise NetlistError(f"combinational loop through {name} ({design.cells[name]})")
            active.add(bit)
            stack.append((bit, True))
            for input_bit in inputs:
                if input_bit not in states:
                    if input_bit in active:
                        raise NetlistError(f"combinational loop through {name} ({design.cells[name]})")
                    stack.append((input_bit, False))
            continue
        active.discard(bit)
        origins = sorted({design.control_origin[b] for b in inputs if b in design.controls})
        state = {}
        for input_bit in inputs:
            for key, (levels, _, _) in states[input_bit].items():
                if kind in ("buffer", "inverter"):
                    targets = [(key, levels)]
                elif origins:
                    targets = [(origin, levels if key == origin else levels + 1) for origin in origins]
                else:
                    targets = [(None, levels)]
                for target_key, target_levels in targets:
                    if target_key not in state or state[target_key][0] < target_levels:
                        state[target_key] = (target_levels, input_bit, key)
        states[bit] = state
    return states[start]


def deepest_of(state):
    best_key = None
    best_levels = 0
    for key, (levels, _, _) in state.items():
        if levels > best_levels:
            best_key = key
            best_levels = levels
    return best_levels, best_key


def trace_path(design, states, bit, key):
    steps = []
    while True:
        entry = states.get(bit, {}).get(key)
        if entry is None or entry[1] is None:
            break
        name = design.driver[bit][1]
        mark = ""
        if design.is_test_cell(name):
            controls = [design.control_origin[b] for b in design.inputs_of(name) if b in design.controls]
            mark = f" [test cell, control from {controls[0]}]"
        steps.append(f"{name} ({design.cells[name]}){mark}")
        bit, key = entry[1], entry[2]
    steps.append(f"source {design.driver_label(bit)}")
    return steps


# Rule (b): what each net reaches downstream
def forward_reach(design, start, memo):
    # memo[bit] = (test cell on the way or None, reaches a functional register, reaches any register)
    stack = [(start, False)]
    active = set()
    while stack:
        bit, finished = stack.pop()
        if bit in memo and not finished:
            continue
        sinks = design.sinks.get(bit, [])
        following = []
        for name, pin in sinks:
            if name == "port":
                continue
            kind = design.kinds[name]
            if kind in ("combinational", "buffer", "inverter"):
                following.extend(design.output_of(name))
        if not finished:
            if bit in active:
                raise NetlistError(f"combinational loop at net {bit}")
            active.add(bit)
            stack.append((bit, True))
            for next_bit in following:
                if next_bit not in memo:
                    if next_bit in active:
                        raise NetlistError(f"combinational loop at net {next_bit}")
                    stack.append((next_bit, False))
            continue
        active.discard(bit)
        offender = None
        functional = False
        for name, pin in sinks:
            if name == "port":
                continue
            kind = design.kinds[name]
            if kind == "sequential":
                if not design.is_bist_register(name):
                    functional = True
            elif kind == "combinational" and design.is_test_cell(name) and offender is None:
                controls = [design.control_origin.get(b, b) for b in design.inputs_of(name) if b in design.controls]
                offender = f"{name} ({design.cells[name]}), control from {controls[0]}"
            if kind in ("combinational", "buffer", "inverter"):
                for next_bit in design.output_of(name):
                    next_offender, next_functional = memo[next_bit]
                    if offender is None and next_offender is not None:
                        offender = f"{name} ({design.cells[name]}) -> {next_offender}"
                    functional = functional or next_functional
        memo[bit] = (offender, functional)
    return memo[start]


def read_netlist(paths):
    modules = []
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot open {path}: {error.strerror}")
        text = re.sub(r"^\s*`\w+[^\n]*", " ", text, flags=re.M)
        modules.extend(Parser(tokenize(strip_comments(text))).modules())
    return modules


def pick_top(modules, top_name):
    by_name = {module.name: module for module in modules}
    if top_name:
        if top_name not in by_name:
            raise NetlistError(f"no module {top_name} in the netlist")
        top = by_name[top_name]
    else:
        used = {cell for module in modules for cell, _, _ in module.instances}
        candidates = [module for module in modules if module.name not in used and module.instances]
        if len(candidates) != 1:
            raise NetlistError("cannot tell the top module; give --top")
        top = candidates[0]
    for cell, name, _ in top.instances:
        if cell in by_name and by_name[cell].instances:
            raise NetlistError(f"{name} instantiates module {cell}: the netlist is not flat")
    return top


def main():
    parser = argparse.ArgumentParser(
        description=__doc__.split("\n\n")[0],
        epilog="\n\n".join(__doc__.split("\n\n")[1:]),
        formatter_class=argparse.RawDescriptionHelpFormatter,
    )
    parser.add_argument("netlist", nargs="+", help="flat gate-level Verilog")
    parser.add_argument("--top", help="top module (default: the one module nobody instantiates)")
    parser.add_argument("--test-register", action="append", default=None,
                        help="part of a test select register's name (default: bist_sel)")
    parser.add_argument("--test-port", action="append", default=None,
                        help="test control input port (default: scan_en)")
    parser.add_argument("--bist-scope", action="append", default=None,
                        help="part of the name of BIST registers, which are not functional (default: u_mbist)")
    parser.add_argument("--max-report", type=int, default=20, help="violations printed per rule")
    arguments = parser.parse_args()

    test_registers = arguments.test_register or ["bist_sel"]
    test_ports = arguments.test_port or ["scan_en"]
    bist_scope = arguments.bist_scope or ["u_mbist"]

    try:
        top = pick_top(read_netlist(arguments.netlist), arguments.top)
        design = Design(top, test_registers, test_ports, bist_scope)
        macros = sorted(name for name, kind in design.kinds.items() if kind == "macro")
        if not macros:
            raise NetlistError("no fakeram_256x128 or fakeregfile_64x64 macro in the netlist")
        controls = design.find_test_controls()
        if not design.test_register_count:
            raise NetlistError(f"no register named *{'*, *'.join(test_registers)}*, so test muxes cannot "
                               f"be told from functional logic")

        input_failures = []
        input_pins = 0
        deepest = 0
        read_failures = []
        read_pins = 0
        unloaded = []
        memo = {}
        states = {}
        for name in macros:
            for label, (direction, bit) in sorted(design.pins[name].items()):
                pin = label.split("[")[0]
                if direction == "in":
                    if pin in CLOCK_PINS:
                        continue
                    input_pins += 1
                    if bit not in design.driver and not bit.startswith("'"):
                        raise NetlistError(f"{name}.{label} is undriven")
                    levels, key = deepest_of(test_levels(design, bit, states))
                    deepest = max(deepest, levels)
                    if levels > 1:
                        input_failures.append((name, label, levels, trace_path(design, states, bit, key)))
                elif pin in READ_PINS:
                    read_pins += 1
                    if not design.sinks.get(bit):
                        unloaded.append(f"{name}.{label}")
                        continue
                    offender, functional = forward_reach(design, bit, memo)
                    if offender is not None:
                        read_failures.append(f"{name}.{label}: test logic in series: {offender}")
                    elif not functional:
                        read_failures.append(f"{name}.{label}: reaches no functional register")
    except NetlistError as error:
        print(f"check_test_logic: ERROR: {error}", file=sys.stderr)
        return 2

    print(f"macros: {len(macros)}, test select registers: {design.test_register_count}, "
          f"test control nets: {len(controls)}")
    print(f"(a) macro inputs: {input_pins} pins, most test levels on one path: {deepest}, "
          f"violations: {len(input_failures)}")
    for name, label, count, steps in input_failures[:arguments.max_report]:
        print(f"  FAIL {name}.{label}: {count} levels of test logic in series")
        for step in steps:
            print(f"      <- {step}")
    print(f"(b) macro read data: {read_pins} pins, violations: {len(read_failures)}, unloaded: {len(unloaded)}")
    for line in read_failures[:arguments.max_report]:
        print(f"  FAIL {line}")
    if unloaded:
        shown = ", ".join(unloaded[:8])
        more = f" and {len(unloaded) - 8} more" if len(unloaded) > 8 else ""
        print(f"  note: no load on {shown}{more}")
    if input_failures or read_failures:
        print("check_test_logic: FAIL")
        return 1
    print("check_test_logic: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
