#!/usr/bin/env python3
"""Outline of a floorplan or a finished layout against the outline fixed at RTL freeze."""

import argparse
import json
import re
import sys

TOLERANCE_UM = 0.001

parser = argparse.ArgumentParser()
parser.add_argument("outline", help="the frozen outline (flow/outline.json)")
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--measured", help="JSON of the floorplan, after the scan swap and taps")
source.add_argument("--def", dest="def_file", help="DEF of a finished layout")
args = parser.parse_args()

outline = json.load(open(args.outline))
margin = outline["core_margin_um"]
width = outline["core_width_um"]
height = outline["core_height_um"]
die = [0.0, 0.0, width + 2 * margin, height + 2 * margin]
core = [margin, margin, margin + width, margin + height]
faults = []


def compare(name, found, wanted):
    if len(found) != 4 or any(abs(f - w) > TOLERANCE_UM for f, w in zip(found, wanted)):
        faults.append(f"{name} {found} um, frozen at {wanted} um")


if args.measured:
    measured = json.load(open(args.measured))
    compare("core", measured["core_um"], core)
    compare("die", measured["die_um"], die)
    print(f"starting utilization {measured['utilization']:.2%} (cells {measured['cell_area_um2']:.0f}, "
          f"taps {measured['tap_area_um2']:.0f}, macros {measured['macro_area_um2']:.0f} "
          f"of {measured['core_area_um2']:.0f} um2), outline frozen at {outline['rtl_freeze']}")
else:
    text = open(args.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not area:
        sys.exit(f"FAIL: no UNITS or rectangular DIEAREA in {args.def_file}")
    compare("die", [int(v) / int(units.group(1)) for v in area.groups()], die)

for fault in faults:
    print("FAIL:", fault)
if faults:
    sys.exit(f"FAIL: the outline differs from the one fixed at RTL freeze")
print(f"PASS outline: die {die[2]:.3f} x {die[3]:.3f} um ({die[2] * die[3]:.1f} um2), "
      f"core {width:.3f} x {height:.3f} um")
