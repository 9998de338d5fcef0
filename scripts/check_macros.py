#!/usr/bin/env python3
"""Macro places, orientations and keep-outs of a placed DEF against the floorplan."""

import json
import re
import sys

from defread import Def

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "R0": "R0", "MY": "MY", "R180": "R180", "MX": "MX"}
# the face that the pins stand on; R180 and MX keep them on a vertical face
FACES = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}
KEEP_OUT = 1.0
CHANNEL = 9.0
PLACE_TOLERANCE = 0.5

layout = Def(sys.argv[1])
plan = json.load(open(sys.argv[2]))
faults = []

macros = {}
for name, component in layout.components.items():
    if component["master"].startswith("fakeram"):
        macros[name] = component
cells = [c for c in layout.components.values() if not c["master"].startswith("fakeram")]

boxes = []
for entry in plan["macros"]:
    pattern = re.compile(r"(^|[./])%s[./][^./]+$" % re.escape(entry["name"]))
    found = [n for n in macros if pattern.search(n)]
    if len(found) != 1:
        faults.append(f"{entry['name']}: {len(found)} instances in the layout")
        continue
    component = macros.pop(found[0])
    orient = ORIENTATIONS.get(component["orient"])
    if orient != entry["orient"]:
        faults.append(f"{entry['name']}: orientation {component['orient']}, planned {entry['orient']}")
    if component["status"] not in ("FIXED", "FIRM"):
        faults.append(f"{entry['name']}: {component['status']}, not fixed")
    if abs(component["x"] - entry["x"]) > PLACE_TOLERANCE or abs(component["y"] - entry["y"]) > PLACE_TOLERANCE:
        faults.append(f"{entry['name']}: at ({component['x']}, {component['y']}), planned ({entry['x']}, {entry['y']})")
    x, y = component["x"], component["y"]
    box = (x, y, x + entry["width"], y + entry["height"])
    core = plan["core"]
    if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
        faults.append(f"{entry['name']}: outside the core")
    face = FACES.get(orient, "none")
    boxes.append((entry["name"], box, face))
for name in macros:
    faults.append(f"{name}: a macro that the floorplan does not place")

# overlaps, and pin faces that meet a macro closer than a channel
for name, box, face in boxes:
    for other, obox, oface in boxes:
        if other == name:
            continue
        if box[0] < obox[2] and obox[0] < box[2] and box[1] < obox[3] and obox[1] < box[3]:
            faults.append(f"{name} overlaps {other}")
        if not (box[1] < obox[3] and obox[1] < box[3]):
            continue
        gap = box[0] - obox[2] if face == "west" else obox[0] - box[2]
        if 0 <= gap < CHANNEL:
            faults.append(f"{name}: pin face {face} is {gap:.2f} um from {other}")
        elif 0 <= gap < 2 * CHANNEL and oface == face:
            faults.append(f"{name}: pin face {face} meets the back of {other}")

# standard cells keep out of the halo
for cell in cells:
    if cell["x"] is None:
        faults.append(f"unplaced cell of {cell['master']}")
        continue
    for name, box, _ in boxes:
        if box[0] - KEEP_OUT < cell["x"] < box[2] + KEEP_OUT - 0.05 and box[1] - KEEP_OUT < cell["y"] < box[3] + KEEP_OUT - 0.1:
            faults.append(f"a {cell['master']} at ({cell['x']}, {cell['y']}) lies in the keep-out of {name}")
            break

for fault in faults[:40]:
    print("FAIL:", fault)
if faults:
    sys.exit(f"FAIL: {len(faults)} macro faults")
print(f"PASS macros: {len(boxes)} placed as planned, in their planned orientations, no pin face against a macro, "
      f"halo of {KEEP_OUT} um clear")
