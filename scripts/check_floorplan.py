#!/usr/bin/env python3
# =============================================================================
#  check_floorplan.py : floorplan, placement, routing and scan rules of the layout
# =============================================================================

import argparse
import bisect
import fnmatch
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

PROJECT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SETTINGS = os.path.join(PROJECT, "flow", "settings.tcl")
PIN_ORDER = os.path.join(PROJECT, "flow", "pin_order.cfg")

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__e?df")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_")
CLOCK_PASS = re.compile(r"^sky130_fd_sc_hd__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(clk)?(buf|dlygate|dlymetal|clkdlybuf)")
# bufinv is an inverter, whatever its name says; repair uses it on scan paths
INVERTER = re.compile(r"^sky130_fd_sc_hd__(clkinv|clkinvlp|inv|bufinv)_")
TOLERANCE = 0.0005

# DEF orientation to OpenROAD's name
ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180", "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
#  Settings
# -----------------------------------------------------------------------------

SETTING_NAMES = [
    "results_dir", "views_dir", "tech_lef", "cell_lef", "sram_lef", "sram_master",
    "core_margin_x", "core_margin_y", "column_count", "column_pitch", "macro_rows",
    "macro_grid_pitch", "macro_grid_offset", "macro_halo", "row_min_width", "pin_layers",
    "tap_master", "tap_distance", "scan_chains", "scan_enable_port", "scan_mode_port",
    "scan_in_port", "scan_out_port", "signal_layers", "clock_layers",
    "utilization_target", "utilization_tolerance", "utilization_routed_limit",
    "channel_density_limit", "tap_reach",
    "sync_first_stage_names", "filler_cells",
]


def read_settings():
    # The flow's own settings file, read by a Tcl interpreter
    script = "source {%s}\n" % SETTINGS + "".join(
        'puts "%s\\t[regsub -all {\\s+} [set %s] { }]"\n' % (name, name) for name in SETTING_NAMES)
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"settings: tclsh failed: {error}")
    if result.returncode != 0:
        raise CheckError(f"settings: {SETTINGS} did not load: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    missing = [name for name in SETTING_NAMES if name not in settings]
    if missing:
        raise CheckError(f"settings: missing {', '.join(missing)}")
    return settings


def tcl_list(text):
    # Plain Tcl lists of words and braced groups
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
            elif depth == 0:
                items.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
                word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def read_pin_order(path):
    order = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if len(words) < 4:
                raise CheckError(f"pin order: line {number} is not edge, anchor, pitch, pins")
            pins = []
            for name in words[3:]:
                bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", name)
                if bus:
                    first, last = int(bus.group(2)), int(bus.group(3))
                    step = 1 if first <= last else -1
                    pins += [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
                else:
                    pins.append(name)
            order.append((words[0], pins))
    return order


# -----------------------------------------------------------------------------
#  LEF and DEF
# -----------------------------------------------------------------------------

class Library:
    def __init__(self):
        self.size = {}
        self.kind = {}
        self.direction = defaultdict(dict)
        self.routing_layers = []
        self.site_height = {}
        self.vias = {}

    def read(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"missing LEF {path}")
        macro = pin = layer = site = via = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if via:
                    if words[0] == "LAYER":
                        self.vias[via].add(words[1])
                    elif words[:2] == ["END", via]:
                        via = None
                    continue
                if words[0] == "VIA" and macro is None and len(words) >= 2:
                    via = words[1]
                    self.vias[via] = set()
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    self.site_height[site] = float(words[3])
                    site = None
                elif words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif layer and words[:2] == ["TYPE", "ROUTING"]:
                    self.routing_layers.append(layer)
                elif words[0] == "MACRO":
                    macro = words[1]
                    layer = None
                elif macro and words[0] == "CLASS" and pin is None:
                    self.kind[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    self.direction[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None


# Keywords that open a piece of wiring in a net, and options within one
ROUTE_STARTS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"}
ROUTE_OPTIONS = {"TAPER": 0, "TAPERRULE": 1, "STYLE": 1, "MASK": 1}
VIA_ORIENTATIONS = set(ORIENTATIONS)


class Design:
    def __init__(self, path, library=None):
        if not os.path.isfile(path):
            raise CheckError(f"missing DEF {path}")
        self.path = path
        self.library = library
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_use = {}
        self.vias = {}
        self.special_nets = {}
        self.wire_layers = defaultdict(set)
        self.via_names = defaultdict(set)
        self.pin_text = {}
        self._read()
        self.pin_net = {}
        for net, connections in self.nets.items():
            for connection in connections:
                self.pin_net[connection] = net
        self.routed = any(self.wire_layers.get(net) for net in self.nets)

    def _statements(self, lines):
        statement = []
        for line in lines:
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []
        if statement:
            raise CheckError(f"{self.path}: statement without ';': {' '.join(statement)[:120]}")

    def _read(self):
        # Sections are read whole; a file cut short, or a section whose count
        # disagrees with its entries, is refused rather than checked in part.
        with open(self.path) as source:
            lines = source.read().splitlines()
        section = None
        declared = {}
        body = []
        ended = False
        for line in lines:
            stripped = line.strip()
            head = stripped.split(" ", 1)[0] if stripped else ""
            if section is None:
                if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
                    section, body = head, []
                    count = re.match(rf"^{head} (\d+) ;$", stripped)
                    if not count:
                        raise CheckError(f"{self.path}: unreadable section head '{stripped}'")
                    declared[head] = int(count.group(1))
                elif head == "UNITS":
                    self.units = float(stripped.split()[3])
                elif head == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                    self.die = [value / self.units for value in numbers[:4]]
                elif head == "ROW":
                    words = stripped.split()
                    self.rows.append({
                        "site": words[2], "x": float(words[3]) / self.units, "y": float(words[4]) / self.units,
                        "orient": words[5], "count": int(words[7]), "step": float(words[11]) / self.units})
                elif stripped == "END DESIGN":
                    ended = True
                continue
            if stripped == f"END {section}":
                found = getattr(self, f"_read_{section.lower()}")(self._statements(body))
                if found != declared[section]:
                    raise CheckError(f"{self.path}: {section} declares {declared[section]} entries, holds {found}")
                section = None
                continue
            body.append(line)
        if section is not None or not ended:
            raise CheckError(f"{self.path}: cut short ({'in ' + section if section else 'no END DESIGN'})")
        if self.die is None:
            raise CheckError(f"{self.path}: no DIEAREA")
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in declared:
                raise CheckError(f"{self.path}: no {name} section")

    def _unreadable(self, section, text):
        raise CheckError(f"{self.path}: unreadable {section} entry: {text[:160]}")

    def _read_components(self, statements):
        count = 0
        for text in statements:
            match = re.match(r"- (\S+) (\S+)", text)
            if not match:
                self._unreadable("COMPONENTS", text)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            self.components[match.group(1)] = {
                "master": match.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
            }
            count += 1
        return count

    def _read_pins(self, statements):
        count = 0
        for text in statements:
            match = re.match(r"- (\S+) \+ NET (\S+)", text)
            if not match:
                self._unreadable("PINS", text)
            direction = re.search(r"\+ DIRECTION (\S+)", text)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            self.pins[match.group(1)] = {
                "net": match.group(2),
                "direction": direction.group(1) if direction else None,
                "special": "+ SPECIAL" in text,
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(1)) / self.units if place else None,
                "y": int(place.group(2)) / self.units if place else None,
            }
            self.pin_text[match.group(1)] = " ".join(text.split())
            count += 1
        return count

    def _read_vias(self, statements):
        count = 0
        for text in statements:
            match = re.match(r"- (\S+) ", text)
            if not match:
                self._unreadable("VIAS", text)
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
            if layers:
                self.vias[match.group(1)] = set(layers.groups())
            else:
                shapes = re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text)
                if not shapes:
                    self._unreadable("VIAS", text)
                self.vias[match.group(1)] = set(shapes)
            count += 1
        return count

    def via_layers(self, name):
        layers = self.vias.get(name)
        if layers is None and self.library is not None:
            layers = self.library.vias.get(name)
        if layers is None:
            raise CheckError(f"{self.path}: via {name} is defined neither in the DEF nor in a LEF")
        return layers

    def _read_wiring(self, net, words, special):
        """Layers of the wires, patches and vias of one net's routing."""
        index = 0
        layer = None
        previous = None
        while index < len(words):
            word = words[index]
            if word in ROUTE_STARTS or (special and word == "SHIELD"):
                index += 2 if word == "SHIELD" else 1
                layer = words[index]
                previous = None
                index += 1
                if special:
                    index += 1
                continue
            if word == "+":
                option = words[index + 1]
                if special and option in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                elif special and option in ("RECT", "POLYGON"):
                    self.wire_layers[net].add(words[index + 2])
                    index += 3
                    while index < len(words) and words[index] == "(":
                        index = words.index(")", index) + 1
                elif option in ROUTE_STARTS or (special and option == "SHIELD"):
                    index += 1
                else:
                    index += 2
                    while index < len(words) and words[index] != "+":
                        index += 1
                continue
            if word == "(":
                close = words.index(")", index)
                if previous is not None:
                    self.wire_layers[net].add(layer)
                previous = words[index + 1:close]
                index = close + 1
                continue
            if word == "RECT":
                self.wire_layers[net].add(layer)
                index = words.index(")", index) + 1
                continue
            if word == "VIRTUAL":
                close = words.index(")", index)
                previous = words[index + 2:close]
                index = close + 1
                continue
            if word in ROUTE_OPTIONS:
                index += 1 + ROUTE_OPTIONS[word]
                continue
            if layer is None:
                raise CheckError(f"{self.path}: net {net}: '{word}' before any routing layer")
            via = self.via_layers(word)
            self.via_names[net].add(word)
            index += 1
            if index < len(words) and words[index] in VIA_ORIENTATIONS:
                index += 1
            if self.library is not None:
                metals = [name for name in self.library.routing_layers if name in via and name != layer]
                if metals:
                    layer = metals[0]

    def _read_nets(self, statements):
        count = 0
        for text in statements:
            match = re.match(r"- (\S+)", text)
            if not match:
                self._unreadable("NETS", text)
            name = match.group(1)
            head = text.split(" + ", 1)[0]
            self.nets[name] = [(inst, pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            use = re.search(r"\+ USE (\S+)", text)
            self.net_use[name] = use.group(1) if use else "SIGNAL"
            route = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", text)
            if route:
                words = text[route.start() + 2:].rstrip(" ;").split()
                try:
                    self._read_wiring(name, words, special=False)
                except (IndexError, ValueError):
                    self._unreadable("NETS", text)
            count += 1
        return count

    def _read_specialnets(self, statements):
        count = 0
        for text in statements:
            match = re.match(r"- (\S+)", text)
            if not match:
                self._unreadable("SPECIALNETS", text)
            name = match.group(1)
            use = re.search(r"\+ USE (\S+)", text)
            self.special_nets[name] = use.group(1) if use else "SIGNAL"
            route = re.search(r"\+ (ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON) ", text)
            if route:
                words = text[route.start():].rstrip(" ;").split()
                try:
                    self._read_wiring(name, words, special=True)
                except (IndexError, ValueError):
                    self._unreadable("SPECIALNETS", text)
            count += 1
        return count

    def net_of(self, inst, pin):
        return self.pin_net.get((inst, pin))


# -----------------------------------------------------------------------------
#  Geometry functions
# -----------------------------------------------------------------------------

def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def cell_box(component, library):
    width, height = library.size[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def is_macro(component, library):
    return library.kind.get(component["master"], "").startswith("BLOCK")


def on_grid(value, pitch, offset=0.0):
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) * pitch < TOLERANCE


# -----------------------------------------------------------------------------
#  Checks
# -----------------------------------------------------------------------------

# Each item's word in the closing lines, which CI matches against the
# pending keys of its steps (check-floorplan-density and the like)
ITEMS = {
    "macros":          "macros",
    "floorplan kept":  "kept",
    "utilization":     "utilization",
    "keep-outs":       "keepouts",
    "taps":            "taps",
    "pin sides":       "pins",
    "routing layers":  "layers",
    "scan chains":     "chains",
    "channel density": "density",
}

# Exit status 3 when items fail and 2 when the check could not run. A crash
# of Python itself exits 1, which is neither.
ITEMS_FAILED = 3
NOT_RUN = 2


class Report:
    def __init__(self, quiet=False):
        self.judged = []
        self.failures = []
        self.quiet = quiet

    def item(self, name, passed, detail, problems=()):
        if name not in ITEMS:
            raise CheckError(f"item '{name}' has no word for CI")
        self.judged.append(name)
        if not passed:
            self.failures.append(name)
        if self.quiet:
            return
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        for problem in list(problems)[:10]:
            print(f"      {problem}")
        if len(problems) > 10:
            print(f"      ... and {len(problems) - 10} more")


def macro_layout(settings):
    """Macros of the plan: row letter, column, instance, orientation, box."""
    rows = tcl_list(settings["macro_rows"])
    if len(rows) % 3:
        raise CheckError("settings: macro_rows is not row, orientation, instances")
    plan = []
    for index in range(0, len(rows), 3):
        row, orient, names = rows[index], rows[index + 1], tcl_list(rows[index + 2])
        for column, name in enumerate(names):
            if name != "-":
                plan.append((row, column, name, orient))
    return plan


def find_component(design, path):
    pattern = re.compile("^" + re.escape(path).replace("/", "[./]") + "$")
    direct = design.components.get(path)
    if direct:
        return path
    for name in design.components:
        if pattern.match(name.replace("\\", "")):
            return name
    return None


def check_macros(design, library, settings, report):
    problems = []
    pitch = float(settings["column_pitch"])
    core_x0 = design.die[0] + float(settings["core_margin_x"])
    grid = float(settings["macro_grid_pitch"])
    grid_offset = float(settings["macro_grid_offset"])
    plan = macro_layout(settings)
    seen = set()
    row_bottoms = {}
    boxes = []
    for row, column, name, orient in plan:
        found = find_component(design, name)
        if not found:
            problems.append(f"{name}: not in the layout")
            continue
        seen.add(found)
        component = design.components[found]
        box = cell_box(component, library)
        boxes.append((row, column, found, box))
        if component["status"] not in ("FIXED", "FIRM", "PLACED"):
            problems.append(f"{name}: not placed")
        if ORIENTATIONS.get(component["orient"]) != orient:
            problems.append(f"{name}: orientation {ORIENTATIONS.get(component['orient'], component['orient'])}, "
                            f"the settings have {orient}")
        expected_x = core_x0 + column * pitch
        if abs(box[0] - expected_x) > TOLERANCE:
            problems.append(f"{name}: x {box[0]:.3f}, column {column} is at {expected_x:.3f}")
        if not on_grid(box[3], grid, grid_offset):
            problems.append(f"{name}: top edge {box[3]:.3f} is not {grid_offset} um above a multiple of {grid} um")
        row_bottoms.setdefault(row, set()).add(round(box[1], 3))
    for row, bottoms in row_bottoms.items():
        if len(bottoms) > 1:
            problems.append(f"row {row}: macros at different heights {sorted(bottoms)}")
    order = tcl_list(settings["macro_rows"])[0::3]
    heights = [min(row_bottoms.get(row, {0})) for row in order]
    if heights != sorted(heights):
        problems.append(f"macro rows are not south to north in the order {' '.join(order)}")
    for name, component in design.components.items():
        if is_macro(component, library) and name not in seen:
            problems.append(f"{name}: a macro that the settings do not name")
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            if overlap(boxes[first][3], boxes[second][3]) > 0:
                problems.append(f"{boxes[first][2]} overlaps {boxes[second][2]}")
    report.item("macros", not problems,
                f"{len(boxes)} macros in {len(row_bottoms)} rows, orientation, columns and 6.9 um grid", problems)
    return boxes


def check_kept(design, floorplan, library, report):
    """Macros and signal pins where the floorplan put them."""
    problems = []
    macros = {name: component for name, component in floorplan.components.items() if is_macro(component, library)}
    for name, before in macros.items():
        after = design.components.get(name)
        if after is None:
            problems.append(f"{name}: in the floorplan, not in the layout")
            continue
        for key in ("master", "status", "x", "y", "orient"):
            if after[key] != before[key]:
                problems.append(f"{name}: {key} {after[key]}, the floorplan has {before[key]}")
    for name, component in design.components.items():
        if is_macro(component, library) and name not in macros:
            problems.append(f"{name}: a macro that the floorplan does not hold")
    signals = [name for name, pin in floorplan.pins.items() if not pin["special"]]
    for name in signals:
        if name not in design.pin_text:
            problems.append(f"pin {name}: in the floorplan, not in the layout")
        elif design.pin_text[name] != floorplan.pin_text[name]:
            problems.append(f"pin {name}: moved or changed since the floorplan")
    for name, pin in design.pins.items():
        if not pin["special"] and name not in floorplan.pins:
            problems.append(f"pin {name}: not in the floorplan")
    report.item("floorplan kept", not problems,
                f"{len(macros)} macros (place, orientation, status) and {len(signals)} signal pins "
                f"as in {os.path.basename(floorplan.path)}", problems)


def core_box(design, settings):
    margin_x, margin_y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
    die = design.die
    return (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)


def halo_boxes(boxes, settings, core):
    halo_x, halo_y = (float(value) for value in settings["macro_halo"].split())
    result = []
    for _, _, name, box in boxes:
        grown = (max(box[0] - halo_x, core[0]), max(box[1] - halo_y, core[1]),
                 min(box[2] + halo_x, core[2]), min(box[3] + halo_y, core[3]))
        result.append((name, grown))
    return result


def std_cells(design, library):
    for name, component in design.components.items():
        if component["master"] not in library.size:
            raise CheckError(f"{name}: master {component['master']} is in no LEF")
        if not is_macro(component, library):
            yield name, component


def check_keepouts(design, library, settings, boxes, report):
    core = core_box(design, settings)
    halos = halo_boxes(boxes, settings, core)
    problems = []
    unplaced = []
    for name, component in std_cells(design, library):
        if component["x"] is None:
            unplaced.append(name)
            continue
        box = cell_box(component, library)
        if box[0] < core[0] - TOLERANCE or box[1] < core[1] - TOLERANCE or \
                box[2] > core[2] + TOLERANCE or box[3] > core[3] + TOLERANCE:
            problems.append(f"{name}: outside the core")
        for macro, halo in halos:
            if overlap(box, halo) > 1e-6:
                problems.append(f"{name} ({component['master']}): in the halo of {macro}")
                break
    problems = [f"{name}: not placed" for name in unplaced] + problems
    report.item("keep-outs", not problems,
                f"no cell within the halo ({settings['macro_halo'].replace(' ', ' x ')} um) of a macro, or outside the core", problems)


def fillers(settings):
    return set(tcl_list(settings["filler_cells"]))


def check_utilization(design, library, settings, boxes, report):
    core = core_box(design, settings)
    halos = halo_boxes(boxes, settings, core)
    free = (core[2] - core[0]) * (core[3] - core[1]) - sum(
        (box[2] - box[0]) * (box[3] - box[1]) for _, box in halos)
    fill = fillers(settings)
    area = 0.0
    filled = 0
    for _, component in std_cells(design, library):
        if component["master"] in fill:
            filled += 1
            continue
        width, height = library.size[component["master"]]
        area += width * height
    utilization = area / free
    target = float(settings["utilization_target"])
    tolerance = float(settings["utilization_tolerance"])
    ceiling = float(settings["utilization_routed_limit"])
    if design.routed:
        passed = utilization <= ceiling + 1e-9
        bar = f"at most {100 * ceiling:.0f}% after routing (target {100 * target:.0f}% at placement)"
    else:
        passed = abs(utilization - target) <= tolerance + 1e-9
        bar = f"target {100 * target:.0f}% +/- {100 * tolerance:.0f}"
    report.item("utilization", passed,
                f"{100 * utilization:.1f}% ({area:,.0f} um2 of cells and taps over {free:,.0f} um2 of core "
                f"outside macros and halos{f', {filled:,} fill cells left out' if filled else ''}), {bar}")
    return utilization


def channel_boxes(design, settings, boxes):
    """Channels between macro rows, and gaps and free slots within a row."""
    core = core_box(design, settings)
    gap_width = float(settings["column_pitch"]) * 0.5
    rows = defaultdict(list)
    for row, column, name, box in boxes:
        rows[row].append(box)
    bands = sorted((min(box[1] for box in members), max(box[3] for box in members), row, sorted(members))
                   for row, members in rows.items())
    names = ["south", "central", "north", "score", "top"]
    result = []
    lower = core[1]
    for index, (bottom, top, row, members) in enumerate(bands):
        result.append((names[index] if index < len(names) else f"channel {index}", (core[0], lower, core[2], bottom)))
        west = core[0]
        for box in members + [(core[2], bottom, core[2], top)]:
            if box[0] - west > TOLERANCE:
                kind = "gap" if box[0] - west < gap_width else "slot"
                result.append((f"row {row} {kind} {west:.0f}", (west, bottom, box[0], top)))
            west = box[2]
        lower = top
    result.append((names[len(bands)] if len(bands) < len(names) else "top", (core[0], lower, core[2], core[3])))
    return result


def row_area(design, library, box):
    total = 0.0
    for row in design.rows:
        height = library.site_height[row["site"]]
        row_box = (row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + height)
        total += overlap(row_box, box)
    return total


def channel_density(design, library, settings, boxes):
    """Cell and tap area over row area in each channel box, fill left out."""
    channels = channel_boxes(design, settings, boxes)
    fill = fillers(settings)
    areas = defaultdict(float)
    for _, component in std_cells(design, library):
        if component["x"] is None or component["master"] in fill:
            continue
        box = cell_box(component, library)
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for label, channel in channels:
            if channel[0] <= centre_x < channel[2] and channel[1] <= centre_y < channel[3]:
                areas[label] += (box[2] - box[0]) * (box[3] - box[1])
                break
    result = []
    for label, channel in channels:
        rows = row_area(design, library, channel)
        if rows > 0:
            result.append((label, channel[3] - channel[1], rows, areas[label] / rows))
    return result


def check_density(design, library, settings, boxes, report, routed=None):
    """The specification's limit holds at the first global placement; the
    routed layout's density in the same boxes is shown beside it."""
    limit = float(settings["channel_density_limit"])
    placed = channel_density(design, library, settings, boxes)
    after = {}
    if routed:
        after = {label: density for label, _, _, density in channel_density(*routed)}
    problems = [f"{label}: {100 * density:.1f}% over {100 * limit:.0f}%"
                for label, _, _, density in placed if density > limit + 1e-9]
    report.item("channel density", not problems,
                f"cells and taps over row area per box at global placement, limit {100 * limit:.0f}%", problems)
    if after:
        print(f"      {'':58}global   routed")
    for label, height, rows, density in placed:
        line = f"{label:<14} {height:7.2f} um high  {rows:11,.0f} um2 of rows  {100 * density:5.1f}%"
        if label in after:
            line += f"   {100 * after[label]:5.1f}%"
        print(f"      {line}")


def check_pins(design, settings, report):
    layers = dict(zip(*[iter(tcl_list(settings["pin_layers"]))] * 2))
    die = design.die
    problems = []
    listed = set()
    for edge, pins in read_pin_order(PIN_ORDER):
        previous = None
        for name in pins:
            listed.add(name)
            pin = design.pins.get(name)
            if pin is None:
                problems.append(f"{name}: in the pin order but not in the layout")
                continue
            if pin["x"] is None:
                problems.append(f"{name}: not placed")
                continue
            side = {"west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2]),
                    "south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3])}
            if min(side.values()) > 1.0 or min(side, key=side.get) != edge:
                problems.append(f"{name}: on the {min(side, key=side.get)} edge, the order has {edge}")
            if pin["layer"] != layers[edge]:
                problems.append(f"{name}: on {pin['layer']}, the {edge} edge uses {layers[edge]}")
            along = pin["x"] if edge in ("south", "north") else pin["y"]
            if previous is not None and along <= previous:
                problems.append(f"{name}: out of order along the {edge} edge")
            previous = along
    for name, pin in design.pins.items():
        if not pin["special"] and name not in listed:
            problems.append(f"{name}: a port that the pin order does not list")
    signals = sum(1 for pin in design.pins.values() if not pin["special"])
    report.item("pin sides", not problems, f"{signals} signal pins on their edges, layers and order", problems)


def check_layers(design, library, settings, report):
    signal = settings["signal_layers"].split("-")
    clock = settings["clock_layers"].split("-")
    order = library.routing_layers
    problems = []
    for low, high in (signal, clock):
        if low not in order or high not in order:
            problems.append(f"layer range {low}-{high} names an unknown layer")
    allowed = set(order[order.index("met1"):order.index("met4") + 1])
    if signal[1] not in allowed or clock[1] not in allowed:
        problems.append(f"settings allow {signal[1]} and {clock[1]}, signals stop at met4")
    for name, pin in design.pins.items():
        if not pin["special"] and pin["layer"] not in allowed:
            problems.append(f"pin {name} on {pin['layer']}")

    # Signal wires and patches on met1 to met4; vias may land on li1, where
    # the cells' pins are, and reach no higher than met4
    via_allowed = set(order[:order.index("met4") + 1])
    supply_uses = ("POWER", "GROUND")
    signal_nets = [net for net, use in design.net_use.items() if use not in supply_uses]
    signal_nets += [net for net, use in design.special_nets.items() if use not in supply_uses]
    wired = 0
    for net in signal_nets:
        layers = design.wire_layers.get(net, set())
        wired += bool(layers)
        if design.routed and not layers and not design.via_names.get(net) and len(design.nets.get(net, ())) > 1:
            problems.append(f"net {net} joins {len(design.nets[net])} pins and has no wire")
        high = layers - allowed
        if high:
            problems.append(f"net {net} has wires on {', '.join(sorted(high))}")
        for via in sorted(design.via_names.get(net, ())):
            metals = design.via_layers(via) & set(order)
            if metals - via_allowed:
                problems.append(f"net {net} has via {via} to {', '.join(sorted(metals - via_allowed))}")

    # met5 carries the supplies alone
    supply_layers = set()
    for net, use in list(design.net_use.items()) + list(design.special_nets.items()):
        if use in supply_uses:
            supply_layers |= design.wire_layers.get(net, set())
    detail = f"signals on met1 to met4 (settings {'-'.join(signal)})"
    if design.routed:
        detail += (f"; {wired:,} of {len(signal_nets):,} signal nets wired, "
                   f"supplies on {', '.join(name for name in order if name in supply_layers) or 'none'}")
    report.item("routing layers", not problems, detail, problems)


def tap_spacing(points, low, high):
    """Largest distance from a point of [low, high] to the nearest tap."""
    if not points:
        return math.inf
    worst = 0.0
    candidates = [low, high]
    start = bisect.bisect_left(points, low)
    end = bisect.bisect_right(points, high)
    for index in range(max(start, 1), min(end + 1, len(points))):
        candidates.append((points[index - 1] + points[index]) / 2)
    for value in candidates:
        if value < low or value > high:
            continue
        index = bisect.bisect_left(points, value)
        nearest = min(abs(points[position] - value) for position in (index - 1, index) if 0 <= position < len(points))
        worst = max(worst, nearest)
    return worst


def check_taps(design, library, settings, report):
    reach = float(settings["tap_reach"])
    tap = settings["tap_master"]
    taps = defaultdict(list)
    for component in design.components.values():
        if component["master"] == tap and component["x"] is not None:
            box = cell_box(component, library)
            taps[round(box[1], 3)].append((box[0] + box[2]) / 2)
    for points in taps.values():
        points.sort()
    problems = []
    worst = 0.0
    for name, component in std_cells(design, library):
        if component["master"] == tap or component["x"] is None:
            continue
        box = cell_box(component, library)
        y = round(box[1], 3)
        height = box[3] - box[1]
        for neighbour in (round(y - height, 3), round(y + height, 3)):
            points = sorted(taps.get(y, []) + taps.get(neighbour, []))
            distance = tap_spacing(points, box[0], box[2])
            worst = max(worst, distance)
            if distance > reach:
                problems.append(f"{name}: {distance:.1f} um from a tap on the well it shares with row y={neighbour}")
                break
    report.item("taps", not problems, f"every cell within {reach:.0f} um of a tap on both wells "
                f"(worst {worst:.1f} um)", problems)


# -----------------------------------------------------------------------------
#  Scan
# -----------------------------------------------------------------------------

def driver(design, library, net):
    for inst, pin in design.nets.get(net, []):
        if inst == "PIN":
            if design.pins[pin]["direction"] == "INPUT":
                return ("PIN", pin)
        elif library.direction[design.components[inst]["master"]].get(pin) == "OUTPUT":
            return (inst, pin)
    return None


def loads(design, library, net):
    result = []
    for inst, pin in design.nets.get(net, []):
        if inst == "PIN":
            if design.pins[pin]["direction"] == "OUTPUT":
                result.append(("PIN", pin))
        elif library.direction[design.components[inst]["master"]].get(pin) == "INPUT":
            result.append((inst, pin))
    return result


def clock_port(design, library, inst):
    net = design.net_of(inst, "CLK")
    for _ in range(64):
        if net is None:
            return None
        source = driver(design, library, net)
        if source is None:
            return None
        if source[0] == "PIN":
            return source[1]
        master = design.components[source[0]]["master"]
        if CLOCK_GATE.match(master):
            net = design.net_of(source[0], "CLK")
        elif CLOCK_PASS.match(master):
            net = design.net_of(source[0], "A")
        else:
            return None
    return None


def repeater(design, library, inst):
    """Input and output pin of a buffer or inverter, whether it inverts; None for other cells."""
    master = design.components[inst]["master"]
    inverts = bool(INVERTER.match(master))
    if not inverts and not BUFFER.match(master):
        return None
    pins = library.direction[master]
    inputs = [pin for pin, way in pins.items() if way == "INPUT"]
    outputs = [pin for pin, way in pins.items() if way == "OUTPUT"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    return inputs[0], outputs[0], inverts


def through_buffers(design, library, net):
    """Port that drives a net through buffers and inverters, and whether the
    path inverts; None where logic or nothing drives it."""
    inverted = False
    for _ in range(64):
        source = driver(design, library, net)
        if source is None:
            return None
        if source[0] == "PIN":
            return source[1], inverted
        stage = repeater(design, library, source[0])
        if stage is None:
            return None
        net = design.net_of(source[0], stage[0])
        inverted ^= stage[2]
    return None


def reached(design, library, net):
    """Loads of a net seen through any buffers and inverters that repair put
    on it, each with whether the path to it inverts."""
    result = []
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for inst, pin in loads(design, library, current):
            stage = repeater(design, library, inst) if inst != "PIN" else None
            if stage:
                pending.append((design.net_of(inst, stage[1]), inverted ^ stage[2]))
            else:
                result.append((inst, pin, inverted))
    return result


def read_chain_file(path):
    chains = {}
    current = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                if len(words) != 6 or not words[1].isdigit() or not words[3].isdigit():
                    raise CheckError(f"{path}, line {number}: not 'chain INDEX CLOCK LENGTH SCAN_IN SCAN_OUT'")
                current = int(words[1])
                chains[current] = {"clock": words[2], "length": int(words[3]), "order": []}
            elif current is None or len(words) != 1:
                raise CheckError(f"{path}, line {number}: not one instance of a chain")
            else:
                chains[current]["order"].append(words[0])
    return chains


def check_scan(design, library, settings, chain_file, report):
    problems = []
    plain = [name for name, component in design.components.items()
             if PLAIN_FLOP.match(component["master"]) and not SCAN_FLOP.match(component["master"])]
    problems += [f"{name}: plain flop {design.components[name]['master']}" for name in plain]
    flops = {name for name, component in design.components.items() if SCAN_FLOP.match(component["master"])}
    clocks = {name: clock_port(design, library, name) for name in flops}
    problems += [f"{name}: clock traces to no port" for name, clock in clocks.items() if clock is None]

    plan = tcl_list(settings["scan_chains"])
    expected = {}
    for clock, indices in zip(plan[0::2], plan[1::2]):
        for index in tcl_list(indices):
            expected[int(index)] = clock
    scan_in, scan_out = settings["scan_in_port"], settings["scan_out_port"]
    enable, mode = settings["scan_enable_port"], settings["scan_mode_port"]
    chains = {}
    on_chain = defaultdict(list)
    for index, clock in sorted(expected.items()):
        port = f"{scan_in}[{index}]"
        if port not in design.pins:
            problems.append(f"chain {index}: no port {port}")
            continue
        net = design.pins[port]["net"]
        order = []
        tail_gate = None
        while True:
            targets = reached(design, library, net)
            steps = [(inst, inverted) for inst, pin, inverted in targets
                     if inst != "PIN" and pin == "SCD" and inst in flops]
            if len(steps) > 1:
                problems.append(f"chain {index}: net {net} feeds {len(steps)} scan inputs")
                break
            if not steps:
                for inst, pin, inverted in targets:
                    if inst != "PIN" and inst not in flops and not inverted and \
                            re.match(r"^sky130_fd_sc_hd__and2_", design.components[inst]["master"]) and \
                            ("PIN", f"{scan_out}[{index}]", False) in reached(design, library, design.net_of(inst, "X")):
                        tail_gate = inst
                break
            inst, inverted = steps[0]
            if inverted:
                problems.append(f"chain {index}: the path into {inst} SCD inverts")
            if inst in on_chain:
                problems.append(f"chain {index}: {inst} is reached twice")
                break
            on_chain[inst].append(index)
            order.append(inst)
            net = design.net_of(inst, "Q")
            if net is None:
                break
        chains[index] = order
        if not order:
            problems.append(f"chain {index}: {port} reaches no scan flop")
            continue
        domains = {clocks.get(inst) for inst in order}
        if domains != {clock}:
            problems.append(f"chain {index}: clocks {sorted(str(d) for d in domains)}, the settings have {clock} only")
        out_port = f"{scan_out}[{index}]"
        gate_ok = False
        if tail_gate:
            pins = library.direction[design.components[tail_gate]["master"]]
            gate_net = next((design.net_of(tail_gate, pin) for pin, way in pins.items() if way == "OUTPUT"), None)
            inputs = {through_buffers(design, library, design.net_of(tail_gate, pin))
                      for pin, way in pins.items() if way == "INPUT" and design.net_of(tail_gate, pin)}
            gate_ok = (re.match(r"^sky130_fd_sc_hd__and2_", design.components[tail_gate]["master"])
                       and gate_net is not None
                       and ("PIN", out_port, False) in reached(design, library, gate_net)
                       and (mode, False) in inputs)
        if not gate_ok:
            problems.append(f"chain {index}: the tail does not reach {out_port} through an AND with {mode}")
        tail = order[-1]
        data = design.net_of(tail, "D")
        source = driver(design, library, data) if data else None
        for _ in range(64):
            stage = repeater(design, library, source[0]) if source and source[0] != "PIN" else None
            if stage is None:
                break
            net_in = design.net_of(source[0], stage[0])
            source = driver(design, library, net_in) if net_in else None
        first_stage = any(fnmatch.fnmatchcase(tail, pattern) for pattern in tcl_list(settings["sync_first_stage_names"]))
        if source and source[0] != "PIN":
            source_master = design.components[source[0]]["master"]
            if (source[0] in clocks and clocks[source[0]] != clocks[tail]) or source_master.endswith("conb_1"):
                first_stage = True
        if first_stage:
            problems.append(f"chain {index}: ends on {tail}, a synchronizer's first stage")

    missing = sorted(flops - set(on_chain))
    problems += [f"{name}: on no chain" for name in missing]
    lengths = {index: len(order) for index, order in chains.items()}

    # Balance among the chains of each clock
    by_clock = defaultdict(list)
    for index, clock in expected.items():
        if index in lengths:
            by_clock[clock].append(lengths[index])
    for clock, values in by_clock.items():
        if max(values) - min(values) > 1:
            problems.append(f"chains on {clock} differ by {max(values) - min(values)} flops")

    # Scan enable reaches every scan pin through buffers
    sce_problems = []
    for name in flops:
        net = design.net_of(name, "SCE")
        if net is None or through_buffers(design, library, net) != (enable, False):
            sce_problems.append(f"{name}: SCE is not driven from {enable} through buffers and inverter pairs")
    problems += sce_problems
    enable_fanout = max((len(loads(design, library, net)) for net, connections in design.nets.items()
                         if any(pin == "SCE" for _, pin in connections)), default=0)

    # The file that the scan shift simulation reads
    if chain_file:
        if not os.path.isfile(chain_file):
            problems.append(f"missing chain file {chain_file}")
        else:
            listed = read_chain_file(chain_file)
            for index, order in chains.items():
                entry = listed.get(index)
                if entry is None or entry["order"] != order or entry["length"] != len(order):
                    problems.append(f"chain {index}: {chain_file} differs from the layout")

    detail = (f"{len(chains)} chains, lengths " + " ".join(f"{index}:{lengths.get(index, 0)}" for index in sorted(expected))
              + f"; {len(flops) - len(missing)} of {len(flops)} scan flops chained; SCE fanout at most {enable_fanout}")
    report.item("scan chains", not problems, detail, problems)


# -----------------------------------------------------------------------------
#  Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the floorplan, placement, routing and scan of the layout")
    parser.add_argument("--def", dest="placed",
                        help="placed or routed DEF (default: results folder, 7_detail_place.def)")
    parser.add_argument("--global-def", help="DEF after global placement (default: 5_global_place.def)")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan (default: 1_floorplan.def)")
    parser.add_argument("--chains", help="chain order file (default: results folder, scan_chains.txt)")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings()
        results = settings["results_dir"]
        placed_path = args.placed or os.path.join(results, "7_detail_place.def")
        global_path = args.global_def or os.path.join(results, "5_global_place.def")
        floorplan_path = args.floorplan_def or os.path.join(results, "1_floorplan.def")
        chain_path = args.chains or os.path.join(results, "scan_chains.txt")

        library = Library()
        for name in ("tech_lef", "cell_lef", "sram_lef"):
            library.read(settings[name])

        print(f"layout:           {placed_path}")
        print(f"global placement: {global_path}")
        print(f"floorplan:        {floorplan_path}")
        design = Design(placed_path, library)
        print(f"die {design.die[2] - design.die[0]:.2f} x {design.die[3] - design.die[1]:.2f} um, "
              f"{len(design.components)} instances, {'routed' if design.routed else 'not routed'}")

        boxes = check_macros(design, library, settings, report)
        check_kept(design, Design(floorplan_path, library), library, report)
        check_utilization(design, library, settings, boxes, report)
        check_keepouts(design, library, settings, boxes, report)
        check_taps(design, library, settings, report)
        check_pins(design, settings, report)
        check_layers(design, library, settings, report)
        check_scan(design, library, settings, chain_path, report)

        # The channel boxes come from the macros at global placement
        early = Design(global_path, library)
        early_report = Report(quiet=True)
        early_boxes = check_macros(early, library, settings, early_report)
        if early_report.failures:
            raise CheckError(f"{global_path}: the macros break the settings, so the channel boxes are unknown")
        routed = (design, library, settings, boxes) if design.routed else None
        check_density(early, library, settings, early_boxes, report, routed)

        missing = [name for name in ITEMS if name not in report.judged]
        if missing:
            raise CheckError(f"items not judged: {', '.join(missing)}")
    except CheckError as error:
        print(f"check_floorplan: could not run: {error}")
        return NOT_RUN
    except Exception as error:
        print(f"check_floorplan: could not run: {type(error).__name__}: {error}")
        return NOT_RUN

    if report.failures:
        for name in report.failures:
            print(f"check_floorplan: failed {ITEMS[name]}")
        print(f"check_floorplan: FAIL, {len(report.failures)} of {len(ITEMS)} items failed")
        return ITEMS_FAILED
    print(f"check_floorplan: PASS, {len(ITEMS)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
