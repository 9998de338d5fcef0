#!/usr/bin/env python3
"""Starting utilization of the floorplan, measured after the scan swap and taps."""

import json
import sys

TARGET = 0.54
TOLERANCE = 0.005

measured = json.load(open(sys.argv[1]))
utilization = measured["utilization"]
print(f"starting utilization {utilization:.2%} (cells {measured['cell_area_um2']:.0f}, "
      f"taps {measured['tap_area_um2']:.0f}, macros {measured['macro_area_um2']:.0f} "
      f"of {measured['core_area_um2']:.0f} um2)")
if abs(utilization - TARGET) > TOLERANCE:
    sys.exit(f"FAIL: starting utilization {utilization:.2%} is not {TARGET:.0%} within {TOLERANCE:.1%}")
print("PASS utilization")
