#!/usr/bin/env python3
# =============================================================================
# kit_update_rules.py
# Extraction rules with the kit update's wire capacitance
# =============================================================================
"""Write the installed kit's OpenRCX rules with the kit update's capacitance.

Each capacitance table of a raised layer (OVER, UNDER, OVER-UNDER and
DIAGUNDER, columns coupling and fringe) is scaled by its layer's factor;
resistance and the other layers stay as installed. Metal N of the rules is
routing level N, li1 being 1.
"""

import argparse
import pathlib
import re
import sys

# Kit update: per-length capacitance 10 % higher on met1 to met3, 6 % on met4
FACTORS = {2: 1.10, 3: 1.10, 4: 1.10, 5: 1.06}
CORNERS = ("min", "nom", "max")
HEADER = re.compile(r"^Metal (\d+) (OVER|UNDER|DIAGUNDER) \d+( UNDER \d+)?\s*$")
ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")


def scale_rules(text):
    """The rules text with its capacitance scaled, and the rows scaled per level."""
    scaled = {level: 0 for level in FACTORS}
    factor = None
    lines = []
    for line in text.splitlines():
        header = HEADER.match(line)
        if header:
            factor = FACTORS.get(int(header.group(1)))
            level = int(header.group(1))
        elif line.startswith("END DIST") or line.startswith("Metal "):
            factor = None
        elif factor is not None:
            row = ROW.match(line)
            if row and not line.startswith("DIST"):
                distance, coupling, fringe, resistance = row.groups()
                line = (f"{distance} {float(coupling) * factor:.6g} "
                        f"{float(fringe) * factor:.6g} {resistance}")
                scaled[level] += 1
        lines.append(line)
    return "\n".join(lines) + "\n", scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit-rules", required=True,
                        help="installed rules, with %%s for the corner (min, nom, max)")
    parser.add_argument("--out", required=True, help="output folder")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for corner in CORNERS:
        source = pathlib.Path(arguments.kit_rules % corner)
        if not source.is_file():
            sys.exit(f"kit_update_rules: missing {source}")
        text, scaled = scale_rules(source.read_text())
        missing = [level for level, rows in scaled.items() if rows == 0]
        if missing:
            sys.exit(f"kit_update_rules: {source} has no capacitance rows for levels {missing}")
        target = out / f"rules.{corner}.calibre"
        target.write_text(text)
        counts = ", ".join(f"level {level} {rows} rows x {FACTORS[level]}" for level, rows in scaled.items())
        print(f"kit_update_rules: {target} ({counts})")


main()
