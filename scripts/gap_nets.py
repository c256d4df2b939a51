"""Count the routed nets that cross each column gap and channel of the macro grid.

Run in OpenROAD's Python:

    openroad -python -exit scripts/gap_nets.py -- --def build/phys/final.def \
        --lef TECH.lef --lef CELLS.lef --lef SRAM.lef

A gap is the space between two macros of one row. A net counts for a gap
when one of its routed met2 or met4 segments runs upright across the gap's
mid-height between the two macros' edges. A channel is the space between
two rows of macros, or between a row and the die's edge; a net counts for
a channel at a column when one of its met1 or met3 segments runs across
the column's middle within the channel. Supply nets are left out.
"""

import argparse
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

UPRIGHT_LAYERS = ("met2", "met4")
LEVEL_LAYERS = ("met1", "met3")


def parse_arguments():
    argv = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF, technology first")
    return parser.parse_args(argv)


def macro_rows(block, dbu):
    """Macro boxes in microns, grouped by their lower edge."""
    rows = defaultdict(list)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            rows[box.yMin()].append((box.xMin() / dbu, box.xMax() / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not rows:
        sys.exit("gap_nets: no macro in the layout")
    return [sorted(boxes) for _, boxes in sorted(rows.items())]


def gap_probes(rows):
    """(row index, gap index, x0, x1, y) for each pair of neighbouring macros."""
    probes = []
    for row_index, boxes in enumerate(rows):
        for gap_index, (left, right) in enumerate(zip(boxes, boxes[1:])):
            probes.append((row_index, gap_index, left[1], right[0], (left[2] + left[3]) / 2))
    return probes


def channel_probes(rows, die_top):
    """(channel index, column index, y0, y1, x) for each channel and column."""
    edges = [0.0] + [y for boxes in rows for y in (boxes[0][2], boxes[0][3])] + [die_top]
    columns = [(box[0] + box[1]) / 2 for box in rows[0]]
    probes = []
    for channel_index in range(len(rows) + 1):
        y0, y1 = edges[2 * channel_index], edges[2 * channel_index + 1]
        for column_index, x in enumerate(columns):
            probes.append((channel_index, column_index, y0, y1, x))
    return probes


def count_crossings(block, dbu, probes, channels):
    found = {probe[:2]: {layer: set() for layer in UPRIGHT_LAYERS} for probe in probes}
    across = {probe[:2]: {layer: set() for layer in LEVEL_LAYERS} for probe in channels}
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder.begin(wire)
        previous = None
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                             odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                previous = None
            elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()
                layer = decoder.getLayer().getName()
                x, y = point[0] / dbu, point[1] / dbu
                if previous is not None and layer in UPRIGHT_LAYERS and x == previous[0]:
                    low, high = sorted((y, previous[1]))
                    for row_index, gap_index, x0, x1, y_mid in probes:
                        if x0 <= x <= x1 and low <= y_mid <= high:
                            found[(row_index, gap_index)][layer].add(net.getName())
                if previous is not None and layer in LEVEL_LAYERS and y == previous[1]:
                    low, high = sorted((x, previous[0]))
                    for channel_index, column_index, y0, y1, x_mid in channels:
                        if y0 <= y <= y1 and low <= x_mid <= high:
                            across[(channel_index, column_index)][layer].add(net.getName())
                previous = (x, y)
            operation = decoder.next()
    return found, across


def print_table(heads, probes, counts, layer_names):
    """One line for each probe: its place, the nets and the nets by layer."""
    print(f"{heads[0]:<22} {heads[1]:<7} {heads[2]:<10} {heads[3]:<10} nets  "
          + "  ".join(layer_names))
    for first, second, low, high, _ in probes:
        layers = counts[(first, second)]
        total = len(set().union(*layers.values()))
        by_layer = " ".join(f"{len(layers[name]):5d}" for name in layer_names)
        print(f"{first:<22d} {second:<7d} {low:<10.2f} {high:<10.2f} {total:5d} {by_layer}")


def main():
    arguments = parse_arguments()
    tech = Tech()
    for lef in arguments.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(arguments.def_file)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    rows = macro_rows(block, dbu)
    probes = gap_probes(rows)
    channels = channel_probes(rows, block.getDieArea().yMax() / dbu)
    found, across = count_crossings(block, dbu, probes, channels)
    print_table(("row (south first)", "gap", "x0 um", "x1 um"), probes, found, UPRIGHT_LAYERS)
    print()
    print_table(("channel (south first)", "column", "y0 um", "y1 um"), channels, across, LEVEL_LAYERS)

main()
