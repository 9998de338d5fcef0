#!/usr/bin/env python3
"""Routing layers: signals on M1 to M7 in the settings and the layout, supply pins on M8 and M9."""

import re
import sys

from defread import Def

SIGNAL_TOP = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

layout = Def(sys.argv[1])
settings = open(sys.argv[2]).read()
faults = []

setting = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", settings, re.M)
if not setting or setting.group(1) != SIGNAL_TOP:
    faults.append(f"MAX_ROUTING_LAYER is {setting.group(1) if setting else 'unset'}, not {SIGNAL_TOP}")

limit = LAYER_ORDER.index(SIGNAL_TOP)
supply = set()
for name, pin in layout.pins.items():
    if pin["use"] in ("POWER", "GROUND"):
        supply.update(pin["layers"])
        continue
    for layer in pin["layers"]:
        if LAYER_ORDER.index(layer) > limit:
            faults.append(f"signal pin {name} on {layer}")

# signal wiring, where the DEF has any
text = open(sys.argv[1]).read()
nets = text.split("\nNETS", 1)[1].split("\nEND NETS", 1)[0] if "\nNETS" in text else ""
for layer in set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", nets)):
    if LAYER_ORDER.index(layer) > limit:
        faults.append(f"signal wiring on {layer}")

if not supply or not supply <= SUPPLY_LAYERS:
    faults.append(f"supply pins on {sorted(supply)}, not on {sorted(SUPPLY_LAYERS)}")

for fault in faults:
    print("FAIL:", fault)
if faults:
    sys.exit(f"FAIL: {len(faults)} layer faults")
print(f"PASS layers: signals up to {SIGNAL_TOP}, supply pins on {', '.join(sorted(supply))}")
