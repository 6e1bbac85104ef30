"""Logic of a flat gate-level netlist, for the release 1.3 metal-only change
(Architecture plan, section 9): which net carries a term of the change, and with which
polarity.

The netlist is read with the project's reader (checks/netlist_file.py); each cell's
logic comes from its Liberty 'function' strings. Registers, clock gates and input ports
are the sources: a net's support is the set of sources that reach it through
combinational cells. A net's function is evaluated over its support exhaustively, as bit
vectors (one bit a pattern), so that a term given as a function of register values can
be matched against every net whose support lies within the term's registers.

Register values: on ASAP7 every scan flop (SDFH*) has QN alone, which gives the
complement of the stored value; synthesis stores the register's true value (D is the
next state), so the QN net carries the register's complement. On IHP the flop's Q
carries the value. The module names the output pin and its sense per kit.
"""
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
from netlist_file import read_netlist  # noqa: E402


class LogicError(Exception):
    pass


# register output pins by kit: (pin, True where the pin carries the stored value)
REGISTER_OUTPUTS = {
    "asap7": [("QN", False)],
    "ihp": [("Q", True)],
}
REGISTER_MASTERS = {
    "asap7": re.compile(r"^(SDF[HL]x\d|DFF[HL]QNx\d|DFF[HL]Qx\d)_ASAP7_75t_L$"),
    "ihp": re.compile(r"^sg13g2_(s?df\w+|dl\w+)_\d+$"),
}
CLOCK_GATE_MASTERS = {
    "asap7": re.compile(r"^ICGx\d\w*_ASAP7_75t_L$"),
    "ihp": re.compile(r"^sg13g2_s?lgcp_\d+$"),
}

# widest support evaluated exhaustively
MAX_SUPPORT = 20

FUNCTION = re.compile(r'\bfunction\s*:\s*"([^"]*)"\s*;')
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
PIN = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)")
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)\"?\s*;")


def read_functions(paths):
    """Per cell: input pins and each output pin's function string, from Liberty files.
    A line may hold a pin's group whole (pin (Y) { direction : output; function : ..; })."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
            for line in handle:
                match = CELL.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}})
                    pin = None
                if cell is None:
                    continue
                match = PIN.search(line)
                if match:
                    pin = match.group(1)
                if pin is None:
                    continue
                match = DIRECTION.search(line)
                if match:
                    if match.group(1) == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                match = FUNCTION.search(line)
                if match:
                    cell["outputs"][pin] = match.group(1)
    return cells


EXPRESSION_TOKEN = re.compile(r"\s*(\(|\)|!|\*|\+|\^|&|\||[A-Za-z_]\w*|[01])")


def compile_function(text):
    """A Liberty function string as a Python function of (pin values by name, mask)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise LogicError(f"cannot read the function {text!r} at {position}")
        tokens.append(match.group(1))
        position = match.end()
    # precedence: ! over * and & over ^ over + and |; juxtaposition is not used by the kits
    output = []
    names = []
    index = 0

    def primary():
        nonlocal index
        if index >= len(tokens):
            raise LogicError(f"the function {text!r} ends early")
        token = tokens[index]
        if token == "!":
            index += 1
            return f"(mask & ~{primary()})"
        if token == "(":
            index += 1
            inner = disjunction()
            if index >= len(tokens) or tokens[index] != ")":
                raise LogicError(f"unbalanced function {text!r}")
            index += 1
            return f"({inner})"
        index += 1
        if token == "0":
            return "0"
        if token == "1":
            return "mask"
        if token not in names:
            names.append(token)
        return f"v[{token!r}]"

    def conjunction():
        nonlocal index
        parts = [primary()]
        while index < len(tokens) and tokens[index] in ("*", "&"):
            index += 1
            parts.append(primary())
        return " & ".join(parts)

    def exclusive():
        nonlocal index
        parts = [conjunction()]
        while index < len(tokens) and tokens[index] == "^":
            index += 1
            parts.append(conjunction())
        return " ^ ".join(f"({part})" for part in parts)

    def disjunction():
        nonlocal index
        parts = [exclusive()]
        while index < len(tokens) and tokens[index] in ("+", "|"):
            index += 1
            parts.append(exclusive())
        return " | ".join(f"({part})" for part in parts)

    body = disjunction()
    if index != len(tokens):
        raise LogicError(f"cannot read the function {text!r}")
    output.append(body)
    return eval(f"lambda v, mask: {body}"), names  # noqa: S307 - built from the grammar above


class Logic:
    """A netlist's nets, their drivers, sources and functions."""

    def __init__(self, kit, netlist_path, liberty_paths):
        if kit not in REGISTER_OUTPUTS:
            raise LogicError(f"no kit {kit}")
        self.kit = kit
        module = read_netlist(netlist_path)
        self.functions = read_functions(liberty_paths)
        self.ports = module["ports"]
        alias = dict(module["assigns"])
        self.alias = alias
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.register_of_net = {}
        self.register_output = {}
        self.compiled = {}
        for instance in module["instances"]:
            name = instance["name"]
            cell = instance["cell"]
            pins = {pin: self.resolve(net) for pin, net in instance["pins"].items() if net is not None}
            self.instances[name] = {"cell": cell, "pins": pins}
            table = self.functions.get(cell)
            is_register = bool(REGISTER_MASTERS[kit].match(cell))
            is_gate = bool(CLOCK_GATE_MASTERS[kit].match(cell))
            for pin, net in pins.items():
                if net.startswith("const:"):
                    continue
                if table is not None and pin in table["outputs"]:
                    if net in self.driver:
                        raise LogicError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                    if is_register:
                        for out_pin, true_sense in REGISTER_OUTPUTS[kit]:
                            if pin == out_pin:
                                self.register_of_net[net] = (name, true_sense)
                                self.register_output[name] = (net, true_sense)
                    elif is_gate:
                        self.register_of_net[net] = (name, True)
                elif table is not None and pin in table["inputs"]:
                    self.loads.setdefault(net, []).append((name, pin))
        self.support_cache = {}

    def resolve(self, net):
        if net is None:
            return None
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def register(self, base):
        """The instance of a register named by its RTL name (synthesis adds a $ tag)."""
        found = [name for name in self.register_output if name == base or name.startswith(base + "$")]
        if len(found) != 1:
            raise LogicError(f"{len(found)} registers named {base}: {found[:4]}")
        return found[0]

    def is_source(self, net):
        if net in self.register_of_net or net not in self.driver:
            return True
        return self.ports.get(net) == "input"

    def support(self, net):
        """Sources reaching a net, or None where more than MAX_SUPPORT do."""
        if net in self.support_cache:
            return self.support_cache[net]
        # iterative, so that deep cones do not exhaust the stack
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.support_cache:
                stack.pop()
                continue
            if self.is_source(current):
                self.support_cache[current] = frozenset([current])
                stack.pop()
                continue
            name, pin = self.driver[current]
            instance = self.instances[name]
            table = self.functions[instance["cell"]]
            function = table["outputs"].get(pin)
            if function is None:
                # an output without a function (a tie) is constant
                self.support_cache[current] = frozenset()
                stack.pop()
                continue
            inputs = [instance["pins"].get(p) for p in table["inputs"] if re.search(rf"\b{p}\b", function)]
            pending = [n for n in inputs if n is not None and not n.startswith("const:") and n not in self.support_cache]
            if pending:
                stack.extend(pending)
                continue
            total = set()
            wide = False
            for n in inputs:
                if n is None or n.startswith("const:"):
                    continue
                part = self.support_cache[n]
                if part is None:
                    wide = True
                    break
                total |= part
                if len(total) > MAX_SUPPORT:
                    wide = True
                    break
            self.support_cache[current] = None if wide else frozenset(total)
            stack.pop()
        return self.support_cache[net]

    def evaluate(self, net, values, mask, cache=None, free=None):
        """A net's value as a bit vector, given the sources' values (by net). A source
        without a value takes free(net) where free is given, and is an error otherwise."""
        if cache is None:
            cache = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            if current in values:
                cache[current] = values[current]
                stack.pop()
                continue
            if self.is_source(current):
                if free is None:
                    raise LogicError(f"source {current} has no value")
                values[current] = free(current)
                cache[current] = values[current]
                stack.pop()
                continue
            name, pin = self.driver[current]
            instance = self.instances[name]
            cell = instance["cell"]
            function = self.functions[cell]["outputs"].get(pin)
            if function is None:
                raise LogicError(f"{name} {pin} ({cell}) has no function")
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(function)
            compiled, names = self.compiled[key]
            inputs = {}
            pending = []
            for input_pin in names:
                input_net = instance["pins"].get(input_pin)
                if input_net is None:
                    raise LogicError(f"{name} pin {input_pin} is not connected")
                if input_net.startswith("const:"):
                    inputs[input_pin] = mask if input_net.endswith("1") else 0
                elif input_net in cache:
                    inputs[input_pin] = cache[input_net]
                else:
                    pending.append(input_net)
            if pending:
                stack.extend(pending)
                continue
            cache[current] = compiled(inputs, mask)
            stack.pop()
        return cache[net]

    def cell_output(self, cell, pin, inputs, mask):
        """The output pin of a kit cell for input values by pin (bit vectors)."""
        function = self.functions.get(cell, {"outputs": {}})["outputs"].get(pin)
        if function is None:
            raise LogicError(f"{cell} has no output {pin} with a function")
        key = (cell, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(function)
        compiled, names = self.compiled[key]
        missing = [name for name in names if name not in inputs]
        if missing:
            raise LogicError(f"{cell} {pin}: no value for {', '.join(missing)}")
        return compiled(inputs, mask)

    def register_patterns(self, registers):
        """Bit vectors of every combination of the registers' values, and the values of
        their output nets (the complement where the pin gives it)."""
        count = len(registers)
        width = 1 << count
        mask = (1 << width) - 1
        value = {}
        nets = {}
        for position, register in enumerate(registers):
            bits = 0
            for pattern in range(width):
                if (pattern >> position) & 1:
                    bits |= 1 << pattern
            value[register] = bits
            net, true_sense = self.register_output[register]
            nets[net] = bits if true_sense else (mask & ~bits)
        return value, nets, mask

    def matching_nets(self, registers, target):
        """Nets whose support lies within the registers' output nets and whose function is
        the target (a function of the registers' values as bit vectors) or its complement;
        as (net, polarity) with polarity 1 for the target, 0 for its complement."""
        value, nets, mask = self.register_patterns(registers)
        allowed = set(nets)
        wanted = target(value, mask) & mask
        found = []
        cache = {}
        for net in sorted(self.driver):
            support = self.support(net)
            if support is None or not support or not support <= allowed:
                continue
            bits = self.evaluate(net, nets, mask, cache)
            if bits == wanted:
                found.append((net, 1))
            elif bits == (mask & ~wanted):
                found.append((net, 0))
        return found
