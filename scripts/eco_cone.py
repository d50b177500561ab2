#!/usr/bin/env python3
"""Netlist patch of an ECO: changed cones of the new synthesis, mapped onto the routed database."""

import argparse
import fnmatch
import hashlib
import itertools
import json
import re
import sys
from collections import defaultdict

SCAN_PINS = {"SCD", "SCE"}
WEAK_ONES = 16


# Liberty

def read_liberty(path, cells):
    stack = []
    cell = pin = None
    group_re = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attr_re = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    with open(path) as text:
        for line in text:
            line = line.split("//")[0]
            match = group_re.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip("\"")
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, {"pins": {}, "kind": "other"})
                elif kind in ("pin", "bus") and len(stack) == 3 and cell is not None:
                    pin = cell["pins"].setdefault(name, {})
                elif kind in ("ff", "latch", "statetable") and len(stack) == 3 and cell is not None:
                    cell["kind"] = "register" if kind == "ff" else "state"
                line = line[match.end():]
                stack.extend(["group"] * line.count("{"))
            else:
                stack.extend(["group"] * line.count("{"))
                match = attr_re.match(line)
                if match and pin is not None and len(stack) == 3 and stack[-1] in ("pin", "bus"):
                    pin[match.group(1)] = match.group(2).strip()
                elif match and cell is not None and len(stack) == 2 \
                        and match.group(1) == "clock_gating_integrated_cell":
                    cell["kind"] = "state"
            for _ in range(line.count("}")):
                stack.pop()
                if len(stack) < 3:
                    pin = None
                if len(stack) < 2:
                    cell = None


def parse_function(text):
    """Liberty function to a Python expression over v[pin], with m as the all-ones word."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        token = take()
        if token == "!":
            node = "(m ^ %s)" % unary()
        elif token == "(":
            node = disjunction()
            take()
        elif token in ("0", "1"):
            node = "m" if token == "1" else "0"
        else:
            node = "v[%r]" % token
        while peek() == "'":
            take()
            node = "(m ^ %s)" % node
        return node

    def conjunction():
        node = unary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            node = "(%s & %s)" % (node, unary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = "(%s ^ %s)" % (node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = "(%s | %s)" % (node, exclusive())
        return node

    evaluate = eval("lambda v, m: " + disjunction())
    names = sorted({t for t in tokens if re.match(r"[A-Za-z_]", t)})
    return evaluate, names


def verilog_function(text, inputs):
    """Liberty function as a Verilog expression, pins renamed by the inputs dictionary."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        token = take()
        if token == "!":
            node = "~%s" % unary()
        elif token == "(":
            node = "(%s)" % disjunction()
            take()
        elif token in ("0", "1"):
            node = "1'b" + token
        else:
            node = inputs[token]
        while peek() == "'":
            take()
            node = "~%s" % node
        return node

    def conjunction():
        node = unary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            node = "(%s & %s)" % (node, unary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = "(%s ^ %s)" % (node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = "(%s | %s)" % (node, exclusive())
        return node

    return disjunction()


class CellModel:
    """Per master: pin directions, clock pins, kind, and each output's canonical function."""

    def __init__(self, cells):
        self.cells = cells
        self.functions = {}

    def kind(self, master):
        return self.cells.get(master, {"kind": "unknown"})["kind"]

    def pin(self, master, pin):
        pins = self.cells.get(master, {}).get("pins", {})
        return pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin)) or {}

    def is_output(self, master, pin):
        return self.pin(master, pin).get("direction") == "output"

    def is_clock(self, master, pin):
        attrs = self.pin(master, pin)
        return attrs.get("clock") == "true" or attrs.get("clock_gate_clock_pin") == "true"

    def outputs(self, master):
        return [p for p, a in self.cells.get(master, {}).get("pins", {}).items() if a.get("direction") == "output"]

    def function(self, master, pin):
        """(signature, input pin classes, evaluator) or None; signature 'buf', 'inv', ('const', v) or a table."""
        key = (master, pin)
        if key in self.functions:
            return self.functions[key]
        result = None
        text = self.pin(master, pin).get("function")
        if self.kind(master) == "other" and text:
            evaluate, names = parse_function(text)
            table = tuple(evaluate(dict(zip(names, bits)), 1)
                          for bits in itertools.product((0, 1), repeat=len(names)))
            if not names:
                result = (("const", table[0]), [], evaluate)
            elif len(names) == 1 and table == (0, 1):
                result = ("buf", [[names[0]]], evaluate)
            elif len(names) == 1 and table == (1, 0):
                result = ("inv", [[names[0]]], evaluate)
            else:
                result = ((len(names), table), symmetric_classes(names, table), evaluate)
        self.functions[key] = result
        return result


def symmetric_classes(names, table):
    count = len(names)
    parent = list(range(count))

    def root(index):
        while parent[index] != index:
            index = parent[index]
        return index

    for first, second in itertools.combinations(range(count), 2):
        swapped = []
        for bits in itertools.product((0, 1), repeat=count):
            bits = list(bits)
            bits[first], bits[second] = bits[second], bits[first]
            swapped.append(table[int("".join(map(str, bits)), 2)])
        if tuple(swapped) == table:
            parent[root(second)] = root(first)
    classes = defaultdict(list)
    for index in range(count):
        classes[root(index)].append(names[index])
    return [classes[key] for key in sorted(classes)]


# Netlists

def register_name(instance):
    return re.sub(r"\$_[A-Za-z0-9_]*_$", "", instance)


class Netlist:
    def __init__(self):
        self.cells = {}          # instance: (master, {pin: net})
        self.ports = {}          # port: (direction, net)
        self.escaped = set()     # names written as escaped identifiers
        self.raw = {}            # name as the database writes it

    def finish(self, model):
        self.model = model
        self.driver = {}
        self.loads = defaultdict(list)
        for port, (direction, net) in self.ports.items():
            if direction == "input":
                self.driver[net] = ("port", port, None)
            else:
                self.loads[net].append(("port", port, None))
        for inst, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if model.is_output(master, pin):
                    self.driver[net] = ("cell", inst, pin)
                else:
                    self.loads[net].append(("cell", inst, pin))

    def endpoints(self):
        """Key to net for every register input, clock-gate enable, macro input and output port."""
        result = {}
        model = self.model
        for inst, (master, pins) in self.cells.items():
            kind = model.kind(master)
            if kind == "other" and (not model.outputs(master) or
                                    any(model.function(master, p) for p in model.outputs(master))):
                continue
            for pin, net in pins.items():
                if model.is_output(master, pin) or model.is_clock(master, pin):
                    continue
                if pin in SCAN_PINS:
                    continue
                if kind == "register":
                    key = ("reg", register_name(inst), pin)
                else:
                    key = ("inst", inst, pin)
                result[key] = net
        for port, (direction, net) in self.ports.items():
            if direction == "output":
                result[("port", port, None)] = net
        return result

    def registers(self):
        return {register_name(inst): inst for inst, (master, _) in self.cells.items()
                if self.model.kind(master) == "register"}


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = re.findall(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{}.,;:]", text)
    netlist = Netlist()
    widths = {}
    position = 0

    def name_of(token):
        if token.startswith("\\"):
            netlist.escaped.add(token[1:])
            return token[1:]
        return token

    def expression(index):
        """Bits of a connection, most significant first, and the index after it."""
        token = tokens[index]
        if token == "{":
            bits = []
            index += 1
            while tokens[index] != "}":
                part, index = expression(index)
                bits.extend(part)
                if tokens[index] == ",":
                    index += 1
            return bits, index + 1
        if token == ")":
            return [None], index
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", "").lower().replace("x", "0").replace("z", "0"), base)
            return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(size)))], index + 1
        name = name_of(token)
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            if tokens[index + 2] == ":":
                high, low = int(tokens[index + 1]), int(tokens[index + 3])
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], index + 5
            return ["%s[%s]" % (name, tokens[index + 1])], index + 3
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], index
        return [name], index

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            bounds = None
            if tokens[position] == "[":
                bounds = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = name_of(tokens[position])
                    if bounds:
                        widths[name] = bounds
                    if token != "wire":
                        bits = [name] if not bounds else ["%s[%d]" % (name, b) for b in
                                                          range(min(bounds), max(bounds) + 1)]
                        for bit in bits:
                            netlist.ports[bit] = (token, bit)
                position += 1
            position += 1
        elif token == "endmodule":
            position += 1
        elif token == "assign":
            raise SystemExit("%s: assign statements are not supported" % path)
        else:
            master = token
            inst = name_of(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                bits, position = expression(position + 3)
                position += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
            position += 2
            netlist.cells[inst] = (master, pins)
    return netlist


def read_def(path):
    """Cells, ports and connections of a DEF, with names as the database keeps them."""
    netlist = Netlist()
    netlist.locations = {}
    section = None
    statement = []

    def unescape(name):
        unescaped = name.replace("\\", "")
        netlist.raw[unescaped] = name
        return unescaped

    def flush():
        text = " ".join(statement)
        statement.clear()
        if not text.startswith("-"):
            return
        words = text.split()
        if section == "COMPONENTS":
            inst = unescape(words[1])
            netlist.cells[inst] = (words[2], {})
            match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            if match:
                netlist.locations[inst] = (int(match.group(2)), int(match.group(3)))
        elif section == "PINS":
            port = unescape(words[1])
            net = unescape(words[words.index("NET") + 1]) if "NET" in words else None
            direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else "input"
            netlist.ports[port] = (direction, net)
        elif section == "NETS":
            net = unescape(words[1])
            head = text.split(" + ")[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if inst == "PIN":
                    continue
                inst = unescape(inst)
                if inst in netlist.cells:
                    netlist.cells[inst][1][pin] = net

    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                for name in ("COMPONENTS", "PINS", "NETS"):
                    if stripped.startswith(name + " "):
                        section = name
                continue
            if stripped.startswith("END "):
                flush()
                section = None
                continue
            if stripped.startswith("- "):
                flush()
            if section == "NETS" and statement and (stripped.startswith("+ ROUTED") or stripped.startswith("NEW")):
                continue
            statement.append(stripped)
    return netlist


# Values of nets: structure and simulation

def leaf_key(netlist, net):
    """Key of a net that no gate drives, or None for a gate output."""
    driver = netlist.driver.get(net)
    if net is None or driver is None:
        if net is not None and net.startswith("1'b"):
            return ("const", int(net[3]))
        return ("const", 0)
    kind, inst, pin = driver
    if kind == "port":
        return ("port", inst)
    master = netlist.cells[inst][0]
    if netlist.model.kind(master) == "register":
        return ("reg", register_name(inst), pin)
    if netlist.model.function(master, pin) is None:
        return ("inst", inst, pin)
    return None


def propagate(netlist, leaf, gate):
    """Value of every net, from leaf(key) at registers, ports and macros and gate(...) at each gate."""
    values = {}
    entered = set()
    model = netlist.model
    for start in list(netlist.driver) + [n for pins in netlist.cells.values() for n in pins[1].values()]:
        if start in values:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            key = leaf_key(netlist, net)
            if key is not None:
                values[net] = leaf(key)
                stack.pop()
                continue
            _, inst, pin = netlist.driver[net]
            master, pins = netlist.cells[inst]
            function = model.function(master, pin)
            inputs = [pins.get(p) for group in function[1] for p in group]
            missing = [n for n in inputs if n is not None and n not in values]
            if net not in entered:
                entered.add(net)
                for loop_net in [n for n in missing if n in entered]:
                    values[loop_net] = leaf(("loop", loop_net))
                missing = [n for n in missing if n not in values]
                if missing:
                    stack.extend(missing)
                    continue
            stack.pop()
            inputs = [[values[pins[p]] if pins.get(p) is not None else leaf(("const", 0)) for p in group]
                      for group in function[1]]
            values[net] = gate(function, inputs)
    return values


def digest(*parts):
    return hashlib.sha1(repr(parts).encode()).hexdigest()[:20]


class Structure:
    """Canonical structure: buffers and inverter pairs fall away, symmetric pins are sorted."""

    def __init__(self):
        self.inverse = {}

    def leaf(self, key):
        return digest(*key)

    def gate(self, function, inputs):
        signature = function[0]
        if signature == "buf":
            return inputs[0][0]
        if signature == "inv":
            inner = inputs[0][0]
            if inner not in self.inverse:
                value = digest("inv", inner)
                self.inverse[value] = inner
                self.inverse[inner] = value
            return self.inverse[inner]
        if signature[0] == "const":
            return digest("const", signature[1])
        return digest("f", signature, tuple(tuple(sorted(group)) for group in inputs))


class Simulation:
    """Bit-parallel random simulation; a leaf's words follow from its key alone.

    Three eighths of the patterns are uniform. In the others each leaf is 1
    with a chance of 1/8, 7/8, 1/32, 31/32 or 63/64, so that comparisons of
    two fields, wide terms and the upper bits of counters, which uniform
    patterns almost never reach, come out true too.
    """

    def __init__(self, bits):
        self.mask = (1 << bits) - 1
        self.bits = bits

    def words(self, key, count):
        length = self.bits // 8
        data = hashlib.shake_256(repr(key).encode()).digest(count * length // 8)
        step = length // 8
        return [int.from_bytes(data[i * step:(i + 1) * step], "little") for i in range(count)]

    def leaf(self, key):
        if key[0] == "const":
            return self.mask if key[1] else 0
        words = self.words(key, 20)
        ones = (1 << (self.bits // 8)) - 1

        def all_of(count):
            result = ones
            for word in words[3:3 + count]:
                result &= word
            return result

        def any_of(count):
            result = 0
            for word in words[3:3 + count]:
                result |= word
            return result

        groups = words[:3] + [all_of(3), any_of(3), all_of(5), any_of(5), any_of(6)]
        value = 0
        for position, group in enumerate(groups):
            value |= group << (position * self.bits // 8)
        return value

    def gate(self, function, inputs):
        names = [p for group in function[1] for p in group]
        words = [w for group in inputs for w in group]
        return function[2](dict(zip(names, words)), self.mask)


class Support:
    """Leaves that each net depends on, as a bit set over one numbering of the leaves."""

    def __init__(self):
        self.index = {}

    def leaf(self, key):
        if key[0] == "const":
            return 0
        return 1 << self.index.setdefault(key, len(self.index))

    def gate(self, function, inputs):
        result = 0
        for group in inputs:
            for word in group:
                result |= word
        return result


# Patch

class Patch:
    def __init__(self, args, model, base, eco, layout):
        self.model = model
        self.base, self.eco, self.layout = base, eco, layout
        self.prefix = args.prefix
        self.inserted = args.inserted_ports
        structure = Structure()
        self.base_shape = propagate(base, structure.leaf, structure.gate)
        self.eco_shape = propagate(eco, structure.leaf, structure.gate)
        simulation = Simulation(args.patterns)
        self.mask = simulation.mask
        self.base_value = propagate(base, simulation.leaf, simulation.gate)
        self.eco_value = propagate(eco, simulation.leaf, simulation.gate)
        self.layout_value = propagate(layout, simulation.leaf, simulation.gate)
        support = Support()
        self.eco_support = propagate(eco, support.leaf, support.gate)
        self.layout_support = propagate(layout, support.leaf, support.gate)
        self.cells = []
        self.flops = []
        self.reconnect = []
        self.copied = {}
        self.count = 0

    def index_layout(self, home):
        """Database net for each simulated value and support: the one whose driver is nearest the patch,
        delay cells last."""
        layout = self.layout
        best = {}
        for net, value in self.layout_value.items():
            driver = layout.driver.get(net)
            if driver is None or value in (0, self.mask):
                continue
            key = (value, self.layout_support.get(net))
            if driver[0] == "port":
                rank = (2, 0, net)
            else:
                x, y = layout.locations.get(driver[1], home)
                delay = re.search(r"__(dlygate|dlymetal|clkdlybuf)", layout.cells[driver[1]][0]) is not None
                rank = (int(delay), abs(x - home[0]) + abs(y - home[1]), net)
            if key not in best or rank < best[key][0]:
                best[key] = (rank, net)
        return {key: net for key, (rank, net) in best.items()}

    def home(self, keys, layout_registers):
        """Centre of the database cells whose inputs the patch drives."""
        places = []
        for kind, name, pin in keys:
            inst = layout_registers.get(name) if kind == "reg" else name
            if inst in self.layout.locations:
                places.append(self.layout.locations[inst])
        if not places:
            places = list(self.layout.locations.values())
        return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

    def new_name(self, kind):
        self.count += 1
        return "%s%s_%d" % (self.prefix, kind, self.count)

    def layout_name(self, name):
        if name in self.eco.escaped:
            return name.replace("[", "\\[").replace("]", "\\]")
        return name

    def layout_ref(self, net):
        return ("db", self.layout.raw.get(net, net))

    def copy(self, net):
        """Database net with the new netlist's function, copying only gates that the database lacks."""
        if net in self.copied:
            return self.copied[net]
        value = self.eco_value.get(net)
        support = self.eco_support.get(net)
        driver = self.eco.driver.get(net)
        constant = leaf_key(self.eco, net)
        if constant is not None and constant[0] == "const":
            result = self.tie(constant[1])
        elif not self.weak(value) and (value, support) in self.layout_nets:
            result = self.layout_ref(self.layout_nets[(value, support)])
        elif not self.weak(value) and (value ^ self.mask, support) in self.layout_nets:
            result = self.inverter(self.layout_ref(self.layout_nets[(value ^ self.mask, support)]))
        elif driver is None or driver[0] == "port":
            raise SystemExit("net %s of the new netlist has no counterpart in the database" % net)
        else:
            inst, pin = driver[1], driver[2]
            master, pins = self.eco.cells[inst]
            if self.model.kind(master) == "register":
                result = self.new_flop(inst)
            elif self.model.function(master, pin) is None:
                raise SystemExit("%s/%s of the new netlist has no counterpart in the database" % (inst, pin))
            elif self.model.function(master, pin)[0][0] == "const":
                result = self.tie(self.model.function(master, pin)[0][1])
            else:
                self.new_cell(inst, master, pins)
                result = self.copied[net]
        self.copied[net] = result
        return result

    def weak(self, value):
        """A value that the random patterns left nearly constant, which proves too little to pair nets by."""
        ones = bin(value).count("1") if value is not None else 0
        return ones < WEAK_ONES or ones > self.mask.bit_length() - WEAK_ONES

    def inverter(self, source):
        name = self.new_name("cell")
        net = ("new", self.new_name("net"))
        self.cells.append((name, "sky130_fd_sc_hd__inv_2", [("A", source), ("Y", net)], None))
        return net

    def tie(self, value):
        name = self.new_name("tie")
        net = self.new_name("net")
        self.cells.append((name, "sky130_fd_sc_hd__conb_1", [("HI" if value else "LO", ("new", net))], None))
        return ("new", net)

    def new_cell(self, inst, master, pins):
        name = self.new_name("cell")
        outputs = {}
        for pin, net in pins.items():
            if self.model.is_output(self.eco.cells[inst][0], pin) and net is not None:
                outputs[net] = ("new", self.new_name("net"))
                self.copied[net] = outputs[net]
        connections = []
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            if net in outputs:
                connections.append((pin, outputs[net]))
            else:
                connections.append((pin, self.copy(net)))
        self.cells.append((name, master, connections, inst))
        return outputs

    def new_flop(self, inst):
        master, pins = self.eco.cells[inst]
        q_net = pins["Q"]
        q_name = self.layout_name(q_net)
        if q_net in self.layout.driver or q_net in self.layout.loads:
            q_name = self.new_name("net")
        result = ("new", q_name)
        self.copied[q_net] = result
        self.flops.append((self.layout_name(inst), master, self.copy(pins["D"]), q_name, self.clock_source(pins["CLK"])))
        return result

    def clock_source(self, net):
        """Port or clock gate that clocks a register of the new netlist, through buffers and inverters."""
        for _ in range(64):
            driver = self.eco.driver.get(net)
            if driver is None:
                break
            if driver[0] == "port":
                return ("port", self.layout.raw.get(driver[1], driver[1]))
            master, pins = self.eco.cells[driver[1]]
            function = self.model.function(master, driver[2])
            if function is None or function[0] not in ("buf", "inv"):
                return ("inst", self.layout.raw.get(driver[1], self.layout_name(driver[1])))
            net = pins[function[1][0][0]]
        raise SystemExit("no clock source for net %s of the new netlist" % net)

    def build(self):
        def outside(points):
            return {k: n for k, n in points.items()
                    if not (k[0] == "port" and any(fnmatch.fnmatchcase(k[1], p) for p in self.inserted))}

        base_points = outside(self.base.endpoints())
        eco_points = outside(self.eco.endpoints())
        layout_points = outside(self.layout.endpoints())

        def differ(key, net, points, values, own_values):
            return key not in points or values.get(points[key]) != own_values.get(net)


        self.reshaped = [k for k, n in eco_points.items() if differ(k, n, base_points, self.base_shape, self.eco_shape)]
        self.refunctioned = [k for k, n in eco_points.items()
                             if differ(k, n, base_points, self.base_value, self.eco_value)]
        # An endpoint keeps its database cone only if the two cones read the same leaves and agree on
        # every pattern.
        self.changed = sorted((k for k, n in eco_points.items()
                               if differ(k, n, layout_points, self.layout_value, self.eco_value)
                               or differ(k, n, layout_points, self.layout_support, self.eco_support)), key=str)
        self.removed_points = sorted(set(layout_points) - set(eco_points), key=str)
        self.layout_drift = sorted((k for k, n in base_points.items()
                                    if differ(k, n, layout_points, self.layout_value, self.base_value)), key=str)

        layout_registers = self.layout.registers()
        eco_registers = self.eco.registers()
        self.new_registers = sorted(set(eco_registers) - set(layout_registers))
        self.removed_registers = sorted(layout_registers[r] for r in set(layout_registers) - set(eco_registers))
        self.home_point = self.home(self.changed, layout_registers)
        self.layout_nets = self.index_layout(self.home_point)
        for register in self.new_registers:
            self.copy(self.eco.cells[eco_registers[register]][1]["Q"])

        for key in self.changed:
            net = eco_points[key]
            kind, name, pin = key
            if kind == "reg":
                if name not in layout_registers:
                    continue
                target = ("cell", self.layout.raw.get(layout_registers[name], layout_registers[name]), pin)
            elif kind == "inst":
                if name not in self.layout.cells:
                    raise SystemExit("%s of the new netlist is not in the database" % name)
                target = ("cell", self.layout.raw.get(name, name), pin)
            else:
                target = ("port", self.layout.raw.get(name, name), None)
            self.reconnect.append((target, self.copy(net)))

    def write_tcl(self, path):
        def word(text):
            return "{%s}" % text

        def reference(ref):
            return "{%s %s}" % (ref[0], word(ref[1]))

        with open(path, "w") as out:
            out.write("# Patch from %s against %s and %s\n" % (self.eco.path, self.base.path, self.layout.path))
            out.write("set eco_patch(cells) {\n")
            for name, master, connections, source in self.cells:
                pins = " ".join("%s %s" % (pin, reference(ref)) for pin, ref in connections)
                out.write("  {%s %s {%s}}\n" % (word(name), master, pins))
            out.write("}\nset eco_patch(flops) {\n")
            for name, master, d_ref, q_name, clock in self.flops:
                out.write("  {%s %s %s %s %s}\n" % (word(name), master, reference(d_ref), word(q_name),
                                                   reference(clock)))
            out.write("}\nset eco_patch(reconnect) {\n")
            for (kind, name, pin), ref in self.reconnect:
                out.write("  {%s %s %s %s}\n" % (kind, word(name), pin or "-", reference(ref)))
            out.write("}\nset eco_patch(remove_flops) {\n")
            for name in self.removed_registers:
                out.write("  %s\n" % word(self.layout.raw.get(name, name)))
            out.write("}\n")

    def write_spare_types(self, path, prefix, tie):
        """Gate types of the base's spare pool, which the cone may be mapped onto."""
        types = set()
        for name, (master, pins) in self.layout.spares.items():
            if not name.startswith(prefix) or master == tie:
                continue
            if self.model.kind(master) != "other" or re.search(r"__(dlygate|dlymetal|clkdlybuf)", master):
                continue
            types.add(master)
        if not types:
            raise SystemExit("the database has no spare gate named %s*" % prefix)
        with open(path, "w") as out:
            out.write("\n".join(sorted(types)) + "\n")

    def write_cone(self, verilog_path, json_path):
        """The patch's gates as one combinational module, for mapping onto spare cells, and the
        patch itself with the module's port names."""
        names = {}

        def port(ref):
            if ref not in names:
                names[ref] = "%s_%d" % ("d" if ref[0] == "db" else "n", len(names))
            return names[ref]

        driven = set()
        body = []
        for name, master, connections, source in self.cells:
            pins = dict(connections)
            inputs = {pin: port(ref) for pin, ref in connections if not self.model.is_output(master, pin)}
            for pin, ref in connections:
                if self.model.is_output(master, pin):
                    text = self.model.pin(master, pin).get("function")
                    if not text:
                        raise SystemExit("%s/%s has no function to map" % (master, pin))
                    driven.add(ref)
                    body.append("  assign %s = %s;" % (port(ref), verilog_function(text, inputs)))
        outputs = set()
        for ref in [entry[1] for entry in self.reconnect] + [flop[2] for flop in self.flops]:
            if ref in driven:
                outputs.add(port(ref))
        inputs = sorted(n for ref, n in names.items() if ref not in driven)
        wires = sorted(n for ref, n in names.items() if ref in driven and n not in outputs)
        with open(verilog_path, "w") as out:
            out.write("module eco_cone (%s);\n" % ", ".join(inputs + sorted(outputs)))
            for kind, group in (("input", inputs), ("output", sorted(outputs)), ("wire", wires)):
                for net in group:
                    out.write("  %s %s;\n" % (kind, net))
            out.write("\n".join(body) + "\nendmodule\n")
        patch = {
            "ports": {n: list(ref) for ref, n in names.items()},
            "cells": [[name, master, [[pin, list(ref)] for pin, ref in connections]]
                      for name, master, connections, source in self.cells],
            "flops": [[name, master, list(d_ref), q_name, list(clock)]
                      for name, master, d_ref, q_name, clock in self.flops],
            "reconnect": [[list(target), list(ref)] for target, ref in self.reconnect],
            "remove_flops": [self.layout.raw.get(name, name) for name in self.removed_registers],
        }
        with open(json_path, "w") as out:
            json.dump(patch, out, indent=1)

    def write_report(self, path):
        def point(key):
            kind, name, pin = key
            return "  %-5s %s%s" % (kind, name, "/" + pin if pin else "")

        masters = defaultdict(int)
        for _, master, _, _ in self.cells:
            masters[master] += 1
        lines = [
            "new netlist   %s" % self.eco.path,
            "base netlist  %s" % self.base.path,
            "database      %s" % self.layout.path,
            "endpoints of the new netlist whose cone differs from the base netlist's",
            "  in structure   %d" % len(self.reshaped),
            "  in function    %d" % len(self.refunctioned),
            "endpoints to patch, whose function differs from the database's: %d" % len(self.changed),
        ]
        lines += [point(key) for key in self.changed]
        lines.append("endpoints of the database that the new netlist lacks: %d" % len(self.removed_points))
        lines += [point(key) for key in self.removed_points]
        lines.append("base endpoints whose function differs in the database: %d" % len(self.layout_drift))
        lines += [point(key) for key in self.layout_drift]
        lines.append("registers added: %d" % len(self.new_registers))
        lines += ["  %s" % name for name in self.new_registers]
        lines.append("registers removed: %d" % len(self.removed_registers))
        lines += ["  %s" % name for name in self.removed_registers]
        lines.append("gates added: %d" % len(self.cells))
        lines += ["  %-32s %d" % (master, count) for master, count in sorted(masters.items())]
        lines.append("pins reconnected: %d" % len(self.reconnect))
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")
        return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--base", required=True, help="netlist of the base synthesis")
    parser.add_argument("--eco", required=True, help="netlist of the ECO synthesis")
    parser.add_argument("--layout", required=True, help="DEF of the routed base database")
    parser.add_argument("--patch", required=True, help="Tcl patch for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--cone", help="Verilog of the patch's gates, for mapping onto spares")
    parser.add_argument("--cone-json", help="the patch, with the cone's port names")
    parser.add_argument("--spare-types", help="file of the spare pool's gate types")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--spare-tie", default="sky130_fd_sc_hd__conb_1")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--inserted-ports", nargs="*", default=["scan_out*"],
                        help="output ports that the layout rewires, left out of the comparison")
    parser.add_argument("--patterns", type=int, default=8192, help="random patterns of the simulation")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    model = CellModel(cells)

    netlists = []
    for path, reader in ((args.base, read_verilog), (args.eco, read_verilog), (args.layout, read_def)):
        netlist = reader(path)
        netlist.path = path
        # Spares of the database are no part of its function until the patch takes them.
        if reader is read_def:
            netlist.spares = {name: cell for name, cell in netlist.cells.items() if name.startswith(args.spare_prefix)}
            netlist.cells = {name: cell for name, cell in netlist.cells.items() if name not in netlist.spares}
        netlist.finish(model)
        netlists.append(netlist)
    unknown = sorted({master for netlist in netlists for master, _ in netlist.cells.values()
                      if master not in cells})
    patch = Patch(args, model, *netlists)
    patch.build()
    patch.write_tcl(args.patch)
    if args.cone:
        patch.write_cone(args.cone, args.cone_json)
    if args.spare_types:
        patch.write_spare_types(args.spare_types, args.spare_prefix, args.spare_tie)
    for line in patch.write_report(args.report):
        print(line)
    if unknown:
        print("masters without Liberty (taken as pins only): %s" % " ".join(unknown))


if __name__ == "__main__":
    main()
