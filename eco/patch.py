#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import random
import re
import sys
from collections import defaultdict

# CELL CLASSES
# Sequential cells and macros are recognized by name. Their outputs are free variables of the
# simulation and their data inputs are the points that are compared.
SEQUENTIAL_CELL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp|sighold)")
PHYSICAL_CELL = re.compile(r"(fill|decap|antenna|tap)", re.IGNORECASE)
SCAN_PINS = {"SCD", "SCE"}
SCAN_PORTS = ("scan_en", "scan_mode")
CLOCK_PORTS = ("clk_core", "clk_cfg")
SCAN_EQUIVALENT = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
BUFFER_CELL = re.compile(r"^sg13g2_(buf|dlygate|inv)_")
CONSTANT_NET = {"0": "<const0>", "1": "<const1>"}


class PatchError(Exception):
    pass


def is_clock_pin(pin):
    return "CLK" in pin


# LIBERTY
def read_liberty(path, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = text.replace("\\\n", " ")
    token = re.compile(r'(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{|\}|(\w+)[ \t]*:[ \t]*("[^"\n]*"|[^;\n{}]*)')
    stack = []
    for match in token.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip('"')))
            if match.group(1) == "cell":
                cells[match.group(2).strip('"')] = {}
            elif match.group(1) in ("pin", "bus") and len(stack) == 3 and stack[1][0] == "cell":
                cells[stack[1][1]][stack[2][1]] = {"direction": None, "function": None}
        elif match.group(0) == "}":
            if stack:
                stack.pop()
        elif len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] in ("pin", "bus"):
            pin = cells[stack[1][1]][stack[2][1]]
            if match.group(3) == "direction":
                pin["direction"] = match.group(4).strip().rstrip(";").strip().strip('"')
            elif match.group(3) == "function":
                pin["function"] = match.group(4).strip('"')


def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_and()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_and()})"
        return left

    def parse_and():
        left = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_xor()})"
        return left

    def parse_xor():
        left = parse_not()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(~{parse_not()})"
        value = parse_atom()
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def parse_atom():
        item = take()
        if item == "(":
            value = parse_or()
            if take() != ")":
                raise PatchError(f"unbalanced function '{text}'")
            return value
        if item == "0":
            return "0"
        if item == "1":
            return "(-1)"
        if item not in inputs:
            raise PatchError(f"function '{text}' names unknown pin {item}")
        return f"p{inputs.index(item)}"

    body = parse_or()
    if position != len(tokens):
        raise PatchError(f"cannot parse function '{text}'")
    arguments = ", ".join(f"p{index}" for index in range(len(inputs)))
    return eval(f"lambda {arguments}: {body}")


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            read_liberty(path, self.cells)
        self.gates = {}
        for name, pins in self.cells.items():
            if SEQUENTIAL_CELL.match(name) or PHYSICAL_CELL.search(name):
                continue
            inputs = sorted(pin for pin, data in pins.items() if data["direction"] == "input")
            outputs = {pin: data["function"] for pin, data in pins.items()
                       if data["direction"] == "output" and data["function"]}
            if outputs:
                self.gates[name] = (inputs, {pin: compile_function(function, inputs)
                                             for pin, function in outputs.items()})

    def direction(self, master, pin):
        pins = self.cells.get(master)
        if pins is None:
            raise PatchError(f"no Liberty view of {master}")
        data = pins.get(pin) or pins.get(pin.split("[")[0])
        if data is None:
            raise PatchError(f"{master} has no pin {pin}")
        return data["direction"]

    def is_combinational(self, master):
        return master in self.gates


# NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{};,.:=#]")


def constant_bits(literal):
    width, value = literal.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [CONSTANT_NET[str((number >> bit) & 1)] for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.ports = {}          # bit name -> input or output
        self.ranges = {}         # vector name -> (msb, lsb)
        self.cells = {}          # instance -> {"master", "pins"}
        self.parse(open(path).read())
        self.classify(library)

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = [item[1:] if item.startswith("\\") else item for item in VERILOG_TOKEN.findall(text)]
        position = 0
        assigns = 0

        def statement_end(start):
            end = start
            while tokens[end] != ";":
                end += 1
            return end

        while position < len(tokens):
            word = tokens[position]
            if word == "module":
                self.module = tokens[position + 1]
            if word in ("module", "endmodule"):
                position = statement_end(position) + 1 if word == "module" else position + 1
                continue
            end = statement_end(position)
            body = tokens[position + 1:end]
            if word in ("input", "output", "inout", "wire"):
                self.declare(word, body)
            elif word == "assign":
                split = body.index("=")
                for target, source in zip(self.bits(body[:split]), self.bits(body[split + 1:])):
                    assigns += 1
                    self.cells[f"<assign{assigns}>"] = {"master": "<assign>", "pins": {"A": source, "X": target}}
            else:
                self.instance(word, body)
            position = end + 1

    def declare(self, kind, body):
        vector = None
        if body and body[0] == "[":
            vector = (int(body[1]), int(body[3]))
            body = body[5:]
        for name in body:
            if name == ",":
                continue
            if vector:
                self.ranges[name] = vector
            if kind != "wire":
                for bit in self.expand(name):
                    self.ports[bit] = kind

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def bits(self, tokens):
        if tokens[0] == "{":
            result = []
            depth, start = 0, 1
            for index in range(1, len(tokens)):
                if tokens[index] == "{":
                    depth += 1
                elif tokens[index] == "}" and depth:
                    depth -= 1
                elif tokens[index] in (",", "}") and depth == 0:
                    result += self.bits(tokens[start:index])
                    start = index + 1
            return result
        if "'" in tokens[0]:
            return constant_bits(tokens[0])
        if len(tokens) == 1:
            return self.expand(tokens[0])
        if tokens[1] == "[" and tokens[3] == "]":
            return [f"{tokens[0]}[{tokens[2]}]"]
        if tokens[1] == "[" and tokens[3] == ":":
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = -1 if msb >= lsb else 1
            return [f"{tokens[0]}[{index}]" for index in range(msb, lsb + step, step)]
        raise PatchError(f"cannot read connection {' '.join(tokens)}")

    def instance(self, master, body):
        if body and body[0] == "#":
            depth, index = 0, 1
            while True:
                depth += {"(": 1, ")": -1}.get(body[index], 0)
                index += 1
                if depth == 0:
                    break
            body = body[index:]
        name = body[0]
        pins = {}
        index = 2
        while index < len(body) - 1:
            if body[index] != ".":
                index += 1
                continue
            pin = body[index + 1]
            depth, start = 0, index + 3
            index += 2
            while True:
                depth += {"(": 1, ")": -1}.get(body[index], 0)
                index += 1
                if depth == 0:
                    break
            connection = body[start:index - 1]
            if not connection:
                continue
            bits = self.bits(connection)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        self.cells[name] = {"master": master, "pins": pins}

    def classify(self, library):
        self.library = library
        for name in list(self.cells):
            if PHYSICAL_CELL.search(self.cells[name]["master"]):
                del self.cells[name]
        self.kind = {}
        for name, cell in self.cells.items():
            master = cell["master"]
            if master == "<assign>" or library.is_combinational(master):
                self.kind[name] = "gate"
            else:
                self.kind[name] = "state"

    def output_pins(self, name):
        cell = self.cells[name]
        if cell["master"] == "<assign>":
            return ["X"]
        return [pin for pin in cell["pins"] if self.library.direction(cell["master"], pin) == "output"]

    def input_pins(self, name):
        cell = self.cells[name]
        if cell["master"] == "<assign>":
            return ["A"]
        return [pin for pin in cell["pins"] if self.library.direction(cell["master"], pin) == "input"]


# REGISTER NAMES
# Synthesis appends the register's kind and reset value ($_DFF_PP1_) to the instance name.
# Registers are paired on the name without it, and the reset value must agree, because a
# register that resets to 1 is stored inverted.
def register_key(instance):
    return instance.split("$")[0]


def reset_value(instance):
    match = re.search(r"\$_[A-Z]+_P*([01N])", instance)
    return match.group(1) if match else None


# SIMULATION
class Simulator:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in netlist.cells.items():
            for pin in netlist.output_pins(name):
                net = cell["pins"][pin]
                if net in self.driver:
                    raise PatchError(f"{netlist.path}: net {net} has two drivers")
                self.driver[net] = (name, pin)
            for pin in netlist.input_pins(name):
                self.loads[cell["pins"][pin]].append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)
            else:
                self.loads[port].append(("<port>", port))
        self.order = self.sort_gates(library)
        self.variables = self.free_variables()

    def sort_gates(self, library):
        netlist = self.netlist
        waiting = {}
        ready = []
        for name, kind in netlist.kind.items():
            if kind != "gate":
                continue
            inputs = [netlist.cells[name]["pins"][pin] for pin in netlist.input_pins(name)]
            count = sum(1 for net in inputs if self.driver.get(net, ("", ""))[0] in netlist.kind
                        and netlist.kind[self.driver[net][0]] == "gate")
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for pin in netlist.output_pins(name):
                for load, _ in self.loads[netlist.cells[name]["pins"][pin]]:
                    if load in waiting:
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        if len(order) != len(waiting):
            raise PatchError(f"{netlist.path}: combinational loop through {len(waiting) - len(order)} gates")
        compiled = []
        for name in order:
            cell = netlist.cells[name]
            if cell["master"] == "<assign>":
                compiled.append((name, lambda p0: p0, [cell["pins"]["A"]], [cell["pins"]["X"]]))
                continue
            inputs, functions = library.gates[cell["master"]]
            for pin, function in functions.items():
                if pin in cell["pins"]:
                    compiled.append((name, function, [cell["pins"].get(item, CONSTANT_NET["0"]) for item in inputs],
                                     [cell["pins"][pin]]))
        return compiled

    def free_variables(self):
        variables = {}
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                variables[port] = f"port:{port}"
        for name, kind in self.netlist.kind.items():
            if kind == "state":
                for pin in self.netlist.output_pins(name):
                    variables[self.netlist.cells[name]["pins"][pin]] = f"reg:{register_key(name)}/{pin}"
        return variables

    def run(self, patterns, mask, fixed):
        values = {CONSTANT_NET["0"]: 0, CONSTANT_NET["1"]: mask}
        for net, variable in self.variables.items():
            values[net] = fixed[variable] if variable in fixed else patterns(variable)
        for _, function, inputs, outputs in self.order:
            arguments = []
            for net in inputs:
                if net not in values:
                    values[net] = patterns(f"undriven:{self.netlist.path}:{net}")
                arguments.append(values[net])
            values[outputs[0]] = function(*arguments) & mask
        return values

    def observed(self):
        points = {}
        for name, kind in self.netlist.kind.items():
            if kind != "state":
                continue
            for pin in self.netlist.input_pins(name):
                if not is_clock_pin(pin) and pin not in SCAN_PINS:
                    points[f"reg:{register_key(name)}/{pin}"] = self.netlist.cells[name]["pins"][pin]
        for port, direction in self.netlist.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                points[f"out:{port}"] = port
        return points

    def tainted(self, sources):
        marked = set(sources)
        for name, kind in self.netlist.kind.items():
            if kind == "state" and "lgcp" in self.netlist.cells[name]["master"]:
                marked.update(self.netlist.cells[name]["pins"][pin] for pin in self.netlist.output_pins(name))
        for _, _, inputs, outputs in self.order:
            if any(net in marked for net in inputs):
                marked.update(outputs)
        return marked


# Uniform patterns never exercise one-hot registers. A random group_select has about eight bits
# set, so the threshold mux returns nearly all ones and the step-of-two compare is never true.
# Each bus therefore takes, pattern by pattern, sparse (1/16), dense (15/16) or even bits.
class Patterns:
    def __init__(self, seed, width):
        self.random = random.Random(seed)
        self.width = width
        self.cache = {}
        self.classes = {}

    def word(self):
        return self.random.getrandbits(self.width)

    def __call__(self, variable):
        if variable not in self.cache:
            group = re.sub(r"\[\d+\]", "", variable)
            if group not in self.classes:
                sparse = self.word() & self.word()
                dense = ~sparse & self.word() & self.word()
                self.classes[group] = (sparse, dense)
            sparse, dense = self.classes[group]
            few = self.word() & self.word() & self.word() & self.word()
            many = self.word() | self.word() | self.word() | self.word()
            value = (sparse & few) | (dense & many) | (~(sparse | dense) & self.word())
            self.cache[variable] = value & ((1 << self.width) - 1)
        return self.cache[variable]


def fixed_inputs():
    return {f"port:{port}": 0 for port in SCAN_PORTS}


# COMPARISON
def compare(base_sim, new_sim, seed, width):
    mask = (1 << width) - 1
    patterns = Patterns(seed, width)
    base_values = base_sim.run(patterns, mask, fixed_inputs())
    new_values = new_sim.run(patterns, mask, fixed_inputs())
    base_points = base_sim.observed()
    new_points = new_sim.observed()
    changed = sorted(key for key in new_points.keys() & base_points.keys()
                     if base_values.get(base_points[key]) != new_values.get(new_points[key]))
    return changed, sorted(new_points.keys() - base_points.keys()), sorted(base_points.keys() - new_points.keys()), \
        base_values, new_values


# PATCH
class PatchBuilder:
    def __init__(self, base, base_sim, new, new_sim, library, base_values, new_values, width):
        self.base = base
        self.base_sim = base_sim
        self.new = new
        self.new_sim = new_sim
        self.library = library
        self.base_values = base_values
        self.new_values = new_values
        self.mask = (1 << width) - 1
        self.cells_added = []
        self.nets_added = []
        self.realized = {}
        self.inverted = {}
        self.base_by_register = {register_key(name): name for name, kind in base.kind.items() if kind == "state"}
        self.new_by_register = {register_key(name): name for name, kind in new.kind.items() if kind == "state"}
        self.registers_added = {}
        self.tried = set()
        self.pool = {}
        self.pool_list = []
        self.substituted = 0
        self.index_base()

    def index_base(self):
        # Base nets that depend on the scan or clock ports hold their value only in one mode or
        # are clocks, so they are never reused for data.
        excluded = self.base_sim.tainted([port for port in SCAN_PORTS + CLOCK_PORTS if port in self.base.ports])
        self.excluded = excluded
        self.new_excluded = self.new_sim.tainted([port for port in SCAN_PORTS + CLOCK_PORTS if port in self.new.ports])
        level = {net: 0 for net in self.base_sim.variables}
        for _, _, inputs, outputs in self.base_sim.order:
            level[outputs[0]] = 1 + max((level.get(net, 0) for net in inputs), default=0)
        self.level = level
        self.candidates = defaultdict(list)
        for net, value in self.base_values.items():
            if net in excluded or net.startswith("<") or net not in self.base_sim.driver:
                continue
            driver = self.base_sim.driver[net][0]
            master = self.base.cells[driver]["master"] if driver in self.base.cells else ""
            if value in (0, self.mask) and not master.startswith("sg13g2_tie"):
                continue
            inverted = bool(value & 1)
            canonical = value ^ self.mask if inverted else value
            is_buffer = bool(BUFFER_CELL.match(master))
            self.candidates[canonical].append((level.get(net, 0), is_buffer, net, inverted))
        for entries in self.candidates.values():
            entries.sort()

    def new_name(self):
        return f"eco_{len(self.cells_added) + 1}"

    def new_net(self):
        net = f"eco_n{len(self.nets_added) + 1}"
        self.nets_added.append(net)
        return net

    def add_cell(self, master, pins):
        cell = {"name": self.new_name(), "master": master, "pins": pins}
        self.cells_added.append(cell)
        return cell

    def match(self, net):
        value = self.new_values[net]
        inverted = bool(value & 1)
        canonical = value ^ self.mask if inverted else value
        entries = self.candidates.get(canonical, [])
        same = [entry for entry in entries if entry[3] == inverted]
        other = [entry for entry in entries if entry[3] != inverted]
        return (same[0][2] if same else None), (other[0][2] if other else None)

    def inverter(self, base_net):
        if base_net not in self.inverted:
            output = self.new_net()
            self.add_cell("sg13g2_inv_1", {"A": base_net, "Y": output})
            self.inverted[base_net] = output
        return self.inverted[base_net]

    def realize(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.realized:
                stack.pop()
                continue
            result = self.direct(current)
            if result is not None:
                self.realized[current] = result
                stack.pop()
                continue
            name, pin = self.new_sim.driver[current]
            cell = self.new.cells[name]
            inputs = [cell["pins"][item] for item in self.new.input_pins(name)]
            pending = [item for item in inputs if item not in self.realized]
            if self.tried is not None and current not in self.tried and any(not self.matchable(item) for item in pending):
                self.tried.add(current)
                result = self.substitute(current)
                if result is not None:
                    self.realized[current] = result
                    stack.pop()
                    continue
            if pending:
                stack.extend(pending)
                continue
            pins = {item: self.realized[cell["pins"][item]] for item in self.new.input_pins(name)}
            outputs = self.new.output_pins(name)
            for output in outputs:
                pins[output] = self.new_net()
            master = cell["master"]
            if master == "<assign>":
                master = "sg13g2_buf_1"
            self.add_cell(master, pins)
            for output in outputs:
                self.realized[cell["pins"][output]] = pins[output]
            stack.pop()
        return self.realized[net]

    def matchable(self, net):
        if net in CONSTANT_NET.values() or net in self.new_sim.variables:
            return True
        if net in self.new_excluded:
            return False
        return self.match(net)[0] is not None

    # RESUBSTITUTION
    # A new net whose inputs are not all available is first tried as one two-input gate over
    # the base nets in the changed registers' cones and the nets added so far. A hit costs one
    # gate and saves the subcone that the new netlist builds below it.
    def open_window(self, roots):
        window = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in window or net in self.excluded or net not in self.base_values:
                continue
            window.add(net)
            driver = self.base_sim.driver.get(net)
            if driver and driver[0] in self.base.kind and self.base.kind[driver[0]] == "gate":
                cell = self.base.cells[driver[0]]
                stack.extend(cell["pins"][pin] for pin in self.base.input_pins(driver[0]))
        for net in sorted(window):
            self.offer(net, self.base_values[net])

    def offer(self, net, value):
        if value in (0, self.mask):
            return
        inverted = bool(value & 1)
        canonical = value ^ self.mask if inverted else value
        if canonical not in self.pool:
            self.pool[canonical] = (net, inverted)
            self.pool_list.append((net, value))

    def substitute(self, net):
        target = self.new_values[net]
        mask = self.mask

        # exclusive or
        for other, value in self.pool_list:
            rest = target ^ value
            inverted = bool(rest & 1)
            entry = self.pool.get(rest ^ mask if inverted else rest)
            if entry is not None and entry[0] != other:
                master = "sg13g2_xnor2_1" if inverted != entry[1] else "sg13g2_xor2_1"
                return self.add_gate(master, {"A": other, "B": entry[0]}, net)

        # and, or and their inversions
        for output_inverted in (False, True):
            wanted = target ^ mask if output_inverted else target
            literals = []
            for other, value in self.pool_list:
                for polarity in (False, True):
                    literal = value ^ mask if polarity else value
                    if wanted & ~literal & mask == 0:
                        literals.append((other, polarity, literal))
                if len(literals) > 400:
                    break
            for first in range(len(literals)):
                for second in range(first + 1, len(literals)):
                    if literals[first][2] & literals[second][2] != wanted:
                        continue
                    (net_a, polarity_a, _), (net_b, polarity_b, _) = literals[first], literals[second]
                    if polarity_a and not polarity_b:
                        net_a, polarity_a, net_b, polarity_b = net_b, polarity_b, net_a, polarity_a
                    if not output_inverted:
                        if not polarity_a and not polarity_b:
                            return self.add_gate("sg13g2_and2_1", {"A": net_a, "B": net_b}, net, "X")
                        if polarity_a and polarity_b:
                            return self.add_gate("sg13g2_nor2_1", {"A": net_a, "B": net_b}, net)
                        return self.add_gate("sg13g2_nor2b_1", {"A": net_b, "B_N": net_a}, net)
                    if not polarity_a and not polarity_b:
                        return self.add_gate("sg13g2_nand2_1", {"A": net_a, "B": net_b}, net)
                    if polarity_a and polarity_b:
                        return self.add_gate("sg13g2_or2_1", {"A": net_a, "B": net_b}, net, "X")
                    return self.add_gate("sg13g2_nand2b_1", {"A_N": net_b, "B": net_a}, net)
        return None

    def add_gate(self, master, pins, new_net, output="Y"):
        if master in ("sg13g2_xor2_1", "sg13g2_xnor2_1"):
            output = "X" if master == "sg13g2_xor2_1" else "Y"
        pins[output] = self.new_net()
        self.add_cell(master, pins)
        self.offer(pins[output], self.new_values[new_net])
        self.substituted += 1
        return pins[output]

    def direct(self, net):
        if net in CONSTANT_NET.values():
            return self.constant(net)
        variable = self.new_sim.variables.get(net)
        if variable is not None:
            return self.source(variable)
        if net not in self.new_sim.driver:
            raise PatchError(f"new netlist: net {net} has no driver")
        if net in self.new_excluded:
            return None
        same, other = self.match(net)
        if same is not None:
            return same
        if other is not None:
            return self.inverter(other)
        return None

    def constant(self, net):
        value = 0 if net == CONSTANT_NET["0"] else self.mask
        master = "sg13g2_tielo" if value == 0 else "sg13g2_tiehi"
        for name, cell in self.base.cells.items():
            if cell["master"] == master:
                return next(iter(cell["pins"].values()))
        output = self.new_net()
        self.add_cell(master, {"L_LO" if value == 0 else "L_HI": output})
        return output

    def source(self, variable):
        kind, _, rest = variable.partition(":")
        if kind == "port":
            if rest not in self.base.ports:
                raise PatchError(f"port {rest} is missing from the base netlist")
            return rest
        register, _, pin = rest.rpartition("/")
        if register in self.base_by_register:
            base_cell = self.base.cells[self.base_by_register[register]]
            if pin not in base_cell["pins"]:
                raise PatchError(f"base register {register} has no {pin} connection")
            return base_cell["pins"][pin]
        if register not in self.registers_added:
            self.registers_added[register] = {"Q_nets": {}}
        nets = self.registers_added[register]["Q_nets"]
        if pin not in nets:
            nets[pin] = self.new_net()
        return nets[pin]

    def clock_like(self, register):
        # The new register joins the clock leaf of base registers that share its clock in the
        # new netlist, so the clock tree is not touched.
        new_cell = self.new.cells[self.new_by_register[register]]
        clock_net = new_cell["pins"]["CLK"]
        siblings = sorted(key for key, name in self.new_by_register.items()
                          if key != register and self.new.cells[name]["pins"].get("CLK") == clock_net
                          and key in self.base_by_register)
        if not siblings:
            raise PatchError(f"no base register shares the clock of {register}")
        return siblings

    def build(self, changed, added, substitute):
        if not substitute:
            self.tried = None
        else:
            roots = [self.base.cells[self.base_by_register[key.partition(":")[2].rpartition("/")[0]]]["pins"]
                     [key.rpartition("/")[2]] for key in changed if key.startswith("reg:")]
            self.open_window(roots)
        reconnect = []
        for key in changed:
            kind, _, rest = key.partition(":")
            if kind == "out":
                raise PatchError(f"output {rest} changed; only register inputs can be reconnected")
            register, _, pin = rest.rpartition("/")
            if register not in self.base_by_register:
                raise PatchError(f"changed register {register} is not in the base netlist")
            new_net = self.new.cells[self.new_by_register[register]]["pins"][pin]
            reconnect.append({"inst": self.base_by_register[register], "pin": pin, "net": self.realize(new_net)})

        added_registers = sorted({key.partition(":")[2].rpartition("/")[0] for key in added})
        for register in added_registers:
            if register not in self.new_by_register:
                raise PatchError(f"added point {register} is not a register of the new netlist")
            self.registers_added.setdefault(register, {"Q_nets": {}})
        registers = []
        for register, entry in sorted(self.registers_added.items()):
            if register not in self.new_by_register:
                raise PatchError(f"new register {register} not found in the new netlist")
            name = self.new_by_register[register]
            cell = self.new.cells[name]
            master = SCAN_EQUIVALENT.get(cell["master"])
            if master is None:
                raise PatchError(f"no scan version of {cell['master']} for {name}")
            siblings = self.clock_like(register)
            sibling = self.base.cells[self.base_by_register[siblings[0]]]
            pins = {"CLK": sibling["pins"]["CLK"]}
            for pin in self.new.input_pins(name):
                if is_clock_pin(pin):
                    continue
                if pin == "RESET_B" and self.new_values[cell["pins"][pin]] == \
                        self.base_values.get(sibling["pins"]["RESET_B"]):
                    pins[pin] = sibling["pins"]["RESET_B"]
                else:
                    pins[pin] = self.realize(cell["pins"][pin])
            for pin in self.new.output_pins(name):
                if pin not in entry["Q_nets"]:
                    entry["Q_nets"][pin] = self.new_net()
                pins[pin] = entry["Q_nets"][pin]
            registers.append({"name": name, "master": master, "pins": pins,
                              "clock_like": self.base_by_register[siblings[0]],
                              "clock_sharing": [self.base_by_register[key] for key in siblings],
                              "scan_pins": "SCD and SCE are connected by the scan stitch"})
        return reconnect, registers


def fan_in_gates(netlist, simulator, roots):
    gates = set()
    stack = list(roots)
    while stack:
        driver = simulator.driver.get(stack.pop())
        if driver is None or netlist.kind.get(driver[0]) != "gate" or driver[0] in gates:
            continue
        gates.add(driver[0])
        stack.extend(netlist.cells[driver[0]]["pins"][pin] for pin in netlist.input_pins(driver[0]))
    return gates


# PATCHED NETLIST
def apply_patch(base, library, patch):
    patched = Netlist.__new__(Netlist)
    patched.path = f"{base.path} (patched)"
    patched.module = base.module
    patched.ports = dict(base.ports)
    patched.ranges = dict(base.ranges)
    patched.cells = {name: {"master": cell["master"], "pins": dict(cell["pins"])} for name, cell in base.cells.items()}
    for entry in patch["reconnect"]:
        if entry["inst"] not in patched.cells:
            raise PatchError(f"reconnection names unknown instance {entry['inst']}")
        patched.cells[entry["inst"]]["pins"][entry["pin"]] = entry["net"]
    for name in patch["cells_removed"]:
        del patched.cells[name]
    for cell in patch["cells_added"] + patch["registers_added"]:
        if cell["name"] in patched.cells:
            raise PatchError(f"added instance {cell['name']} already exists")
        patched.cells[cell["name"]] = {"master": cell["master"], "pins": dict(cell["pins"])}
    patched.classify(library)
    return patched


def dead_cells(base, library, reconnect, cells_added, registers_added):
    netlist = apply_patch(base, library, {"reconnect": reconnect, "cells_removed": [],
                                          "cells_added": cells_added, "registers_added": registers_added})
    drivers = {}
    loads = defaultdict(int)
    for name, cell in netlist.cells.items():
        for pin in netlist.output_pins(name):
            drivers[cell["pins"][pin]] = name
        for pin in netlist.input_pins(name):
            loads[cell["pins"][pin]] += 1
    for port, direction in netlist.ports.items():
        if direction == "output":
            loads[port] += 1

    # Gates whose outputs drive nothing go, then the gates that fed only them.
    added = {cell["name"] for cell in cells_added}
    queue = [name for name, kind in netlist.kind.items() if kind == "gate" and name not in added]
    removed = set()
    while queue:
        name = queue.pop()
        if name in removed or name in added or netlist.kind.get(name) != "gate":
            continue
        if any(loads[netlist.cells[name]["pins"][pin]] for pin in netlist.output_pins(name)):
            continue
        removed.add(name)
        for pin in netlist.input_pins(name):
            net = netlist.cells[name]["pins"][pin]
            loads[net] -= 1
            if loads[net] == 0 and net in drivers:
                queue.append(drivers[net])
    return sorted(name for name in removed if not name.startswith("<"))


def write_verilog(netlist, path):
    nets = set()
    for cell in netlist.cells.values():
        nets.update(cell["pins"].values())
    with open(path, "w") as out:
        vectors = defaultdict(list)
        for port in netlist.ports:
            vectors[port.split("[")[0]].append(port)
        out.write(f"module {netlist.module} ({', '.join(vectors)});\n")
        for name, bits in vectors.items():
            direction = netlist.ports[bits[0]]
            if name in netlist.ranges:
                msb, lsb = netlist.ranges[name]
                out.write(f"  {direction} [{msb}:{lsb}] {name};\n")
            else:
                out.write(f"  {direction} {name};\n")

        def reference(net):
            if net == CONSTANT_NET["0"]:
                return "1'b0"
            if net == CONSTANT_NET["1"]:
                return "1'b1"
            vector = net.split("[")[0]
            if vector in netlist.ranges and net != vector:
                return net
            return f"\\{net} " if re.search(r"[^A-Za-z0-9_]", net) else net

        for net in sorted(nets):
            if net.startswith("<") or net in netlist.ports or net.split("[")[0] in netlist.ranges:
                continue
            out.write(f"  wire {reference(net)};\n")
        for name, cell in netlist.cells.items():
            if cell["master"] == "<assign>":
                out.write(f"  assign {reference(cell['pins']['X'])} = {reference(cell['pins']['A'])};\n")
                continue
            buses = defaultdict(dict)
            for pin, net in cell["pins"].items():
                bus, _, index = pin.partition("[")
                buses[bus][int(index[:-1]) if index else None] = net
            connections = []
            for bus, bits in buses.items():
                if None in bits:
                    connections.append(f".{bus}({reference(bits[None])})")
                else:
                    joined = ", ".join(reference(bits[index]) for index in sorted(bits, reverse=True))
                    connections.append(f".{bus}({{{joined}}})")
            out.write(f"  {cell['master']} {reference(name)} ({', '.join(connections)});\n")
        out.write("endmodule\n")


# MAIN
def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser = argparse.ArgumentParser(description="Functional ECO patch from a finished netlist to a resynthesized one.")
    parser.add_argument("--base", required=True, help="netlist of the finished base layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", action="append",
                        default=[f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"])
    parser.add_argument("--sram-lib-dir", default=f"{kit}/sg13g2_sram/lib")
    parser.add_argument("--out", required=True, help="patch file (JSON)")
    parser.add_argument("--summary", help="readable summary")
    parser.add_argument("--netlist-out", help="patched base netlist, for the equivalence tool")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=3, help="pattern sets for the difference and for verification")
    parser.add_argument("--expect", action="append",
                        default=["u_backoff.atten_state*", "u_backoff.group_select*", "u_backoff.step2_en"],
                        help="register pattern that must be changed or added")
    parser.add_argument("--no-substitution", action="store_true", help="copy the new netlist's gates only")
    parser.add_argument("--inject-fault", action="store_true",
                        help="swap the nets of the first two reconnections before verification")
    arguments = parser.parse_args()

    try:
        summary = run(arguments)
    except PatchError as error:
        print(f"patch: ERROR {error}", file=sys.stderr)
        return 1
    print(summary["text"])
    return 0 if summary["passed"] else 1


def run(arguments):
    report = []

    def say(line):
        report.append(line)
        print(line, flush=True)

    # READ
    library = Library(arguments.liberty)
    base_text_masters = set(re.findall(r"\bRM_IHPSG13_\w+", open(arguments.base).read()))
    for master in sorted(base_text_masters):
        read_liberty(os.path.join(arguments.sram_lib_dir, f"{master}_slow_1p08V_125C.lib"), library.cells)
    base = Netlist(arguments.base, library)
    new = Netlist(arguments.new, library)
    base_sim = Simulator(base, library)
    new_sim = Simulator(new, library)
    say(f"base  {len(base.cells)} cells, {sum(1 for kind in base.kind.values() if kind == 'state')} registers and macros")
    say(f"new   {len(new.cells)} cells, {sum(1 for kind in new.kind.values() if kind == 'state')} registers and macros")

    # PAIRING
    base_registers = {register_key(name): name for name, kind in base.kind.items() if kind == "state"}
    new_registers = {register_key(name): name for name, kind in new.kind.items() if kind == "state"}
    for key in base_registers.keys() & new_registers.keys():
        if reset_value(base_registers[key]) != reset_value(new_registers[key]):
            raise PatchError(f"register {key} resets differently: {base_registers[key]} and {new_registers[key]}")
    only_base = sorted(base_registers.keys() - new_registers.keys())
    if only_base:
        raise PatchError(f"{len(only_base)} base registers are missing from the new netlist, first {only_base[0]}")
    say(f"paired {len(base_registers)} registers and macros by name, "
        f"{len(new_registers) - len(base_registers)} only in the new netlist")

    # DIFFERENCE
    # The first round's values also serve as the signatures for matching. Later rounds only
    # widen the set of changed points.
    changed, added, missing, base_values, new_values = compare(base_sim, new_sim, arguments.seed, arguments.patterns)
    for round_number in range(1, arguments.rounds):
        more, _, _, _, _ = compare(base_sim, new_sim, arguments.seed + round_number, arguments.patterns)
        changed = sorted(set(changed) | set(more))
    if missing:
        raise PatchError(f"points of the base missing from the new netlist: {missing[:5]}")
    changed_registers = sorted({key.partition(":")[2].rpartition("/")[0] for key in changed})
    added_registers = sorted({key.partition(":")[2].rpartition("/")[0] for key in added})
    say(f"changed {len(changed)} points on {len(changed_registers)} registers, added {len(added_registers)} registers")
    for key in changed:
        say(f"  changed {key}")
    for key in added:
        say(f"  added   {key}")
    for pattern in arguments.expect:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in changed_registers + added_registers):
            raise PatchError(f"no changed or added register matches {pattern}")

    # PATCH
    builder = PatchBuilder(base, base_sim, new, new_sim, library, base_values, new_values, arguments.patterns)
    reconnect, registers = builder.build(changed, added, not arguments.no_substitution)
    already_dead = set(dead_cells(base, library, [], [], []))
    removed = [name for name in dead_cells(base, library, reconnect, builder.cells_added, registers)
               if name not in already_dead]
    base_nets = set(base.ports)
    for cell in base.cells.values():
        base_nets.update(cell["pins"].values())
    clashes = [net for net in builder.nets_added if net in base_nets]
    if clashes:
        raise PatchError(f"new net {clashes[0]} already exists in the base netlist")
    nets_added = list(builder.nets_added)
    patch = {"cells_added": builder.cells_added, "nets_added": nets_added, "reconnect": reconnect,
             "cells_removed": removed, "registers_added": registers}

    if arguments.inject_fault:
        if len(reconnect) < 2:
            raise PatchError("fewer than two reconnections to swap")
        first, second = reconnect[0]["net"], reconnect[1]["net"]
        reconnect[0]["net"], reconnect[1]["net"] = second, first
        say(f"FAULT swapped the nets of {reconnect[0]['inst']} and {reconnect[1]['inst']}")

    # VERIFY
    patched = apply_patch(base, library, patch)
    patched_sim = Simulator(patched, library)
    verify_seed = arguments.seed + 1000
    differences, extra, lost = set(), set(), set()
    for round_number in range(arguments.rounds):
        found, more, fewer, _, _ = compare(patched_sim, new_sim, verify_seed + round_number, arguments.patterns)
        differences.update(found)
        extra.update(more)
        lost.update(fewer)
    differences, extra, lost = sorted(differences), sorted(extra), sorted(lost)
    passed = not differences and not extra and not lost
    for key in differences[:20]:
        say(f"  differs {key}")
    for key in extra + lost:
        say(f"  unpaired {key}")

    # REPORT
    roots = []
    for key in changed + added:
        register, _, pin = key.partition(":")[2].rpartition("/")
        roots.append(new.cells[new_registers[register]]["pins"][pin])
    cone = fan_in_gates(new, new_sim, roots)
    say(f"the new netlist builds the changed points from {len(cone)} gates")
    by_master = defaultdict(int)
    for cell in builder.cells_added:
        by_master[cell["master"]] += 1
    removed_by_master = defaultdict(int)
    for name in removed:
        removed_by_master[base.cells[name]["master"]] += 1
    patch["summary"] = {
        "base_netlist": arguments.base,
        "new_netlist": arguments.new,
        "patterns": arguments.patterns,
        "registers_changed": changed_registers,
        "new_cone_gates": len(cone),
        "registers_added": [register["name"] for register in registers],
        "cells_added": len(builder.cells_added),
        "cells_added_by_master": dict(sorted(by_master.items())),
        "cells_removed": len(removed),
        "cells_removed_by_master": dict(sorted(removed_by_master.items())),
        "nets_added": len(nets_added),
        "gates_substituted": builder.substituted,
        "verification": {"points": len(patched_sim.observed()), "differences": len(differences) + len(extra) + len(lost),
                         "seeds": [verify_seed + number for number in range(arguments.rounds)],
                         "result": "PASS" if passed else "FAIL"},
        "fault_injected": arguments.inject_fault,
    }
    say(f"cells added {len(builder.cells_added)} ({', '.join(f'{count} {master}' for master, count in sorted(by_master.items()))})")
    say(f"cells removed {len(removed)} ({', '.join(f'{count} {master}' for master, count in sorted(removed_by_master.items()))})")
    say(f"registers changed {len(changed_registers)}, registers added {len(registers)}")
    for entry in reconnect:
        say(f"  reconnect {entry['inst']}/{entry['pin']} to {entry['net']}")
    for register in registers:
        say(f"  add {register['master']} {register['name']} on the clock of {register['clock_like']} "
            f"({register['pins']['CLK']}), scan pins left to the scan stitch")
    say(f"verification {'PASS' if passed else 'FAIL'}: {len(differences) + len(extra) + len(lost)} of "
        f"{len(patched_sim.observed())} points differ over {arguments.rounds} x {arguments.patterns} patterns")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as out:
        json.dump(patch, out, indent=1)
    if arguments.summary:
        with open(arguments.summary, "w") as out:
            out.write("\n".join(report) + "\n")
    # The written netlist holds each new flop in shift on its own output, as the scan swap does,
    # so the equivalence tool sees no open scan pin. The layout stage stitches it into a chain.
    if arguments.netlist_out:
        for register in registers:
            sibling = base.cells[register["clock_like"]]["pins"]
            patched.cells[register["name"]]["pins"].update(SCE=sibling["SCE"], SCD=register["pins"]["Q"])
        write_verilog(patched, arguments.netlist_out)
    return {"passed": passed, "text": f"patch: {'PASS' if passed else 'FAIL'} {arguments.out}"}


if __name__ == "__main__":
    sys.exit(main())
