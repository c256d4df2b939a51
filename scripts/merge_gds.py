#!/usr/bin/env python3
# =============================================================================
#  merge_gds.py : routed DEF and cell layouts into one GDS
# =============================================================================

"""Stream the routed DEF with KLayout and merge the cells' own layouts.

Views, folders and names come from flow/settings.tcl (read with tclsh), so the
environment of the layout flow applies (LAYOUT_DIR, LAYOUT_VIEWS, FLOW_HOME,
PDK_ROOT). Usage: merge_gds.py [--def FINAL.def] [--out FINAL.gds]
"""

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PROJECT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SETTINGS = os.path.join(PROJECT, "flow", "settings.tcl")
SETTING_NAMES = ["tech_lef", "cell_lef", "sram_lef", "klayout_tech", "cell_gds", "sram_gds",
                 "results_dir", "final_name", "top_module"]

# Routing layers whose pin shapes (datatype 16) also need drawn metal (20)
PIN_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def read_settings():
    """The named variables of the layout settings, as strings."""
    lines = [f"source {{{SETTINGS}}}"]
    lines += [f"puts \"{name}\\t${name}\"" for name in SETTING_NAMES]
    try:
        result = subprocess.run(["tclsh"], input="\n".join(lines) + "\n",
                                capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"merge_gds: tclsh failed: {error}")
    if result.returncode != 0:
        sys.exit(f"merge_gds: {SETTINGS} did not load: {result.stderr.strip()}")
    settings = dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)
    missing = [name for name in SETTING_NAMES if name not in settings]
    if missing:
        sys.exit(f"merge_gds: settings lack {', '.join(missing)}")
    return settings


def technology_copy(tech_file, lef_files, def_file):
    """Copy of the .lyt beside the DEF, its LEF list relative to the DEF's folder."""
    tree = ElementTree.parse(tech_file)
    lefdef = tree.getroot().find("reader-options/lefdef")
    if lefdef is None:
        sys.exit(f"merge_gds: {tech_file} has no LEF/DEF reader options")
    for old in lefdef.findall("lef-files"):
        lefdef.remove(old)
    def_folder = os.path.dirname(os.path.abspath(def_file))
    for lef in lef_files:
        entry = ElementTree.SubElement(lefdef, "lef-files")
        entry.text = os.path.relpath(os.path.abspath(lef), def_folder)

    # The layer properties file stays with the platform
    root = tree.getroot()
    base = root.find("base-path")
    if base is not None:
        base.text = os.path.dirname(os.path.abspath(tech_file))

    copy = os.path.join(def_folder, os.path.splitext(os.path.basename(def_file))[0] + ".lyt")
    tree.write(copy, encoding="utf-8", xml_declaration=True)
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--out")
    args = parser.parse_args()

    settings = read_settings()
    final = os.path.join(settings["results_dir"], settings["final_name"])
    args.def_file = args.def_file or final + ".def"
    args.out = args.out or final + ".gds"
    args.tech = settings["klayout_tech"]
    args.top = settings["top_module"]
    args.lef = [settings["tech_lef"], settings["cell_lef"], settings["sram_lef"]]
    args.gds = [settings["cell_gds"], settings["sram_gds"]]

    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: missing {path}")

    # Metal fill in the DEF would stream to layers the platform's map lacks
    with open(args.def_file) as source:
        for line in source:
            if line.startswith("FILLS "):
                sys.exit("merge_gds: the DEF has metal fill, which this merge does not map")

    technology = db.Technology()
    technology.load(technology_copy(args.tech, args.lef, args.def_file))
    options = technology.load_layout_options

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no cell {args.top}")

    # A DEF with vias but no via cells means the LEFs were not found
    via_cells = [cell for cell in layout.each_cell() if cell.name.startswith("VIA_")]
    if not via_cells:
        sys.exit("merge_gds: no via cells after reading the DEF; check the LEF paths")

    # Cell abstracts out, their layouts in
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(layout.cell(args.top))

    failures = 0
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if cell.is_empty():
            print(f"merge_gds: cell {cell.name} has no layout")
            failures += 1
        if cell.parent_cells() == 0:
            print(f"merge_gds: cell {cell.name} is placed nowhere")
            failures += 1
    if failures:
        sys.exit(f"merge_gds: {failures} faults, no GDS written")

    # The router ends wires at the block pins, which the DEF streams as pin
    # shapes only; drawn metal under them keeps the pins connected.
    copied = 0
    for layer_number in PIN_LAYERS.values():
        pin_layer = merged.find_layer(layer_number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing_layer = merged.layer(layer_number, DRAWING_DATATYPE)
        shapes = merged_top.shapes(pin_layer)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                merged_top.shapes(drawing_layer).insert(shape)
                copied += 1

    merged.write(args.out)
    instances = sum(1 for _ in merged_top.each_inst())
    print(f"merge_gds: {args.out}, top {args.top}, {instances} instances, "
          f"{len(via_cells)} via cells, {copied} pin shapes drawn")


if __name__ == "__main__":
    main()
