#!/usr/bin/env python3
"""Nets that cross each macro column from west to east, and on which layers, in a DEF with routes or guides."""

import argparse
import collections
import json
import re
import sys

POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
WIRE = re.compile(r"(?:ROUTED|NEW) (M\d+)")


def crossings(path, columns, units=1000):
    """For each column (name, x low, x high, y low, y high): nets whose horizontal wires pass its middle, by layer."""
    found = {name: collections.defaultdict(set) for name, *_ in columns}
    name = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            words = line.split()
            if words and words[0] == "-":
                name = words[1]
            wire = WIRE.search(line)
            points = POINT.findall(line)
            if not wire or len(points) < 2:
                continue
            (ax, ay), (bx, by) = points[0], points[1]
            ax, ay = int(ax), int(ay)
            bx = ax if bx == "*" else int(bx)
            by = ay if by == "*" else int(by)
            if ay != by:
                continue
            low, high, y = min(ax, bx) / units, max(ax, bx) / units, ay / units
            for column, x_low, x_high, y_low, y_high in columns:
                middle = (x_low + x_high) / 2
                if low <= middle <= high:
                    where = "over" if y_low <= y <= y_high else "beside"
                    found[column][(where, wire.group(1))].add(name)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("floorplan", help="floorplan.json of the layout")
    parser.add_argument("--macros", default="u_pred", help="prefix of the macro columns to count")
    args = parser.parse_args()

    plan = json.load(open(args.floorplan))
    columns = [(m["name"], m["x"], m["x"] + m["width"], m["y"], m["y"] + m["height"])
               for m in plan["macros"] if m["name"].startswith(args.macros)]
    if not columns:
        sys.exit(f"FAIL: no macro {args.macros}* in {args.floorplan}")
    found = crossings(args.def_file, columns)
    for column, *_ in columns:
        layers = found[column]
        if not layers:
            sys.exit(f"FAIL: no routed wire crosses {column}; is the DEF routed?")
        nets = set().union(*layers.values())
        detail = ", ".join(f"{len(names)} {where} it on {layer}" for (where, layer), names in sorted(layers.items()))
        print(f"{column}: {len(nets)} nets cross its middle ({detail})")


if __name__ == "__main__":
    main()
