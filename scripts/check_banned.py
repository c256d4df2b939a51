#!/usr/bin/env python3
# =============================================================================
# check_banned.py
# No instance of a banned cell in a netlist
# =============================================================================
"""Fail when a Verilog netlist instantiates a cell that a pattern bans."""

import argparse
import collections
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("patterns", nargs="+", help="banned cell names, with * allowed")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as source:
            text = source.read()
    except OSError as error:
        sys.exit(f"check_banned: {error}")

    cells = collections.Counter(match.group(1) for match in INSTANCE.finditer(text)
                                if match.group(1) not in KEYWORDS)
    if not cells:
        sys.exit(f"check_banned: no cell instance found in {arguments.netlist}")
    banned = {cell: count for cell, count in cells.items()
              if any(fnmatch.fnmatchcase(cell, pattern) for pattern in arguments.patterns)}
    instances = sum(cells.values())
    if banned:
        listing = ", ".join(f"{cell} x{count}" for cell, count in sorted(banned.items()))
        print(f"check_banned: FAIL, {sum(banned.values())} banned instances in {arguments.netlist}: {listing}")
        sys.exit(1)
    print(f"check_banned: PASS, none of {instances} instances ({len(cells)} cells) in {arguments.netlist} is banned")


main()
