#!/usr/bin/env python3
# =============================================================================
#  feco_plan.py : netlist plan of the functional ECO, and its check
# =============================================================================
"""Plan a functional ECO of a routed database from a new netlist, or check a plan."""

import argparse
import fnmatch
import hashlib
import json
import os
import random
import re
import sys
import time
from collections import defaultdict

PROJECT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIBERTY = os.path.join(PDK_ROOT, "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib",
                            "sky130_fd_sc_hd__ss_100C_1v60.lib")
SRAM_LIBERTY = os.path.join(PROJECT, "build", "phys", "views",
                            "sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib")

# Only scan_en is held low: the database's scan flops then act as the new
# netlist's plain ones. scan_mode stays a free input, so that a reset
# synchronizer's stage and its scan bypass, equal only while scan_mode is
# low, are never taken for one net (a new flop reset from the stage itself
# took random resets in shift and broke two chains).
HELD_LOW = ("scan_en",)
# Outputs that the layout's scan insertion drives, tied low in the RTL: the
# chain's tail gated by scan_mode. With scan_mode free they differ from the
# new netlist by design, so the plan neither compares nor rewires them, and
# the check requires their cones to stay as in the database. (Compared, they
# were rewired to a constant and every chain lost its scan output.)
INSERTED_OUTPUTS = re.compile(r"^scan_out\[\d+\]$")
SCAN_PINS = ("SCD", "SCE")
CLOCK_LEAF_PREFIX = "clknet_leaf_"
CONSTANTS = {"1'b0": 0, "1'b1": 1}
# Gates of a patch: inputs in the order of the search's literals, the old
# net last
PATCH_GATES = {
    "or2":  ("sky130_fd_sc_hd__or2_1", ["B", "A"]),
    "and2": ("sky130_fd_sc_hd__and2_1", ["B", "A"]),
    "xor2": ("sky130_fd_sc_hd__xor2_1", ["B", "A"]),
    "a21o": ("sky130_fd_sc_hd__a21o_1", ["A1", "A2", "B1"]),
    "o21a": ("sky130_fd_sc_hd__o21a_1", ["A1", "A2", "B1"]),
}
PLAIN_BUFFER = re.compile(r"^sky130_fd_sc_hd__(clk)?buf_\d+$")
PLAIN_INVERTER = re.compile(r"^sky130_fd_sc_hd__(clk)?inv_\d+$")
INVERTER_MASTER = "sky130_fd_sc_hd__inv_2"
TIE_MASTER = "sky130_fd_sc_hd__conb_1"
NAME_PREFIX = "feco"


class PlanError(Exception):
    pass


# -----------------------------------------------------------------------------
#  Liberty
# -----------------------------------------------------------------------------

LIBERTY_GROUP = re.compile(r'^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.ff = None
        self.clock_gate = False
        self.bus = {}
        self.compiled = {}

    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]

    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]

    def is_sequential(self):
        return self.ff is not None

    def is_macro(self):
        return bool(self.bus)


def read_liberty(path, cells):
    if not os.path.isfile(path):
        raise PlanError(f"missing Liberty {path}")
    stack = []
    cell = pin = ff = None
    types = {}
    bus_types = {}
    with open(path) as source:
        for line in source:
            opens, closes = line.count("{"), line.count("}")
            group = LIBERTY_GROUP.match(line) if opens else None
            if group:
                kind, argument = group.group(1), group.group(2).replace('"', "")
                stack.append((kind, argument))
                kinds = [entry[0] for entry in stack]
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(argument)
                    cells[argument] = cell
                elif cell and "test_cell" in kinds:
                    pass
                elif cell and kind in ("pin", "bus") and len(stack) == 3:
                    pin = argument
                elif cell and kind == "ff" and len(stack) == 3:
                    names = [name.strip() for name in argument.split(",")]
                    ff = {"state": names[0], "state_n": names[1] if len(names) > 1 else None}
                    cell.ff = ff
                elif kind == "type":
                    types[argument] = {}
            else:
                attribute = LIBERTY_ATTRIBUTE.match(line)
                if attribute and stack:
                    name, value = attribute.group(1), attribute.group(2).strip()
                    kind, argument = stack[-1]
                    kinds = [entry[0] for entry in stack]
                    if kind == "type" and argument in types:
                        types[argument][name] = value
                    elif cell is None or "test_cell" in kinds:
                        pass
                    elif len(stack) == 2 and name == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                    elif len(stack) == 3 and kind in ("pin", "bus"):
                        if name == "direction":
                            cell.direction[pin] = value
                        elif name == "function":
                            cell.function[pin] = value
                        elif name == "bus_type":
                            bus_types[(cell.name, pin)] = value
                    elif len(stack) == 3 and kind == "ff":
                        ff[name] = value
            for _ in range(closes):
                if stack:
                    kind, argument = stack.pop()
                    if kind == "cell":
                        cell = None
    for (cell_name, pin), type_name in bus_types.items():
        bits = types.get(type_name)
        if not bits:
            raise PlanError(f"{path}: bus {cell_name}/{pin} has no type {type_name}")
        first, last = int(bits["bit_from"]), int(bits["bit_to"])
        step = -1 if first >= last else 1
        cells[cell_name].bus[pin] = list(range(first, last + step, step))


# Liberty expressions to Python on bit vectors: M is the all-ones word
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(\S))")


def to_python(text):
    tokens = [match.groups() for match in EXPRESSION_TOKEN.finditer(text) if match.group(0).strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        name, constant, symbol = take()
        if symbol == "!":
            result = f"(M ^ {factor()})"
        elif symbol == "(":
            result = expression()
            if take()[2] != ")":
                raise PlanError(f"unbalanced Liberty function {text}")
            result = f"({result})"
        elif name:
            result = name
        elif constant is not None:
            result = "M" if constant == "1" else "0"
        else:
            raise PlanError(f"cannot read Liberty function {text}")
        while peek()[2] == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def conjunction():
        result = factor()
        while True:
            name, constant, symbol = peek()
            if symbol in ("&", "*"):
                take()
            elif not (name or constant is not None or symbol in ("!", "(")):
                return result
            result = f"({result} & {factor()})"

    def exclusive():
        result = conjunction()
        while peek()[2] == "^":
            take()
            result = f"({result} ^ {conjunction()})"
        return result

    def expression():
        result = exclusive()
        while peek()[2] in ("|", "+"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    code = expression()
    if position != len(tokens):
        raise PlanError(f"cannot read Liberty function {text}")
    names = sorted(set(re.findall(r"\b(?!M\b)[A-Za-z_][A-Za-z0-9_]*\b", code)))
    return code, names


def compile_function(cell, key, text):
    if key not in cell.compiled:
        code, names = to_python(text)
        cell.compiled[key] = (eval(f"lambda M, {', '.join(names)}: {code}" if names else f"lambda M: {code}"), names)
    return cell.compiled[key]


# -----------------------------------------------------------------------------
#  Verilog netlists
# -----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+)'[bB]([01_]+)|(\d+)|(\S)")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)


# Escaped identifiers keep their brackets escaped, as the database and its
# DEF name them, apart from the bits of a bus
def escaped_name(text):
    return text.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.port_names = []
        self.port_declarations = []
        self.ports = {}
        self.vectors = {}
        self.insts = {}
        self.order = []
        self.read(path)
        self.connect()

    # Statements: header, declarations, instances
    def read(self, path):
        if not os.path.isfile(path):
            raise PlanError(f"missing netlist {path}")
        with open(path) as source:
            text = COMMENT.sub(" ", source.read())
        module_seen = False
        for statement in text.split(";"):
            tokens = [(escaped_name(groups[0]),) + groups[1:] if groups[0] else groups
                      for groups in (match.groups() for match in VERILOG_TOKEN.finditer(statement))]
            if not tokens:
                continue
            first = tokens[0][1]
            if first == "endmodule":
                break
            if first == "module":
                if module_seen:
                    raise PlanError(f"{path}: more than one module")
                module_seen = True
                self.port_names = [token[1] or token[0] for token in tokens[2:] if token[1] or token[0]]
            elif first in ("input", "output", "inout", "wire"):
                self.declare(first, tokens[1:])
            elif first == "assign":
                raise PlanError(f"{path}: assign statements are not read")
            else:
                self.instance(tokens)

    def declare(self, kind, tokens):
        bits = None
        if tokens and tokens[0][5] == "[":
            bits = (int(tokens[1][4]), int(tokens[3][4]))
            tokens = tokens[5:]
        for token in tokens:
            name = token[0] or token[1]
            if not name:
                continue
            if bits:
                self.vectors[name] = bits
            if kind != "wire":
                self.port_declarations.append((kind, name, bits))
                for bit in self.expand(name):
                    self.ports[bit] = kind

    def expand(self, name):
        if name not in self.vectors:
            return [name]
        first, last = self.vectors[name]
        step = -1 if first >= last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def expression(self, tokens, position):
        escaped, name, width, constant, number, symbol = tokens[position]
        if symbol == "{":
            bits = []
            position += 1
            while tokens[position][5] != "}":
                part, position = self.expression(tokens, position)
                bits += part
                if tokens[position][5] == ",":
                    position += 1
            return bits, position + 1
        if constant is not None:
            digits = constant.replace("_", "").rjust(int(width), "0")
            return [f"1'b{digit}" for digit in digits], position + 1
        identifier = escaped or name
        if identifier is None:
            raise PlanError(f"{self.path}: unexpected {symbol or number} in a connection")
        position += 1
        if position < len(tokens) and tokens[position][5] == "[":
            bit = tokens[position + 1][4]
            if tokens[position + 2][5] != "]":
                raise PlanError(f"{self.path}: part selects are not read ({identifier})")
            return [f"{identifier}[{bit}]"], position + 3
        return self.expand(identifier), position

    def instance(self, tokens):
        master = tokens[0][1] or tokens[0][0]
        name = tokens[1][0] or tokens[1][1]
        if tokens[2][5] != "(":
            raise PlanError(f"{self.path}: cannot read the statement of {name}")
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position][5] != ")":
            if tokens[position][5] == ",":
                position += 1
                continue
            if tokens[position][5] != ".":
                raise PlanError(f"{self.path}: {name}: positional connections are not read")
            pin = tokens[position + 1][1] or tokens[position + 1][0]
            position += 3
            if tokens[position][5] == ")":
                bits = []
            else:
                bits, position = self.expression(tokens, position)
            if tokens[position][5] != ")":
                raise PlanError(f"{self.path}: {name}.{pin}: cannot read the connection")
            position += 1
            if bits:
                pins[pin] = bits
        if name in self.insts:
            raise PlanError(f"{self.path}: instance {name} twice")
        self.insts[name] = [master, pins]
        self.order.append(name)

    # Bit-level pins of an instance, with their nets
    def pin_bits(self, name):
        master, pins = self.insts[name]
        cell = self.cells.get(master)
        result = []
        for pin, bits in pins.items():
            if cell and pin in cell.bus:
                indices = cell.bus[pin]
                if len(indices) != len(bits):
                    raise PlanError(f"{name}.{pin}: {len(bits)} nets on a {len(indices)}-bit bus")
                result += [(f"{pin}[{index}]", pin, net) for index, net in zip(indices, bits)]
            elif len(bits) == 1:
                result.append((pin, pin, bits[0]))
            else:
                raise PlanError(f"{name}.{pin}: {len(bits)} nets on a one-bit pin")
        return result

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins_of = {}
        unknown = set()
        for bit, way in self.ports.items():
            if way == "input":
                self.driver[bit] = ("PORT", bit)
            else:
                self.loads[bit].append(("PORT", bit))
        for name in self.order:
            master = self.insts[name][0]
            cell = self.cells.get(master)
            if cell is None and not self.insts[name][1]:
                # Fill and tap cells have no Liberty and no signal pin
                cell = self.cells[master] = Cell(master)
            if cell is None:
                unknown.add(master)
                continue
            pins = {}
            for pin, base, net in self.pin_bits(name):
                pins[pin] = net
                way = cell.direction.get(base)
                if way == "output":
                    if net in self.driver and net not in CONSTANTS:
                        raise PlanError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif way == "input":
                    self.loads[net].append((name, pin))
                else:
                    raise PlanError(f"{self.path}: {name}: {master} has no pin {base}")
            self.pins_of[name] = pins
        if unknown:
            raise PlanError(f"{self.path}: no Liberty for {', '.join(sorted(unknown)[:5])}")

    def master(self, name):
        return self.insts[name][0]

    def cell(self, name):
        return self.cells[self.insts[name][0]]

    def kind(self, name):
        cell = self.cell(name)
        if cell.is_sequential():
            return "register"
        if cell.clock_gate:
            return "gate"
        if cell.is_macro():
            return "macro"
        if cell.function:
            return "logic"
        return "physical"

    def kind_of_driver(self, net):
        driver = self.driver.get(net)
        if driver is None or driver[0] == "PORT":
            return "port"
        return self.kind(driver[0])


# -----------------------------------------------------------------------------
#  Placement of the database (DEF components and pins)
# -----------------------------------------------------------------------------

def read_locations(path):
    locations = {}
    if not path:
        return locations
    if not os.path.isfile(path):
        raise PlanError(f"missing DEF {path}")
    units = 1000.0
    section = None
    pin = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                if words[1] == "PINS":
                    break
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                        locations[words[1]] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                        break
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER") and index + 3 < len(words) and words[index + 1] == "(":
                        locations["PORT:" + pin] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
    return locations


# -----------------------------------------------------------------------------
#  Bit-parallel simulation
# -----------------------------------------------------------------------------

def source_word(seed, pass_index, key, width, biased):
    digest = hashlib.blake2b(f"{seed}:{pass_index}:{key}".encode(), digest_size=16).digest()
    generator = random.Random(int.from_bytes(digest, "little"))
    word = generator.getrandbits(width)
    if biased:
        # Skewed toward 0 or 1, so that wide decodes and rare terms toggle
        depth = generator.randint(1, 5)
        toward_one = generator.random() < 0.5
        for _ in range(depth - 1):
            word = word | generator.getrandbits(width) if toward_one else word & generator.getrandbits(width)
    return word


class Simulator:
    """Combinational functions of one netlist in terms of register outputs,
    input ports and macro outputs, scan enable and scan mode held at 0."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.sources = []
        self.logic = []
        self.endpoints = []
        self.floating = []
        self.prepare()

    def prepare(self):
        netlist = self.netlist
        for bit, way in netlist.ports.items():
            if way == "input":
                self.sources.append((bit, None if bit in HELD_LOW else f"port:{bit}", False))
            else:
                self.endpoints.append((f"port:{bit}", "net", bit))
        waiting = {}
        users = defaultdict(list)
        for name in netlist.order:
            cell = netlist.cell(name)
            kind = netlist.kind(name)
            pins = netlist.pins_of[name]
            if kind == "register":
                for pin in cell.outputs():
                    text = cell.function.get(pin, "")
                    if pin in pins and text in (cell.ff["state"], cell.ff.get("state_n")):
                        self.sources.append((pins[pin], f"reg:{name}", text != cell.ff["state"]))
                for role, attribute in (("next", "next_state"), ("clear", "clear"),
                                        ("preset", "preset"), ("clock", "clocked_on")):
                    if attribute in cell.ff:
                        function, names = compile_function(cell, attribute, cell.ff[attribute])
                        self.endpoints.append((f"reg:{name}/{role}", "register",
                                               (function, names, name, cell.ff["state"], cell.ff.get("state_n"))))
                for pin in cell.inputs():
                    self.endpoints.append((f"pin:{name}/{pin}", "pin", (name, pin)))
            elif kind == "gate":
                for pin in cell.outputs():
                    if pin in pins:
                        self.sources.append((pins[pin], f"gate:{name}", False))
                for pin in cell.inputs():
                    self.endpoints.append((f"gate:{name}/{pin}", "pin", (name, pin)))
            elif kind == "macro":
                for pin, base, net in netlist.pin_bits(name):
                    if cell.direction.get(base) == "output":
                        self.sources.append((net, f"macro:{name}/{pin}", False))
                    else:
                        self.endpoints.append((f"macro:{name}/{pin}", "net", net))
            elif kind == "logic":
                for pin in cell.outputs():
                    if pin not in pins or pin not in cell.function:
                        continue
                    function, names = compile_function(cell, pin, cell.function[pin])
                    inputs = []
                    for input_pin in names:
                        net = pins.get(input_pin)
                        if net is None:
                            net = f"<floating {name}/{input_pin}>"
                            self.floating.append(net)
                        inputs.append(net)
                    entry = [function, inputs, pins[pin], name]
                    count = 0
                    for net in set(inputs):
                        if net in netlist.driver and net not in CONSTANTS and netlist.kind_of_driver(net) == "logic":
                            users[net].append(entry)
                            count += 1
                    waiting[id(entry)] = [count, entry]

        # Logic in topological order
        ready = [entry for count, entry in waiting.values() if count == 0]
        order = []
        while ready:
            entry = ready.pop()
            order.append(entry)
            for user in users.get(entry[2], ()):
                waiting[id(user)][0] -= 1
                if waiting[id(user)][0] == 0:
                    ready.append(user)
        if len(order) != len(waiting):
            stuck = sorted({entry[3] for count, entry in waiting.values() if count > 0})
            raise PlanError(f"{netlist.path}: combinational loop through {len(stuck)} cells, such as {stuck[:5]}")
        self.logic = order
        driven = {net for net in netlist.driver} | {source[0] for source in self.sources}
        used = {net for entry in self.logic for net in entry[1]}
        used |= {data for key, kind, data in self.endpoints if kind == "net"}
        for key, kind, data in self.endpoints:
            if kind == "pin":
                net = netlist.pins_of[data[0]].get(data[1])
                if net:
                    used.add(net)
        self.undriven = sorted(net for net in used if net not in driven and net not in CONSTANTS)

    def run(self, seed, pass_index, width, biased, words):
        netlist = self.netlist
        mask = (1 << width) - 1
        values = {"1'b0": 0, "1'b1": mask}
        for net, key, inverted in self.sources:
            if key is None:
                values[net] = 0
                continue
            if key not in words:
                words[key] = source_word(seed, pass_index, key, width, biased)
            values[net] = words[key] ^ mask if inverted else words[key]
        for net in self.undriven + self.floating:
            key = f"undriven:{netlist.path}:{net}"
            if key not in words:
                words[key] = source_word(seed, pass_index, key, width, biased)
            values[net] = words[key]
        for function, inputs, output, name in self.logic:
            values[output] = function(mask, *[values[net] for net in inputs])
        endpoints = {}
        for key, kind, data in self.endpoints:
            if kind == "net":
                endpoints[key] = values.get(data, 0)
            elif kind == "pin":
                net = netlist.pins_of[data[0]].get(data[1])
                endpoints[key] = values[net] if net in values else None
            else:
                function, names, name, state, state_n = data
                pins = netlist.pins_of[name]
                state_key = f"reg:{name}"
                if state_key not in words:
                    words[state_key] = source_word(seed, pass_index, state_key, width, biased)
                state_word = words[state_key]
                arguments = []
                for pin in names:
                    if pin == state:
                        arguments.append(state_word)
                    elif pin == state_n:
                        arguments.append(state_word ^ mask)
                    elif pins.get(pin) in values:
                        arguments.append(values[pins[pin]])
                    else:
                        arguments.append(None)
                endpoints[key] = None if None in arguments else function(mask, *arguments)
        return values, endpoints


class Signatures:
    """Hashes of every net and endpoint over all passes, for both polarities,
    and the count of ones of every net."""

    def __init__(self):
        self.net = {}
        self.complement = {}
        self.endpoint = {}
        self.ones = defaultdict(int)
        self.patterns = 0

    def add(self, values, endpoints, mask, width, complements):
        net_hash, complement_hash, ones = self.net, self.complement, self.ones
        for net, value in values.items():
            net_hash[net] = hash((net_hash.get(net, 0), value))
            if complements:
                complement_hash[net] = hash((complement_hash.get(net, 0), value ^ mask))
            ones[net] += value.bit_count()
        for key, value in endpoints.items():
            self.endpoint[key] = hash((self.endpoint.get(key, 0), value))
        self.patterns += width

    def constant(self, net):
        return self.ones[net] in (0, self.patterns)

    def rare(self, net, limit):
        ones = self.ones[net]
        if ones < limit:
            return 1
        if self.patterns - ones < limit:
            return 0
        return None


def cubes_of(cell, key, text):
    """Prime cubes of each output value (input literals, None where free),
    and the output for every ternary input (None for unknown)."""
    cache = ("cubes", key)
    if cache not in cell.compiled:
        function, names = compile_function(cell, key, text)
        count = len(names)
        value_of = [function(1, *[(index >> position) & 1 for position in range(count)]) & 1
                    for index in range(1 << count)]
        cubes = {0: [], 1: []}
        for code in range(3 ** count):
            cube, rest = [], code
            for _ in range(count):
                cube.append((None, 0, 1)[rest % 3])
                rest //= 3
            free = [position for position, literal in enumerate(cube) if literal is None]
            base = sum(literal << position for position, literal in enumerate(cube) if literal is not None)
            outputs = {value_of[base + sum(((combination >> bit) & 1) << position for bit, position in enumerate(free))]
                       for combination in range(1 << len(free))}
            if len(outputs) == 1:
                cubes[outputs.pop()].append(tuple(cube))
        for value in (0, 1):
            primes = []
            for cube in sorted(cubes[value], key=lambda item: sum(literal is not None for literal in item)):
                if not any(all(p is None or p == c for p, c in zip(prime, cube)) for prime in primes):
                    primes.append(cube)
            cubes[value] = primes
        ternary = {}
        for code in range(3 ** count):
            inputs, rest = [], code
            for _ in range(count):
                inputs.append((0, 1, None)[rest % 3])
                rest //= 3
            result = None
            for value in (0, 1):
                if any(all(literal is None or literal == given for literal, given in zip(cube, inputs))
                       for cube in cubes[value]):
                    result = value
            ternary[tuple(inputs)] = result
        cell.compiled[cache] = (cubes, ternary, names)
    return cell.compiled[cache]


class Justifier:
    """Source values that set nets of one or more netlists to given values.
    Nets are (netlist index, name), and a source key takes one value in
    every netlist, so that one search can split an endpoint of two."""

    def __init__(self, simulators, generator):
        self.generator = generator
        self.nets_of = defaultdict(list)
        self.source_of = {}
        self.logic_of = {}
        self.users = defaultdict(list)
        self.endpoint_net = {}
        for index, simulator in enumerate(simulators):
            self.add(index, simulator)

        # Constants and the held ports, implied once
        self.values, self.log = {}, []
        for index in range(len(simulators)):
            for net, value in CONSTANTS.items():
                self.set_net((index, net), value)
        for net, inverted in self.nets_of.get(None, ()):
            self.set_net(net, inverted)
        self.base = dict(self.values)

    def add_source(self, net, key, inverted):
        self.source_of[net] = (key, inverted)
        self.nets_of[key].append((net, inverted))

    def add_logic(self, cubes, ternary, inputs, output):
        entry = (cubes, ternary, inputs, output)
        self.logic_of[output] = entry
        for net in set(inputs):
            self.users[net].append(entry)

    def add(self, index, simulator):
        netlist = simulator.netlist
        for net, key, inverted in simulator.sources:
            self.add_source((index, net), key, inverted)
        for net in simulator.undriven + simulator.floating:
            self.add_source((index, net), f"undriven:{netlist.path}:{net}", False)
        for function, inputs, output, name in simulator.logic:
            cell = netlist.cell(name)
            pin = next(pin for pin in cell.outputs() if netlist.pins_of[name].get(pin) == output)
            cubes, ternary, names = cubes_of(cell, pin, cell.function[pin])
            self.add_logic(cubes, ternary, tuple((index, net) for net in inputs), (index, output))

        # Endpoints: register functions as cells of their own
        for key, kind, data in simulator.endpoints:
            if kind == "net":
                self.endpoint_net[(index, key)] = (index, data)
            elif kind == "pin":
                net = netlist.pins_of[data[0]].get(data[1])
                if net is not None:
                    self.endpoint_net[(index, key)] = (index, net)
            else:
                function, names, name, state, state_n = data
                cell = netlist.cell(name)
                role = key.rsplit("/", 1)[1]
                attribute = {"next": "next_state", "clear": "clear", "preset": "preset", "clock": "clocked_on"}[role]
                cubes, ternary, names = cubes_of(cell, attribute, cell.ff[attribute])
                pins = netlist.pins_of[name]
                inputs = []
                for pin in names:
                    if pin in (state, state_n):
                        net = (index, ("state", name, pin == state_n))
                        if net not in self.source_of:
                            self.add_source(net, f"reg:{name}", pin == state_n)
                    elif pin in pins:
                        net = (index, pins[pin])
                    else:
                        net = (index, ("open", name, pin))
                    inputs.append(net)
                output = (index, ("endpoint", key))
                self.add_logic(cubes, ternary, tuple(inputs), output)
                self.endpoint_net[(index, key)] = output

    def set_net(self, net, value):
        values, log, users = self.values, self.log, self.users
        pending = [(net, value)]
        while pending:
            net, value = pending.pop()
            if values.get(net) == value:
                continue
            log.append((net, values.get(net)))
            values[net] = value
            for cubes, ternary, inputs, output in users.get(net, ()):
                implied = ternary[tuple(values.get(source) for source in inputs)]
                if implied is not None and values.get(output) != implied:
                    pending.append((output, implied))

    def rewind(self, mark):
        while len(self.log) > mark:
            net, value = self.log.pop()
            if value is None:
                del self.values[net]
            else:
                self.values[net] = value

    def assign(self, key, bit):
        for net, inverted in self.nets_of[key]:
            self.set_net(net, bit ^ inverted)

    # Decisions at sources only, each objective traced back to an open source
    # through a cube that the known inputs allow; on a conflict the latest
    # untried decision is flipped
    def justify(self, goals, backtracks=32, budget=4000):
        self.values, self.log = dict(self.base), []
        assignment, decisions = {}, []
        for _ in range(budget):
            objective, conflict = None, False
            for net, value in goals:
                current = self.values.get(net)
                if current is None:
                    objective = objective or (net, value)
                elif current != value:
                    conflict = True
                    break
            if not conflict and objective is None:
                return dict(assignment)
            if not conflict:
                choice = self.backtrace(*objective)
                if choice is not None:
                    key, bit = choice
                    decisions.append([key, bit, len(self.log), False])
                    assignment[key] = bit
                    self.assign(key, bit)
                    continue
            while decisions and decisions[-1][3]:
                key, bit, mark, flipped = decisions.pop()
                self.rewind(mark)
                del assignment[key]
            if not decisions or backtracks == 0:
                return None
            backtracks -= 1
            decision = decisions[-1]
            self.rewind(decision[2])
            decision[1] ^= 1
            decision[3] = True
            assignment[decision[0]] = decision[1]
            self.assign(decision[0], decision[1])
        return None

    def backtrace(self, net, value):
        values = self.values
        while True:
            source = self.source_of.get(net)
            if source is not None:
                key, inverted = source
                return None if key is None else (key, value ^ inverted)
            entry = self.logic_of.get(net)
            if entry is None:
                return None
            cubes, ternary, inputs, output = entry
            known = [values.get(source) for source in inputs]
            best, choices = None, []
            for cube in cubes[value]:
                open_literals = []
                for position, literal in enumerate(cube):
                    if literal is None:
                        continue
                    given = known[position]
                    if given is None:
                        open_literals.append(position)
                    elif given != literal:
                        break
                else:
                    if open_literals and (best is None or len(open_literals) < best):
                        best, choices = len(open_literals), [(cube, open_literals)]
                    elif open_literals and len(open_literals) == best:
                        choices.append((cube, open_literals))
            if not choices:
                return None
            cube, open_literals = self.generator.choice(choices)
            position = self.generator.choice(open_literals)
            net, value = inputs[position], cube[position]

    # Nets reached forward from the given ones
    def fanout(self, nets):
        reached = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in reached:
                continue
            reached.add(net)
            pending += [entry[3] for entry in self.users.get(net, ())]
        return reached


# Source values, on the cones of the split endpoints, of a few patterns that
# split each endpoint, found by running the recorded passes again
def split_patterns(simulators, seed, recipe, width, split, justifier, per_endpoint):
    support = set()
    pending = [justifier.endpoint_net[(index, key)] for key in split for index in (0, 1)
               if (index, key) in justifier.endpoint_net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        source = justifier.source_of.get(net)
        if source is not None:
            if source[0] is not None:
                support.add(source[0])
            continue
        entry = justifier.logic_of.get(net)
        if entry is not None:
            pending += list(entry[2])
    found = defaultdict(int)
    patterns = []
    for pass_index, biased, forced in reversed(recipe):
        words = dict(forced)
        endpoints = [simulator.run(seed, pass_index, width, biased, words)[1] for simulator in simulators]
        for key in split:
            if found[key] >= per_endpoint:
                continue
            first, second = endpoints[0].get(key), endpoints[1].get(key)
            difference = (first ^ second) if first is not None and second is not None else 0
            while difference and found[key] < per_endpoint:
                lane = (difference & -difference).bit_length() - 1
                difference &= difference - 1
                patterns.append({name: (words[name] >> lane) & 1 for name in support if name in words})
                found[key] += 1
        if all(found[key] >= per_endpoint for key in split):
            break
    return patterns


def simulate(simulators, seed, passes, width, complements, rounds=2, rare_limit=None, repeats=4,
             walk_rounds=4, walk_seeds=48, seeds_per_endpoint=4):
    signatures = [Signatures() for _ in simulators]
    mask = (1 << width) - 1
    pass_index = 0
    statistics = defaultdict(int)

    recipe = []

    def run_pass(words, biased):
        recipe.append((pass_index, biased, dict(words)))
        for simulator, signature, complement in zip(simulators, signatures, complements):
            values, endpoints = simulator.run(seed, pass_index, width, biased, words)
            signature.add(values, endpoints, mask, width, complement)
            del values, endpoints

    def run_lanes(assignments):
        nonlocal pass_index
        for first in range(0, len(assignments), width):
            forced = defaultdict(lambda: [0, 0])
            for lane, assignment in enumerate(assignments[first:first + width]):
                for key, bit in assignment.items():
                    forced[key][bit] |= 1 << lane
            words = {}
            for key, (zeros, ones) in forced.items():
                word = source_word(seed, pass_index, key, width, False)
                words[key] = (word & ~zeros & mask) | ones
            run_pass(words, False)
            pass_index += 1

    def run_groups(groups):
        lane = 0
        forced = defaultdict(lambda: [0, 0])
        for pattern, flips in groups:
            if lane + len(flips) > width:
                flush(forced)
                forced, lane = defaultdict(lambda: [0, 0]), 0
            block = ((1 << len(flips)) - 1) << lane
            for key, bit in pattern.items():
                forced[key][bit] |= block
            for offset, keys in enumerate(flips):
                bit_mask = 1 << (lane + offset)
                for key in keys:
                    forced[key][0] ^= bit_mask
                    forced[key][1] ^= bit_mask
            lane += len(flips)
        if lane:
            flush(forced)

    def flush(forced):
        nonlocal pass_index
        words = {}
        for key, (zeros, ones) in forced.items():
            word = source_word(seed, pass_index, key, width, False)
            words[key] = (word & ~zeros & mask) | ones
        run_pass(words, False)
        pass_index += 1

    # Random patterns, two passes in three skewed
    for pass_index in range(passes):
        run_pass({}, pass_index % 3 != 0)
    pass_index += 1

    # Rare values of nets, each justified into lanes of its own, where the
    # other sources stay random
    generator = random.Random(seed)
    justifier = Justifier(simulators, generator)
    limit = rare_limit if rare_limit is not None else max(16, signatures[0].patterns // 1000)
    tried = set()
    rare = set()
    for round_index in range(rounds):
        assignments = []
        for net in list(justifier.logic_of):
            index, name = net
            if not isinstance(name, str) or net in justifier.base:
                continue
            value = signatures[index].rare(name, limit)
            if value is None:
                continue
            rare.add(net)
            if (net, value) in tried:
                continue
            tried.add((net, value))
            found = [justifier.justify([(net, value)]) for _ in range(repeats)]
            found = [assignment for assignment in found if assignment is not None]
            assignments += found
            statistics["rare justified" if found else "rare not justified"] += 1
        if not assignments:
            break
        run_lanes(assignments)

    # Endpoints downstream of a rare net in either netlist: a pattern that
    # gives the netlists opposite values there, if the search finds one
    if len(simulators) == 2:
        suspects = justifier.fanout(rare)
        keys = sorted({key for index, key in justifier.endpoint_net
                       if not key.startswith("pin:") and (0, key) in justifier.endpoint_net
                       and (1, key) in justifier.endpoint_net
                       and (justifier.endpoint_net[(0, key)] in suspects or justifier.endpoint_net[(1, key)] in suspects)
                       and signatures[0].endpoint.get(key) == signatures[1].endpoint.get(key)})
        assignments = []
        for key in keys:
            found = None
            for value in (0, 1):
                for _ in range(2):
                    found = justifier.justify([(justifier.endpoint_net[(0, key)], value),
                                               (justifier.endpoint_net[(1, key)], 1 - value)])
                    if found is not None:
                        break
                if found is not None:
                    break
            if found is not None:
                assignments += [found] * 4
                statistics["miters split"] += 1
            statistics["miters tried"] += 1
        if assignments:
            run_lanes(assignments)

        # Near the patterns that split an endpoint: the sources of the split
        # cones keep their values but for one or two, and the rest are drawn
        # afresh, until no further endpoint splits. A change in a decode
        # shows at several registers under slightly different inputs (a
        # write and a read of one address).
        for round_index in range(walk_rounds):
            split = sorted(key for key in signatures[1].endpoint
                           if not key.startswith("pin:") and key in signatures[0].endpoint
                           and signatures[0].endpoint[key] != signatures[1].endpoint[key])
            if not split:
                break
            seeds = split_patterns(simulators, seed, recipe, width, split, justifier, seeds_per_endpoint)
            generator.shuffle(seeds)
            groups = []
            for pattern in seeds[:walk_seeds]:
                keys = sorted(pattern)
                flips = [[key] for key in generator.sample(keys, min(len(keys), 256))]
                flips += [generator.sample(keys, min(len(keys), 2)) for _ in range(128)]
                groups.append((pattern, flips))
            run_groups(groups)
            statistics["walk patterns"] += sum(len(flips) for pattern, flips in groups)
            now = sum(1 for key in signatures[1].endpoint if not key.startswith("pin:") and key in signatures[0].endpoint
                      and signatures[0].endpoint[key] != signatures[1].endpoint[key])
            statistics["walk splits"] += now - len(split)
            if now == len(split):
                break
    for signature in signatures:
        signature.statistics = dict(statistics)
        signature.recipe = recipe
        signature.width = width
    return signatures


# Whole value vectors of a few nets, by running the recorded passes again
def collect(simulators, seed, signature, watch):
    vectors = [defaultdict(int) for _ in simulators]
    offset = 0
    for pass_index, biased, forced in signature.recipe:
        words = dict(forced)
        for index, simulator in enumerate(simulators):
            values, endpoints = simulator.run(seed, pass_index, signature.width, biased, words)
            for net in watch[index]:
                vectors[index][net] |= values.get(net, 0) << offset
        offset += signature.width
    return vectors, (1 << offset) - 1


# -----------------------------------------------------------------------------
#  Plan
# -----------------------------------------------------------------------------

def scan_twin(master, cells):
    match = re.match(r"^(sky130_fd_sc_hd__)(e?df\w+|dlclkp_\d+)$", master)
    twin = f"{match.group(1)}s{match.group(2)}" if match else None
    if twin not in cells:
        raise PlanError(f"{master} has no scan twin")
    return twin


def distance(first, second):
    if first is None or second is None:
        return 0.0
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Planner:
    def __init__(self, old, new, old_signatures, new_signatures, locations, banned, hints):
        self.old, self.new = old, new
        self.old_signatures, self.new_signatures = old_signatures, new_signatures
        self.locations = locations
        self.banned = banned
        self.hints = hints
        self.module_centres = {}
        self.cells = {}
        self.registers = {}
        self.nets = []
        self.memo = {}
        self.inverted = {}
        self.reconnections = []
        self.reused = defaultdict(int)
        self.copy_sets = {}
        self.cones = {}
        self.patches = None
        self.patched = []
        self.counter = 0
        self.index_candidates()

    # Database nets that may be reused: not on the scan paths, not constant
    # unless from a tie, and not floating
    def index_candidates(self):
        old = self.old
        tainted = set()
        pending = [bit for bit in HELD_LOW if bit in old.ports]
        while pending:
            net = pending.pop()
            if net in tainted:
                continue
            tainted.add(net)
            for inst, pin in old.loads.get(net, ()):
                if inst != "PORT" and old.kind(inst) == "logic":
                    pins = old.pins_of[inst]
                    pending += [pins[output] for output in old.cell(inst).outputs() if output in pins]
        self.tainted = tainted
        self.by_hash = defaultdict(list)
        for net, value in self.old_signatures.net.items():
            if net in tainted or net in CONSTANTS or net.startswith("<floating"):
                continue
            driver = old.driver.get(net)
            if driver is None:
                continue
            if self.old_signatures.constant(net) and not (driver[0] != "PORT" and old.master(driver[0]) == TIE_MASTER):
                continue
            self.by_hash[value].append(net)

    def new_name(self, kind):
        while True:
            self.counter += 1
            name = f"{NAME_PREFIX}_{kind}_{self.counter}"
            if name not in self.old.insts and name not in self.old.driver and name not in self.old.loads:
                return name

    def location_of_net(self, net):
        driver = self.old.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "PORT":
            return self.locations.get("PORT:" + driver[1])
        return self.locations.get(driver[0])

    def choose(self, candidates, near, clock=False):
        if clock:
            leaves = [net for net in candidates if net.startswith(CLOCK_LEAF_PREFIX)]
            candidates = leaves or candidates

        def rank(net):
            driver = self.old.driver.get(net)
            buffered = driver[0] != "PORT" and PLAIN_BUFFER.match(self.old.master(driver[0])) is not None
            if near is not None:
                return (distance(self.location_of_net(net), near), net)
            return (buffered, len(self.old.loads.get(net, ())), net)

        return min(candidates, key=rank)

    def create_net(self):
        name = self.new_name("net")
        self.nets.append(name)
        return name

    # Cells that resolving a net of the new netlist would copy
    def copy_set(self, net):
        if net in self.copy_sets:
            return self.copy_sets[net]
        new = self.new
        driver = new.driver.get(net)
        value = self.new_signatures.net.get(net)
        if net in CONSTANTS or net in self.memo or value in self.by_hash or driver is None or driver[0] == "PORT" \
                or new.kind(driver[0]) == "register":
            result = frozenset()
        elif self.new_signatures.complement.get(net) in self.by_hash:
            result = frozenset([("inverter", net)])
        elif new.kind(driver[0]) != "logic":
            result = frozenset([("unplannable", net)])
        else:
            result = {driver[0]}
            for pin in new.cell(driver[0]).inputs():
                source = new.pins_of[driver[0]].get(pin)
                if source is not None:
                    result |= self.copy_set(source)
            result = frozenset(result)
        self.copy_sets[net] = result
        return result

    # The new function as the old net through one gate with at most two
    # other inputs, when that costs fewer cells than the new cone
    def patch(self, old_net, new_net, near):
        vectors, mask = self.patches if self.patches else (None, None)
        if vectors is None or old_net not in vectors[0] or new_net not in vectors[1]:
            return None
        full = len(self.copy_set(new_net))
        if full <= 1:
            return None
        o, n = vectors[0][old_net], vectors[1][new_net]
        literals = []
        for net in self.cones.get(new_net, ()):
            if net == new_net or net not in vectors[1]:
                continue
            cost = len(self.copy_set(net))
            if cost >= full:
                continue
            literals.append((cost, net, False, vectors[1][net]))
            literals.append((cost + 1, net, True, vectors[1][net] ^ mask))
        literals.sort(key=lambda item: item[:2])
        zero = ~n & mask
        options = []
        if o & zero == 0:
            missing = n & ~o
            cover = [item for item in literals if item[3] & missing == missing]
            options += [(item[0] + 1, "or2", [item]) for item in cover if item[3] & zero == 0]
            options += [(first[0] + second[0] + 1, "a21o", [first, second])
                        for index, first in enumerate(cover[:200]) for second in cover[index + 1:200]
                        if first[3] & second[3] & zero == 0]
        if n & ~o == 0:
            extra = o & zero
            avoid = [item for item in literals if item[3] & extra == 0]
            options += [(item[0] + 1, "and2", [item]) for item in avoid if item[3] & n == n]
            options += [(first[0] + second[0] + 1, "o21a", [first, second])
                        for index, first in enumerate(avoid[:200]) for second in avoid[index + 1:200]
                        if (first[3] | second[3]) & n == n]
        options += [(item[0] + 1, "xor2", [item]) for item in literals if item[3] == o ^ n]
        options = [option for option in options if option[0] < full]
        if not options:
            return None
        cost, gate, items = min(options, key=lambda option: (option[0], option[1], [item[1] for item in option[2]]))
        inputs = []
        for item_cost, net, inverted, vector in items:
            target = self.resolve(net, near)
            inputs.append(self.inverter_of(target, near) if inverted else target)
        name = self.new_name("patch")
        output = self.create_net()
        master, pins = PATCH_GATES[gate]
        connections = dict(zip(pins, inputs + [old_net]))
        connections["X"] = output
        self.cells[name] = {"name": name, "master": master, "connections": connections, "source": None, "near": near}
        self.reused[old_net] += 1
        self.patched.append({"from": old_net, "to": output, "gate": master, "cells": cost, "instead_of": full})
        return output

    def inverter_of(self, net, near):
        if net not in self.inverted:
            name = self.new_name("inv")
            output = self.create_net()
            self.cells[name] = {"name": name, "master": INVERTER_MASTER, "connections": {"A": net, "Y": output},
                                "source": None, "near": near}
            self.reused[net] += 1
            self.inverted[net] = output
        return self.inverted[net]

    # Database net that carries the function of a net of the new netlist
    def resolve(self, net, near):
        if net in self.memo:
            return self.memo[net]
        new = self.new
        if net in CONSTANTS:
            return self.tie(CONSTANTS[net], near)
        driver = new.driver.get(net)
        if driver is None:
            raise PlanError(f"net {net} of the new netlist has no driver")
        if driver[0] != "PORT" and new.kind(driver[0]) == "register" and driver[0] not in self.old.insts:
            self.create_register(driver[0])
            return self.memo[net]

        # Cut point: a database net of the same function or its complement
        value = self.new_signatures.net[net]
        candidates = self.by_hash.get(value)
        if candidates:
            chosen = self.choose(candidates, near, clock=False)
            self.reused[chosen] += 1
            self.memo[net] = chosen
            return chosen
        complement = self.new_signatures.complement[net]
        candidates = self.by_hash.get(complement)
        if candidates:
            chosen = self.choose(candidates, near)
            self.memo[net] = self.inverter_of(chosen, near)
            return self.memo[net]
        if driver[0] == "PORT":
            raise PlanError(f"input port {net} has no net in the database")

        # New logic: copy the driving cell
        inst = driver[0]
        kind = new.kind(inst)
        if kind != "logic":
            raise PlanError(f"net {net} of the new netlist comes from {kind} {inst}, which the database lacks")
        master = new.master(inst)
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in self.banned):
            raise PlanError(f"{inst} of the new netlist is a banned {master}")
        name = self.new_name("cell")
        position = self.hints.get(inst, near)
        record = {"name": name, "master": master, "connections": {}, "source": inst, "near": position}
        self.cells[name] = record
        cell = new.cell(inst)
        for pin in cell.outputs():
            output = new.pins_of[inst].get(pin)
            if output is not None:
                created = self.create_net()
                record["connections"][pin] = created
                self.memo[output] = created
        for pin in cell.inputs():
            source = new.pins_of[inst].get(pin)
            if source is None:
                raise PlanError(f"{inst}.{pin} of the new netlist is floating")
            record["connections"][pin] = self.resolve(source, position)
        return self.memo[net]

    # Median place of the database's cells in the module of a new register,
    # or in the nearest enclosing module that has cells: its place in the
    # first round of estimates, which had none for a new register, so that
    # the cut points of its cone were chosen without a place
    def module_centre(self, inst):
        scope = inst
        while "." in scope:
            scope = scope.rsplit(".", 1)[0]
            if scope not in self.module_centres:
                points = [point for name, point in self.locations.items()
                          if name.startswith(scope + ".") and name in self.old.insts]
                self.module_centres[scope] = None if not points else (
                    sorted(point[0] for point in points)[len(points) // 2],
                    sorted(point[1] for point in points)[len(points) // 2])
            if self.module_centres[scope] is not None:
                return self.module_centres[scope]
        return None

    def tie(self, value, near):
        key = ("tie", value)
        if key not in self.memo:
            name = self.new_name("tie")
            output = self.create_net()
            self.cells[name] = {"name": name, "master": TIE_MASTER, "connections": {"HI" if value else "LO": output},
                                "source": None, "near": near}
            self.memo[key] = output
        return self.memo[key]

    # New register, as its scan twin, named as in the new netlist
    def create_register(self, inst):
        new = self.new
        cell = new.cell(inst)
        master = scan_twin(new.master(inst), self.old.cells)
        position = self.hints.get(inst) or self.module_centre(inst)
        record = {"name": inst, "master": master, "source_master": new.master(inst), "connections": {},
                  "clock": None, "clock_nets": [], "near": position}
        self.registers[inst] = record
        for pin in cell.outputs():
            output = new.pins_of[inst].get(pin)
            if output is not None:
                created = self.create_net()
                record["connections"][pin] = created
                self.memo[output] = created
        for pin in cell.inputs():
            source = new.pins_of[inst].get(pin)
            if source is None:
                raise PlanError(f"{inst}.{pin} of the new netlist is floating")
            if pin == cell.ff.get("clocked_on"):
                record["clock"], record["clock_nets"] = self.clock_of(source)
                record["connections"][pin] = self.choose(record["clock_nets"], position, clock=True)
                self.reused[record["connections"][pin]] += 1
            else:
                record["connections"][pin] = self.resolve(source, position)

    def clock_of(self, net):
        value = self.new_signatures.net[net]
        ports = [bit for bit, way in self.new.ports.items() if way == "input" and self.new_signatures.net.get(bit) == value]
        candidates = [candidate for candidate in self.by_hash.get(value, []) if candidate.startswith(CLOCK_LEAF_PREFIX)]
        if not ports or not candidates:
            raise PlanError(f"clock net {net} of the new netlist matches no clock leaf of the database")
        return ports[0], sorted(candidates)

    def reconnect(self, inst, pin, new_net):
        old_net = self.old.pins_of[inst].get(pin)
        near = self.locations.get(inst)
        target = self.patch(old_net, new_net, near) or self.resolve(new_net, near)
        if target == old_net:
            return
        self.reconnections.append({"instance": inst, "pin": pin, "from": old_net, "to": target})


# Synthesis names a register after its RTL name and the kind of flop that it
# mapped (such as $_DFFE_PN0P_), and a change of the logic around a register
# can change that kind alone. A register of the new netlist whose name
# differs from one of the database only there takes the database's name, so
# that it is compared with that register instead of being taken as new.
REGISTER_KIND = re.compile(r"\$_[A-Z0-9_]+$")


def align_register_names(old, new):
    by_base = defaultdict(list)
    for name in old.insts:
        if old.cells.get(old.master(name)) and old.kind(name) == "register":
            by_base[REGISTER_KIND.sub("", name)].append(name)
    renames = {}
    for name in new.order:
        if name in old.insts or new.kind(name) != "register":
            continue
        base = REGISTER_KIND.sub("", name)
        candidates = [candidate for candidate in by_base.get(base, []) if candidate not in new.insts]
        if base != name and len(candidates) == 1:
            renames[name] = candidates[0]
    if renames:
        new.insts = {renames.get(name, name): value for name, value in new.insts.items()}
        new.order = [renames.get(name, name) for name in new.order]
        new.connect()
    for name, target in sorted(renames.items()):
        log(f"feco_plan: register {name} of the new netlist compared with {target} of the database")
    return renames


def is_inserted(key):
    return key.startswith("port:") and INSERTED_OUTPUTS.match(key[5:]) is not None


# The logic cells behind a net, each with its master and pins, and the
# registers, macros and ports where the cone starts, for comparing a cone
# between two netlists
def driver_cone(netlist, net):
    cone = set()
    pending, seen = [net], set()
    while pending:
        current = pending.pop()
        if current in seen or current in CONSTANTS:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None:
            cone.add(("undriven", current))
            continue
        if driver[0] == "PORT":
            cone.add(("port", current))
            continue
        name, pin = driver
        if netlist.kind(name) != "logic":
            cone.add((name, netlist.master(name), pin, current))
            continue
        cone.add((name, netlist.master(name), tuple(sorted(netlist.pins_of[name].items()))))
        cell = netlist.cell(name)
        pending += [net_in for pin, net_in in netlist.pins_of[name].items() if pin in cell.inputs()]
    return cone


def compare_endpoints(old, new, old_signatures, new_signatures):
    changed, added = [], []
    keys = {key for key in new_signatures.endpoint if not key.startswith("pin:") and not is_inserted(key)}
    for key in sorted(keys):
        if key not in old_signatures.endpoint:
            added.append(key)
        elif old_signatures.endpoint[key] != new_signatures.endpoint[key]:
            changed.append(key)
    missing = sorted(key for key in old_signatures.endpoint
                     if key not in keys and not key.startswith("pin:") and not is_inserted(key))
    if missing:
        raise PlanError(f"{len(missing)} endpoints of the database are not in the new netlist, such as {missing[:5]}")
    for key in added:
        if not key.startswith("reg:"):
            raise PlanError(f"new endpoint {key} is not a register")
    return changed, added


# Head of the repeater chain that ends in a port buffer: the buffer or
# inverter farthest up the chain behind which the chain keeps the polarity.
# A changed output is rewired there, where its value is formed, so that its
# new logic sits beside its inputs and the chain carries the result to the
# pin: the read data of the register slave runs 1.2 mm down to the south
# edge, and rewired at the port buffers, each new read bit crossed the core
# twice.
def repeater_head(netlist, inst):
    head, current, inverted = inst, inst, False
    while True:
        net = netlist.pins_of[current].get("A")
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "PORT":
            return head
        master = netlist.master(driver[0])
        if not (PLAIN_BUFFER.match(master) or PLAIN_INVERTER.match(master)):
            return head
        loads = [load for load in netlist.loads[net] if load[0] == "PORT" or netlist.kind(load[0]) != "physical"]
        if len(loads) != 1:
            return head
        current = driver[0]
        inverted ^= PLAIN_INVERTER.match(master) is not None
        if not inverted:
            head = current


# Pins of the database to rewire, each with the net of the new netlist whose
# function it must take
def endpoint_rewiring(old, new, changed, old_signatures, new_signatures):
    rewiring = []
    handled = set()
    for key in changed:
        scope, rest = key.split(":", 1)
        if scope == "reg":
            name = rest.rsplit("/", 1)[0]
            if name in handled:
                continue
            handled.add(name)
            old_cell, new_cell = old.cell(name), new.cell(name)
            extra = set(old_cell.inputs()) - set(new_cell.inputs()) - set(SCAN_PINS)
            lacking = set(new_cell.inputs()) - set(old_cell.inputs())
            if extra or lacking:
                raise PlanError(f"{name}: {old.master(name)} in the database and {new.master(name)} in the new "
                                f"netlist differ in pins {sorted(extra | lacking)}")
            for pin in new_cell.inputs():
                pin_key = f"pin:{name}/{pin}"
                if old_signatures.endpoint.get(pin_key) != new_signatures.endpoint.get(pin_key):
                    if pin == new_cell.ff.get("clocked_on"):
                        raise PlanError(f"{name}: the clock changed")
                    rewiring.append((name, pin, new.pins_of[name][pin]))
        elif scope == "port":
            driver = old.driver.get(rest)
            if driver is None or driver[0] == "PORT" or not PLAIN_BUFFER.match(old.master(driver[0])):
                raise PlanError(f"output {rest} has no port buffer in the database")
            rewiring.append((repeater_head(old, driver[0]), "A", rest))
        else:
            name, pin = rest.rsplit("/", 1)
            if re.search(r"\[\d+\]$", pin):
                raise PlanError(f"{key}: changed macro bus pins are not planned")
            rewiring.append((name, pin, new.pins_of[name][pin]))
    return rewiring


def plan_endpoints(planner, rewiring, added):
    for inst, pin, net in rewiring:
        planner.reconnect(inst, pin, net)
    for key in added:
        name = key.split(":", 1)[1].rsplit("/", 1)[0]
        if name not in planner.registers:
            planner.create_register(name)


# Nets of the new netlist behind a net, nearest first
def backward_cone(netlist, net, limit):
    cone, pending, seen = [], [net], {net}
    while pending and len(cone) < limit:
        current = pending.pop(0)
        cone.append(current)
        driver = netlist.driver.get(current)
        if driver is None or driver[0] == "PORT" or netlist.kind(driver[0]) != "logic":
            continue
        for pin in netlist.cell(driver[0]).inputs():
            source = netlist.pins_of[driver[0]].get(pin)
            if source is not None and source not in seen and source not in CONSTANTS:
                seen.add(source)
                pending.append(source)
    return cone


# Cells of the database left without loads once the plan is applied
def dead_cells(old, planner):
    loads = {}
    for net, entries in old.loads.items():
        loads[net] = sum(1 for inst, pin in entries if inst == "PORT" or old.kind(inst) != "physical")
    for change in planner.reconnections:
        loads[change["from"]] = loads.get(change["from"], 0) - 1
        if change["to"] in old.driver:
            loads[change["to"]] = loads.get(change["to"], 0) + 1
    for record in list(planner.cells.values()) + list(planner.registers.values()):
        for pin, net in record["connections"].items():
            if net in old.driver and net not in planner.nets:
                cell = old.cells[record["master"]]
                if cell.direction.get(pin) == "input":
                    loads[net] = loads.get(net, 0) + 1
    removed = set()
    pending = [change["from"] for change in planner.reconnections if loads.get(change["from"], 0) <= 0]
    while pending:
        net = pending.pop()
        driver = old.driver.get(net)
        if driver is None or driver[0] == "PORT" or driver[0] in removed:
            continue
        inst = driver[0]
        if old.kind(inst) != "logic":
            continue
        outputs = [old.pins_of[inst][pin] for pin in old.cell(inst).outputs() if pin in old.pins_of[inst]]
        if any(loads.get(output, 0) > 0 for output in outputs):
            continue
        removed.add(inst)
        for pin in old.cell(inst).inputs():
            source = old.pins_of[inst].get(pin)
            if source is not None and source not in CONSTANTS:
                loads[source] = loads.get(source, 0) - 1
                if loads[source] <= 0:
                    pending.append(source)

    # Antenna diodes on nets that lose their driver go with them
    dead_nets = set()
    for inst in removed:
        for pin in old.cell(inst).outputs():
            net = old.pins_of[inst].get(pin)
            if net is not None:
                dead_nets.add(net)
    diodes = set()
    for net in dead_nets:
        for inst, pin in old.loads.get(net, ()):
            if inst != "PORT" and old.kind(inst) == "physical":
                diodes.add(inst)
    return sorted(removed), sorted(diodes), sorted(dead_nets)


# Positions of the new cells: centroid of what each one connects, in rounds
def estimate_positions(planner):
    old, locations = planner.old, planner.locations
    records = list(planner.cells.values()) + list(planner.registers.values())
    users = defaultdict(list)
    for record in records:
        for net in record["connections"].values():
            users[net].append(record)
    rewired = defaultdict(list)
    for change in planner.reconnections:
        rewired[change["to"]].append(locations.get(change["instance"]))
    position = {record["name"]: record.get("near") for record in records}
    for _ in range(20):
        for record in records:
            points = []
            for net in record["connections"].values():
                if net in old.driver or net in old.loads:
                    for point in [planner.location_of_net(net)] + \
                            [locations.get(inst) for inst, pin in old.loads.get(net, ())[:8]]:
                        if point is not None:
                            points.append(point)
                points += rewired.get(net, [])
                for other in users[net]:
                    if other is not record and position.get(other["name"]) is not None:
                        points.append(position[other["name"]])
            points = [point for point in points if point is not None]
            if points:
                position[record["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    hints = {}
    for record in records:
        key = record.get("source") or record["name"]
        if key and position.get(record["name"]) is not None:
            hints[key] = position[record["name"]]
    return hints


def build_plan(old, new, old_signatures, new_signatures, locations, banned, added, rewiring, patches, cones):
    hints = {}
    for round_index in range(2):
        planner = Planner(old, new, old_signatures, new_signatures, locations, banned, hints)
        planner.patches, planner.cones = patches, cones
        plan_endpoints(planner, rewiring, added)
        hints = estimate_positions(planner)
    planner.hints = hints
    for record in list(planner.cells.values()) + list(planner.registers.values()):
        key = record.get("source") or record["name"]
        record["near"] = hints.get(key, record.get("near"))

    # Outputs of copied cells that nothing reads stay open
    used = set()
    for record in list(planner.cells.values()) + list(planner.registers.values()):
        cell = old.cells[record["master"]]
        used |= {net for pin, net in record["connections"].items() if cell.direction.get(pin) == "input"}
    used |= {change["to"] for change in planner.reconnections}
    for record in list(planner.cells.values()) + list(planner.registers.values()):
        cell = old.cells[record["master"]]
        for pin in [pin for pin in record["connections"] if cell.direction.get(pin) == "output"]:
            if record["connections"][pin] not in used:
                planner.nets.remove(record["connections"][pin])
                del record["connections"][pin]
    removed, diodes, dead_nets = dead_cells(old, planner)
    return planner, removed, diodes, dead_nets


# -----------------------------------------------------------------------------
#  Patched netlist
# -----------------------------------------------------------------------------

def escape(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name):
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


def net_text(net, netlist):
    if net in CONSTANTS:
        return net
    match = re.match(r"^(.*)\[(\d+)\]$", net)
    if match and match.group(1) in netlist.vectors:
        return f"{escape(match.group(1))}[{match.group(2)}]"
    return escape(net)


def apply_plan(old, plan):
    insts = {name: [master, {pin: list(bits) for pin, bits in pins.items()}] for name, (master, pins) in old.insts.items()}
    order = list(old.order)
    removed = set(plan["remove"]["cells"]) | set(plan["remove"]["diodes"])
    for change in plan["reconnections"]:
        inst, pin = change["instance"], change["pin"]
        if inst not in insts or inst in removed:
            raise PlanError(f"reconnection of {inst}.{pin}: no such instance")
        current = old.pins_of[inst].get(pin)
        if current != change["from"]:
            raise PlanError(f"reconnection of {inst}.{pin}: on {current}, the plan has {change['from']}")
        insts[inst][1][pin] = [change["to"]]
    for record in plan["cells"] + plan["registers"]:
        if record["name"] in insts:
            raise PlanError(f"new instance {record['name']} exists in the database")
        pins = {pin: [net] for pin, net in record["connections"].items()}
        if record in plan["registers"]:
            for pin in SCAN_PINS:
                pins.setdefault(pin, ["1'b0"])
        insts[record["name"]] = [record["master"], pins]
        order.append(record["name"])
    order = [name for name in order if name not in removed]
    return insts, order


def write_netlist(old, plan, path):
    insts, order = apply_plan(old, plan)
    nets = set()
    for name in order:
        for bits in insts[name][1].values():
            nets.update(bits)
    with open(path, "w") as out:
        out.write(f"module {old_module_name(old)} ({', '.join(escape(name) for name in old.port_names)});\n")
        for kind, name, bits in old.port_declarations:
            width = f" [{bits[0]}:{bits[1]}]" if bits else ""
            out.write(f" {kind}{width} {escape(name)};\n")
        scalar_ports = set(old.ports)
        for net in sorted(nets):
            match = re.match(r"^(.*)\[(\d+)\]$", net)
            if net in CONSTANTS or net in scalar_ports or (match and match.group(1) in old.vectors):
                continue
            out.write(f" wire {escape(net)};\n")
        for name in order:
            master, pins = insts[name]
            connections = []
            for pin, bits in pins.items():
                text = ", ".join(net_text(bit, old) for bit in bits)
                connections.append(f".{pin}({{{text}}})" if len(bits) > 1 else f".{pin}({text})")
            out.write(f" {master} {escape(name)} ({', '.join(connections)});\n")
        out.write("endmodule\n")


def old_module_name(netlist):
    with open(netlist.path) as source:
        for line in source:
            match = re.match(r"^\s*module\s+(\S+)", line)
            if match:
                return match.group(1)
    return "fsync"


# -----------------------------------------------------------------------------
#  Commands
# -----------------------------------------------------------------------------

def load_cells(arguments):
    cells = {}
    read_liberty(arguments.liberty, cells)
    read_liberty(arguments.sram_liberty, cells)
    return cells


def banned_patterns(arguments):
    patterns = list(arguments.banned or [])
    if not patterns:
        patterns = os.environ.get("DONT_USE_CELLS", "").split()
    return patterns


def log(message):
    print(message, flush=True)


def command_plan(arguments):
    start = time.time()
    cells = load_cells(arguments)
    banned = banned_patterns(arguments)
    old = Netlist(arguments.database, cells)
    new = Netlist(arguments.netlist, cells)
    log(f"feco_plan: database {len(old.insts)} instances, new netlist {len(new.insts)} instances")
    align_register_names(old, new)
    locations = read_locations(arguments.def_file)
    log(f"feco_plan: {len(locations)} placed instances and pins from {arguments.def_file}")

    old_simulator, new_simulator = Simulator(old), Simulator(new)
    for simulator in (old_simulator, new_simulator):
        if simulator.undriven or simulator.floating:
            log(f"feco_plan: {simulator.netlist.path}: {len(simulator.undriven)} undriven nets and "
                f"{len(simulator.floating)} floating inputs read as free inputs")
    old_signatures, new_signatures = simulate([old_simulator, new_simulator], arguments.seed, arguments.passes,
                                              arguments.width, [False, True])
    log(f"feco_plan: {old_signatures.patterns} patterns in {time.time() - start:.0f} s; "
        + ", ".join(f"{name} {count}" for name, count in sorted(old_signatures.statistics.items())))

    # Whole vectors of the rewired nets and their new cones, for patches
    changed, added = compare_endpoints(old, new, old_signatures, new_signatures)
    rewiring = endpoint_rewiring(old, new, changed, old_signatures, new_signatures)
    cones = {net: backward_cone(new, net, arguments.cone_limit) for inst, pin, net in rewiring}
    watch_old = {old.pins_of[inst].get(pin) for inst, pin, net in rewiring} - {None}
    watch_new = set().union(*cones.values()) if cones else set()
    vectors, mask = collect([old_simulator, new_simulator], arguments.seed, old_signatures, [watch_old, watch_new])
    log(f"feco_plan: {len(changed)} changed and {len(added)} new endpoints, {len(rewiring)} pins to rewire, "
        f"{len(watch_new)} nets of their new cones ({time.time() - start:.0f} s)")

    planner, removed, diodes, dead_nets = build_plan(old, new, old_signatures, new_signatures, locations, banned,
                                                     added, rewiring, (vectors, mask), cones)
    masters = [record["master"] for record in list(planner.cells.values()) + list(planner.registers.values())]
    bad = sorted({master for master in masters if any(fnmatch.fnmatchcase(master, p) for p in banned)})
    if bad:
        raise PlanError(f"the plan adds banned cells {bad}")

    dead_set = set(dead_nets)
    reused = sorted(net for net in planner.reused if net in old.driver)
    plan = {
        "database": os.path.abspath(arguments.database),
        "netlist": os.path.abspath(arguments.netlist),
        "patterns": old_signatures.patterns,
        "seed": arguments.seed,
        "endpoints": {"changed": changed, "new": added},
        "nets": sorted(planner.nets),
        "cells": [planner.cells[name] for name in sorted(planner.cells)],
        "registers": [planner.registers[name] for name in sorted(planner.registers)],
        "reconnections": planner.reconnections,
        "reused": [{"net": net, "loads": planner.reused[net]} for net in reused],
        "patches": planner.patched,
        "remove": {"cells": removed, "diodes": diodes, "nets": sorted(dead_set)},
    }
    plan["sizes"] = {
        "endpoints_changed": len(changed),
        "endpoints_new": len(added),
        "cells_added": len(plan["cells"]) + len(plan["registers"]),
        "logic_added": len(plan["cells"]),
        "registers_added": len(plan["registers"]),
        "cells_removed": len(removed),
        "diodes_removed": len(diodes),
        "nets_added": len(plan["nets"]),
        "nets_removed": len(dead_set),
        "reconnections": len(planner.reconnections),
        "cut_points_reused": len(reused),
        "patches": len(planner.patched),
    }
    with open(arguments.out, "w") as out:
        json.dump(plan, out, indent=1)
        out.write("\n")

    by_scope = defaultdict(int)
    for key in changed:
        by_scope[key.split(":")[0] + (":" + key.rsplit("/", 1)[1] if key.startswith("reg:") else "")] += 1
    log("feco_plan: changed endpoints " + ", ".join(f"{scope} {count}" for scope, count in sorted(by_scope.items())))
    for key in changed:
        log(f"  changed  {key}")
    by_master = defaultdict(int)
    for master in masters:
        by_master[master.replace("sky130_fd_sc_hd__", "")] += 1
    log("feco_plan: cells added by master " + " ".join(f"{master}:{count}" for master, count in sorted(by_master.items())))
    for name, value in plan["sizes"].items():
        log(f"feco_plan: {name:<20} {value:6d}")
    log(f"feco_plan: plan in {arguments.out} ({time.time() - start:.0f} s)")
    return 0


def command_check(arguments):
    start = time.time()
    cells = load_cells(arguments)
    banned = banned_patterns(arguments)
    with open(arguments.plan) as source:
        plan = json.load(source)
    old = Netlist(arguments.database, cells)
    write_netlist(old, plan, arguments.patched)
    patched = Netlist(arguments.patched, cells)
    new = Netlist(arguments.netlist, cells)
    align_register_names(old, new)
    log(f"feco_check: patched netlist {arguments.patched}, {len(patched.insts)} instances "
        f"({len(patched.insts) - len(old.insts):+d})")

    problems = []
    bad = sorted({master for master, pins in patched.insts.values() if any(fnmatch.fnmatchcase(master, p) for p in banned)})
    if bad:
        problems.append(f"banned cells {bad}")
    patched_simulator, new_simulator = Simulator(patched), Simulator(new)
    old_simulator = Simulator(old)
    if len(patched_simulator.undriven) > len(old_simulator.undriven) or patched_simulator.floating:
        problems.append(f"{len(patched_simulator.undriven)} undriven nets (database {len(old_simulator.undriven)}), "
                        f"{len(patched_simulator.floating)} floating logic inputs")
    signatures = simulate([patched_simulator, new_simulator], arguments.seed, arguments.passes, arguments.width,
                          [False, False])
    patched_keys = {key for key in signatures[0].endpoint if not key.startswith("pin:") and not is_inserted(key)}
    new_keys = {key for key in signatures[1].endpoint if not key.startswith("pin:") and not is_inserted(key)}
    # The scan insertion's outputs keep the database's cones
    inserted = sorted(bit for bit, way in old.ports.items() if way == "output" and is_inserted(f"port:{bit}"))
    if not inserted:
        problems.append(f"no output of the database matches {INSERTED_OUTPUTS.pattern}")
    kept = [bit for bit in inserted if bit in patched.ports and driver_cone(patched, bit) == driver_cone(old, bit)]
    if len(kept) != len(inserted):
        lost = sorted(set(inserted) - set(kept))
        problems.append(f"{len(lost)} scan insertion outputs lost the database's cone: {lost[:8]}")
    log(f"feco_check: {len(kept)} of {len(inserted)} scan insertion outputs keep the database's cone")
    only_patched, only_new = sorted(patched_keys - new_keys), sorted(new_keys - patched_keys)
    differ = sorted(key for key in patched_keys & new_keys if signatures[0].endpoint[key] != signatures[1].endpoint[key])
    if only_patched:
        problems.append(f"{len(only_patched)} endpoints only in the patched netlist: {only_patched[:5]}")
    if only_new:
        problems.append(f"{len(only_new)} endpoints only in the new netlist: {only_new[:5]}")
    if differ:
        problems.append(f"{len(differ)} endpoints differ: {differ[:10]}")
    log(f"feco_check: {len(patched_keys & new_keys)} endpoints compared over {signatures[0].patterns} patterns "
        f"(seed {arguments.seed}; " + ", ".join(f"{name} {count}" for name, count in sorted(signatures[0].statistics.items()))
        + f"), {len(differ)} differ "
        f"({time.time() - start:.0f} s)")
    if problems:
        for problem in problems:
            log(f"feco_check: {problem}")
        log("feco_check: FAIL")
        return 1
    log("feco_check: PASS, every endpoint of the patched netlist matches the new netlist")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("plan", "check"):
        command = commands.add_parser(name)
        command.add_argument("--database", default=os.path.join(PROJECT, "build", "eco", "final.v"),
                             help="netlist of the database (default build/eco/final.v)")
        command.add_argument("--netlist", default=os.path.join(PROJECT, "build", "feco", "synth", "fsync.v"),
                             help="new synthesized netlist (default build/feco/synth/fsync.v)")
        command.add_argument("--liberty", default=CELL_LIBERTY)
        command.add_argument("--sram-liberty", default=SRAM_LIBERTY)
        command.add_argument("--banned", nargs="*", help="cell patterns that no new cell may use "
                                                         "(default: DONT_USE_CELLS from the environment)")
        command.add_argument("--passes", type=int, default=8)
        command.add_argument("--width", type=int, default=16384, help="patterns a pass")
    plan = commands.choices["plan"]
    plan.add_argument("--def", dest="def_file", help="DEF of the database, for the cut points nearest to their loads")
    plan.add_argument("--out", required=True, help="plan (JSON)")
    plan.add_argument("--cone-limit", type=int, default=400, help="nets of a new cone that a patch may take")
    plan.add_argument("--seed", type=int, default=1)
    check = commands.choices["check"]
    check.add_argument("--plan", required=True)
    check.add_argument("--patched", required=True, help="patched netlist to write")
    check.add_argument("--seed", type=int, default=2)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    try:
        if arguments.command == "plan":
            return command_plan(arguments)
        return command_check(arguments)
    except (PlanError, OSError) as error:
        print(f"feco_{arguments.command}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
