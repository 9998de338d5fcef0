#!/usr/bin/env python3
"""Ports of a placed DEF on the edges and stretches that the floorplan gives them."""

import json
import sys

from defread import Def

layout = Def(sys.argv[1])
plan = json.load(open(sys.argv[2]))
die = layout.die
faults = []


def edge_of(x, y):
    if abs(y - die[3]) < 1.0:
        return "top", x
    if abs(y - die[1]) < 1.0:
        return "bottom", x
    if abs(x - die[0]) < 1.0:
        return "left", y
    if abs(x - die[2]) < 1.0:
        return "right", y
    return None, None


checked = 0
for name, pin in layout.pins.items():
    if pin["use"] in ("POWER", "GROUND"):
        continue
    rules = [(edge, low, high) for edge, regions in plan["pins"].items()
             for prefixes, low, high in regions
             if any(name.startswith(p) for p in prefixes.split())]
    if len(rules) != 1:
        faults.append(f"{name}: {len(rules)} regions in the floorplan")
        continue
    edge, low, high = rules[0]
    if pin["place"] is None:
        faults.append(f"{name}: not placed")
        continue
    found, along = edge_of(*pin["place"])
    if found != edge or not low - 0.5 <= along <= high + 0.5:
        faults.append(f"{name}: on {found} at {along}, planned {edge} {low:.1f} to {high:.1f}")
    checked += 1

for fault in faults[:40]:
    print("FAIL:", fault)
if faults or not checked:
    sys.exit(f"FAIL: {len(faults)} pin faults among {checked} pins")
print(f"PASS pins: {checked} signal pins on their planned edges")
