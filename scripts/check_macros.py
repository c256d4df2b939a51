#!/usr/bin/env python3
# =============================================================================
# check_macros.py
# Macros of a changed layout as in the frozen one
# =============================================================================
"""Fail when a macro of the frozen DEF is missing, moved, turned or unfixed in another DEF."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.MULTILINE | re.DOTALL)
PLACEMENT = re.compile(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def macros(path, master):
    """Instance name to (status, x, y, orientation) for every instance of master."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        sys.exit(f"check_macros: {error}")
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"check_macros: {path} has no COMPONENTS section")
    found = {}
    for match in COMPONENT.finditer(text, start, end):
        name, cell, rest = match.groups()
        if cell != master:
            continue
        placement = PLACEMENT.search(rest)
        if placement is None:
            sys.exit(f"check_macros: {path}: {name} has no placement")
        status, x, y, orientation = placement.groups()
        found[name] = (status, int(x), int(y), orientation)
    if not found:
        sys.exit(f"check_macros: {path} has no instance of {master}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen", help="DEF of the frozen layout")
    parser.add_argument("changed", help="DEF of the changed layout")
    parser.add_argument("--master", required=True, help="macro cell name")
    arguments = parser.parse_args()

    frozen = macros(arguments.frozen, arguments.master)
    changed = macros(arguments.changed, arguments.master)
    problems = []
    for name, place in sorted(frozen.items()):
        if name not in changed:
            problems.append(f"{name} is missing")
        elif changed[name] != place:
            problems.append(f"{name} {' '.join(map(str, place))} became {' '.join(map(str, changed[name]))}")
        elif place[0] != "FIXED":
            problems.append(f"{name} is {place[0]}, not FIXED")
    problems += [f"{name} is new" for name in sorted(set(changed) - set(frozen))]
    if problems:
        print(f"check_macros: FAIL, {len(problems)} of {len(frozen)} macros differ: " + "; ".join(problems))
        sys.exit(1)
    print(f"check_macros: PASS, {len(frozen)} macros of {arguments.master} keep their places and orientations")


main()
