#!/usr/bin/env python3
# =============================================================================
# check_resets.py
# Reset-domain crossings of the RTL against written reasons
# =============================================================================
"""List every register that takes data, through logic, from a register that a
reset it lacks asserts asynchronously, and hold the list to a reasons file."""

import argparse
import collections
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile
import time

CELLS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_resets_cells.v")

BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}
PREFIX = {"$add", "$sub", "$mul", "$neg"}
COMBINATIONAL = BITWISE | PREFIX | {
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt",
    "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$mux", "$pmux", "$bmux", "$demux", "$bwmux", "$tribuf",
    "$concat", "$slice", "$lut", "$sop",
}
WITHOUT_OUTPUT = {
    "$check", "$print", "$assert", "$assume", "$cover", "$live", "$fair",
    "$scopeinfo", "$meminit", "$meminit_v2", "$memwr_v2",
}

# Ports of each register type: asynchronous controls, then data-side inputs
REGISTERS = {
    "$dff": ((), ("D",)),
    "$dffe": ((), ("D", "EN")),
    "$sdff": ((), ("D", "SRST")),
    "$sdffe": ((), ("D", "SRST", "EN")),
    "$sdffce": ((), ("D", "SRST", "EN")),
    "$dlatch": ((), ("D", "EN")),
    "$adff": (("ARST",), ("D",)),
    "$adffe": (("ARST",), ("D", "EN")),
    "$aldff": (("ALOAD",), ("D", "AD")),
    "$aldffe": (("ALOAD",), ("D", "AD", "EN")),
    "$dffsr": (("SET", "CLR"), ("D",)),
    "$dffsre": (("SET", "CLR"), ("D", "EN")),
    "$adlatch": (("ARST",), ("D", "EN")),
    "$dlatchsr": (("SET", "CLR"), ("D", "EN")),
}


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Elaboration
# -----------------------------------------------------------------------------

def elaborate(top, files, work):
    netlist = os.path.join(work, "resets.json")
    commands = [
        f"read_verilog -lib {CELLS}",
        f"read_slang --top {top} " + " ".join(files),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        f"write_json {netlist}",
    ]
    log = os.path.join(work, "resets_yosys.log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-p", "; ".join(commands)],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    except FileNotFoundError:
        raise CheckError("yosys is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError("yosys ran over 600 s")
    if result.returncode != 0:
        # The front end's diagnostics go to the log only, under -q
        try:
            with open(log) as source:
                lines = [line.rstrip() for line in source if re.search(r"error", line, re.IGNORECASE)]
        except OSError:
            lines = []
        lines = lines or result.stdout.strip().splitlines()
        raise CheckError(f"yosys failed with status {result.returncode}:\n" + "\n".join(lines[-15:]))
    with open(netlist) as source:
        design = json.load(source)
    if top not in design.get("modules", {}):
        raise CheckError(f"yosys wrote no module {top}")
    return design["modules"][top]


# -----------------------------------------------------------------------------
# Netlist model
# -----------------------------------------------------------------------------

def bus_name(name):
    name = name.lstrip("\\")
    if name.startswith("$driver$"):
        name = name[len("$driver$"):]
    return re.sub(r"(\[\d+\])+$", "", name)


class Netlist:
    def __init__(self, module, resets):
        self.cells = []
        self.driver = {}
        self.inputs = {}
        self.registers = []
        self.reads = collections.defaultdict(list)
        self.writes = collections.defaultdict(list)
        self.black_boxes = collections.Counter()
        self.leaf_index = {}
        self.leaf_list = []
        self.cone_memo = {}
        self.interned = {}
        self.empty = frozenset()

        public = {}
        for name, net in module["netnames"].items():
            if not net.get("hide_name"):
                for bit in net["bits"]:
                    if isinstance(bit, int):
                        public.setdefault(bit, name)

        for name, port in module["ports"].items():
            if port["direction"] == "input":
                self.inputs[name] = port["bits"]
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.driver[bit] = ("port", name, index)
        missing = [reset for reset in resets if reset not in self.inputs]
        if missing:
            raise CheckError(f"top level has no input port {', '.join(missing)}")

        for name, cell in module["cells"].items():
            kind = cell["type"]
            connections = cell["connections"]
            number = len(self.cells)
            self.cells.append((name, cell))
            if kind in REGISTERS:
                controls, inputs = REGISTERS[kind]
                control_bits = [bit for port in controls for bit in connections[port] if isinstance(bit, int)]
                label = name
                if name.startswith("$") and not name.startswith("$driver$"):
                    label = public.get(connections["Q"][0], "")
                if not label:
                    raise CheckError(f"register cell {name} ({kind}) has no readable name")
                self.registers.append({
                    "cell": number, "name": bus_name(label), "controls": control_bits,
                    "inputs": inputs, "reset": bool(control_bits),
                })
                for index, bit in enumerate(connections["Q"]):
                    self.driver[bit] = ("register", len(self.registers) - 1, index)
            elif kind == "$memrd_v2":
                if cell["parameters"]["CLK_ENABLE"].strip("0") != "":
                    raise CheckError(f"clocked memory read port {name} is not handled")
                memory = bus_name(cell["parameters"]["MEMID"])
                self.reads[memory].append(number)
                for index, bit in enumerate(connections["DATA"]):
                    self.driver[bit] = ("read", number, index)
            elif kind == "$memwr_v2":
                self.writes[bus_name(cell["parameters"]["MEMID"])].append(number)
            elif kind in WITHOUT_OUTPUT:
                pass
            elif kind in COMBINATIONAL:
                for port, direction in cell["port_directions"].items():
                    if direction == "output":
                        for index, bit in enumerate(connections[port]):
                            self.driver[bit] = ("logic", number, port, index)
            elif not kind.startswith("$"):
                self.black_boxes[kind] += 1
                for port, direction in cell["port_directions"].items():
                    if direction != "input":
                        for bit in connections[port]:
                            if isinstance(bit, int):
                                self.driver[bit] = ("macro", number)
            else:
                raise CheckError(f"cell {name} of type {kind} is not handled")

        if not self.registers:
            raise CheckError("the design has no register")

        # Word width of each memory, the narrowest of its ports
        self.words = {}
        for memory, ports in list(self.reads.items()) + list(self.writes.items()):
            for number in ports:
                width = len(self.cells[number][1]["connections"]["DATA"])
                self.words[memory] = min(self.words.get(memory, width), width)

    # Leaves of a cone: a register with a reset, a register bit or memory
    # column without one (traced through later), or an input port
    def leaf(self, key):
        number = self.leaf_index.get(key)
        if number is None:
            number = len(self.leaf_list)
            self.leaf_index[key] = number
            self.leaf_list.append(key)
        return number

    def logic_inputs(self, number, port, index):
        name, cell = self.cells[number]
        kind = cell["type"]
        connections = cell["connections"]
        width = len(connections[port])
        a = connections.get("A", [])
        b = connections.get("B", [])

        if kind in BITWISE and len(a) == width and (not b or len(b) == width):
            return [a[index]] + ([b[index]] if b else [])
        if kind in PREFIX:
            return a[:min(index + 1, len(a))] + b[:min(index + 1, len(b))]
        if kind in ("$mux", "$bwmux") and len(a) == width:
            select = connections["S"]
            return [a[index], b[index]] + ([select[index]] if kind == "$bwmux" else select)
        if kind == "$pmux":
            return [a[index]] + b[index::width] + connections["S"]
        if kind == "$bmux":
            return a[index::width] + connections["S"]
        if kind == "$demux":
            return [a[index % len(a)]] + connections["S"]
        if kind == "$tribuf":
            return [a[index]] + connections["EN"]
        return [bit for inport, direction in cell["port_directions"].items()
                if direction == "input" for bit in connections[inport]]

    def step(self, bit):
        """Inputs of a net bit's driver, and the leaves it ends at."""
        source = self.driver.get(bit)
        if source is None:
            return None, [self.leaf(("undriven",))]
        kind = source[0]
        if kind == "port":
            return None, [self.leaf(("port", source[1]))]
        if kind == "macro":
            return None, []
        if kind == "register":
            register = self.registers[source[1]]
            if register["reset"]:
                return None, [self.leaf(("register", source[1]))]
            return None, [self.leaf(("through", source[1], source[2]))]
        if kind == "read":
            name, cell = self.cells[source[1]]
            connections = cell["connections"]
            memory = bus_name(cell["parameters"]["MEMID"])
            column = source[2] % self.words[memory]
            return connections["ADDR"] + connections["EN"], [self.leaf(("memory", memory, column))]
        return self.logic_inputs(*source[1:]), []

    def cone(self, bit):
        if not isinstance(bit, int):
            return self.empty
        memo = self.cone_memo
        if bit in memo:
            return memo[bit]
        active = set()
        stack = [(bit, None)]
        while stack:
            current, inputs = stack.pop()
            if current in memo:
                continue
            if inputs is None:
                if current in active:
                    raise CheckError(f"combinational loop through {self.bit_name(current)}")
                inputs, leaves = self.step(current)
                if inputs is None:
                    memo[current] = self.intern(frozenset(leaves))
                    continue
                inputs = [input_bit for input_bit in inputs if isinstance(input_bit, int)]
                active.add(current)
                stack.append((current, (inputs, leaves)))
                stack.extend((input_bit, None) for input_bit in inputs if input_bit not in memo)
            else:
                active.discard(current)
                inputs, leaves = inputs
                result = set(leaves)
                for input_bit in inputs:
                    result |= memo[input_bit]
                memo[current] = self.intern(frozenset(result))
        return memo[bit]

    def cone_of(self, bits):
        result = set()
        for bit in bits:
            result |= self.cone(bit)
        return result

    def intern(self, value):
        return self.interned.setdefault(value, value)

    def bit_name(self, bit):
        source = self.driver.get(bit)
        if source and source[0] == "logic":
            return f"the output of cell {self.cells[source[1]][0]}"
        return f"net bit {bit}"

    def register_inputs(self, number, index=None):
        register = self.registers[number]
        connections = self.cells[register["cell"]][1]["connections"]
        bits = []
        for port in register["inputs"]:
            port_bits = connections[port]
            if index is not None and port in ("D", "AD") and len(port_bits) > 1:
                bits.append(port_bits[index])
            else:
                bits.extend(port_bits)
        return bits

    def memory_inputs(self, memory, column):
        bits = []
        word = self.words[memory]
        for number in self.writes.get(memory, []):
            connections = self.cells[number][1]["connections"]
            bits += connections["DATA"][column::word] + connections["EN"][column::word] + connections["ADDR"]
        return bits


# -----------------------------------------------------------------------------
# Reset sets
# -----------------------------------------------------------------------------

RESET_LOGIC = {"$buf", "$pos", "$and", "$logic_and", "$mux"}


def check_reset_logic(netlist, resets):
    """Reset nets must be active-low ANDs, buffers and multiplexers, so that
    the union of the resets reaching a control is exactly its set."""
    seen = set()
    for register in netlist.registers:
        name, cell = netlist.cells[register["cell"]]
        for parameter in ("ARST_POLARITY", "ALOAD_POLARITY", "SET_POLARITY", "CLR_POLARITY"):
            if cell["parameters"].get(parameter, "0").strip("0") != "":
                raise CheckError(f"{register['name']} has an active-high asynchronous control, which is not handled")
        stack = list(register["controls"])
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            source = netlist.driver.get(bit)
            if not source or source[0] != "logic":
                continue
            kind = netlist.cells[source[1]][1]["type"]
            if kind not in RESET_LOGIC:
                raise CheckError(f"reset net of {register['name']} passes a {kind} cell, which is not handled")
            connections = netlist.cells[source[1]][1]["connections"]
            if kind == "$mux":
                for leaf in netlist.cone_of(connections["S"]):
                    key = netlist.leaf_list[leaf]
                    if key[0] == "register" or (key[0] == "port" and key[1] in resets):
                        raise CheckError(f"a reset selects the reset multiplexer of {register['name']}, "
                                         "which is not handled")
                stack.extend(connections["A"] + connections["B"])
            else:
                stack.extend(netlist.logic_inputs(*source[1:]))


def reset_sets(netlist, resets):
    """Primary resets whose assertion asserts each register's reset input."""
    check_reset_logic(netlist, resets)
    sets = {}
    other_ports = set()

    def resolve(start):
        stack = [start]
        pending = set()
        while stack:
            number = stack[-1]
            if number in sets:
                stack.pop()
                continue
            leaves = netlist.cone_of(netlist.registers[number]["controls"])
            needed = []
            found = set()
            clocked = False
            for leaf in leaves:
                key = netlist.leaf_list[leaf]
                if key[0] == "port":
                    if key[1] in resets:
                        found.add(key[1])
                    else:
                        other_ports.add(key[1])
                elif key[0] == "register":
                    clocked = True
                    if key[1] in sets:
                        found |= sets[key[1]]
                    else:
                        needed.append(key[1])
                elif key[0] in ("through", "memory"):
                    clocked = True
            if needed:
                if number in pending:
                    raise CheckError(f"the reset of {netlist.registers[number]['name']} depends on itself")
                pending.add(number)
                stack.extend(needed)
                continue
            # A control driven by registers alone asserts with their clock
            # and keeps the empty set; one driven by other pins is unknown
            if not found and not clocked:
                raise CheckError(f"the asynchronous control of {netlist.registers[number]['name']} "
                                 f"reaches no reset port ({', '.join(resets)}) and no register")
            pending.discard(number)
            sets[number] = frozenset(found)
            stack.pop()

    for number, register in enumerate(netlist.registers):
        if register["reset"]:
            resolve(number)
        else:
            sets[number] = frozenset()
    return sets, other_ports


# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

def crossings(netlist, sets, resets):
    everything = frozenset(resets)
    destinations = [number for number in range(len(netlist.registers))
                    if sets[number] and sets[number] != everything]
    cones = {number: netlist.cone_of(netlist.register_inputs(number)) for number in destinations}

    # A register whose reset asserts with a clock is traced through, as one
    # without a reset is
    def source_set(leaf):
        key = netlist.leaf_list[leaf]
        if key[0] == "register" and sets[key[1]]:
            return sets[key[1]]
        if key[0] == "port" and key[1] in resets:
            return frozenset([key[1]])
        return None

    def is_plain(leaf):
        key = netlist.leaf_list[leaf]
        return key[0] in ("through", "memory") or (key[0] == "register" and not sets[key[1]])

    # Registers and memories without a reset, as a graph of their own
    graph = {}
    reverse = collections.defaultdict(list)
    pending = [leaf for cone in cones.values() for leaf in cone if is_plain(leaf)]
    while pending:
        leaf = pending.pop()
        if leaf in graph:
            continue
        key = netlist.leaf_list[leaf]
        if key[0] == "through":
            name = netlist.registers[key[1]]["name"]
            cone = netlist.cone_of(netlist.register_inputs(key[1], key[2]))
        elif key[0] == "register":
            name = netlist.registers[key[1]]["name"]
            cone = netlist.cone_of(netlist.register_inputs(key[1]))
        else:
            name = key[1]
            cone = netlist.cone_of(netlist.memory_inputs(key[1], key[2]))
        plain = [other for other in cone if is_plain(other)]
        graph[leaf] = (name, plain, [other for other in cone if source_set(other) is not None])
        for other in plain:
            reverse[other].append(leaf)
            pending.append(other)

    # Plain nodes that lead to a source outside each target's resets
    leads = {}
    for target in {sets[number] for number in destinations}:
        marked = {leaf for leaf, (name, plain, sources) in graph.items()
                  if any(not source_set(source) <= target for source in sources)}
        queue = list(marked)
        while queue:
            for other in reverse[queue.pop()]:
                if other not in marked:
                    marked.add(other)
                    queue.append(other)
        leads[target] = marked

    found = set()
    for number in destinations:
        register = netlist.registers[number]
        target = sets[number]
        marked = leads[target]
        queue = collections.deque((leaf, ()) for leaf in cones[number])
        visited = set()
        while queue:
            leaf, via = queue.popleft()
            source = source_set(leaf)
            if source is not None:
                if not source <= target:
                    key = netlist.leaf_list[leaf]
                    name = netlist.registers[key[1]]["name"] if key[0] == "register" else key[1]
                    found.add((register["name"], target, name, source, via))
            elif leaf in marked and leaf not in visited:
                visited.add(leaf)
                name, plain, sources = graph[leaf]
                step = via if via and via[-1] == name else via + (name,)
                queue.extend((other, step) for other in plain + sources)
    return found


# -----------------------------------------------------------------------------
# Reasons
# -----------------------------------------------------------------------------

def read_reasons(path):
    reasons = []
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise CheckError(str(error))
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 3)
        if len(fields) < 4 or not fields[3].endswith("."):
            raise CheckError(f"{path}:{number}: expected DESTINATION SOURCE THROUGH and a written reason "
                             f"ending in a period, got: {text}")
        reasons.append({"line": number, "destination": fields[0], "source": fields[1],
                        "through": fields[2], "reason": fields[3], "matched": 0})
    return reasons


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split(","))


def match(reason, destination, source, via):
    through = ">".join(via) if via else "-"
    return (matches(destination, reason["destination"]) and matches(source, reason["source"])
            and matches(through, reason["through"]))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def show(resets):
    return "{" + ",".join(sorted(resets)) + "}"


def run(arguments):
    resets = [name for name in arguments.resets.split(",") if name]
    missing = [path for path in arguments.files + [arguments.reasons, CELLS] if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing file {', '.join(missing)}")
    reasons = read_reasons(arguments.reasons)
    print(f"check_resets: top {arguments.top}, {len(arguments.files)} RTL files, resets {', '.join(resets)}")
    print(f"check_resets: {len(reasons)} reasons in {arguments.reasons}")

    # Elaboration
    started = time.monotonic()
    with tempfile.TemporaryDirectory(prefix="check_resets.") as temporary:
        work = arguments.work or temporary
        os.makedirs(work, exist_ok=True)
        module = elaborate(arguments.top, arguments.files, work)
    kept = f", netlist and log in {arguments.work}" if arguments.work else ""
    print(f"check_resets: elaborated in {time.monotonic() - started:.0f} s{kept}")

    # Reset sets
    netlist = Netlist(module, resets)
    sets, other_ports = reset_sets(netlist, resets)
    registers = collections.defaultdict(set)
    flops = collections.Counter()
    for number, register in enumerate(netlist.registers):
        registers[sets[number]].add(register["name"])
        flops[sets[number]] += len(netlist.cells[register["cell"]][1]["connections"]["Q"])
    for reset in resets:
        if not any(reset in key for key in registers):
            raise CheckError(f"{reset} asserts no register")
    boxes = ", ".join(f"{name} x{count}" for name, count in sorted(netlist.black_boxes.items())) or "none"
    print(f"check_resets: {sum(flops.values())} flops, {len(netlist.reads)} RTL memories, black boxes {boxes}")
    print()
    print(f"  {'Asserted by':<20} {'Registers':>9} {'Flops':>7}")
    for key in sorted(registers, key=lambda key: (len(key), sorted(key))):
        print(f"  {show(key) if key else 'none':<20} {len(registers[key]):>9} {flops[key]:>7}")
    if other_ports:
        print(f"  The reset nets also reach {', '.join(sorted(other_ports))}, which asserts none.")
    print()

    # Crossings
    found = crossings(netlist, sets, resets)
    if not found:
        raise CheckError("no crossing found, though both domains meet in handshakes; the elaboration is suspect")
    rows = []
    unexplained = 0
    for destination, target, source, source_set, via in sorted(
            found, key=lambda key: (key[0], key[2], key[4], sorted(key[1]), sorted(key[3]))):
        reason = next((reason for reason in reasons if match(reason, destination, source, via)), None)
        if reason:
            reason["matched"] += 1
            verdict = f"line {reason['line']}"
        else:
            unexplained += 1
            verdict = "NONE"
        rows.append((destination, show(target), source, show(source_set), ">".join(via) or "-", verdict))
    headings = ("Destination", "Resets", "Source", "Resets", "Through", "Reason")
    widths = [max(len(row[index]) for row in rows + [headings]) for index in range(len(headings))]
    for row in [headings] + rows:
        print("  " + "  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
    print()
    print(f"check_resets: {len(rows)} crossings into {len(set(row[0] for row in rows))} registers, "
          f"{len(rows) - unexplained} with a reason, {unexplained} without")
    if ("undriven",) in netlist.leaf_index:
        print("check_resets: undriven nets reach the traced logic and were taken as constants")

    stale = [reason for reason in reasons if not reason["matched"]]
    for reason in stale:
        print(f"check_resets: stale reason, line {reason['line']} matches no crossing: "
              f"{reason['destination']} {reason['source']} {reason['through']}")
    print(f"check_resets: finished in {time.monotonic() - started:.0f} s")
    if unexplained or stale:
        print(f"check_resets: FAIL, crossings without a reason: {unexplained}, stale reasons: {len(stale)}")
        return 1
    print(f"check_resets: PASS, all {len(rows)} crossings have a reason")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reasons", required=True, help="reasons file")
    parser.add_argument("--resets", default="rst_n,hresetn", help="primary reset ports, comma separated")
    parser.add_argument("--work", help="folder for the netlist and the log (default: a new temporary folder)")
    parser.add_argument("files", nargs="+", help="RTL files")
    arguments = parser.parse_args()
    try:
        status = run(arguments)
    except CheckError as error:
        print(f"check_resets: ERROR, {error}")
        status = 2
    sys.exit(status)


main()
