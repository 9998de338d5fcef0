#!/usr/bin/env python3
"""deliberate test bug: the first signal net with M7 wiring has that wiring on M8, as the router
leaves it when its top layer is set one too high."""

import sys

sys.path.insert(0, "tests/faults")
from built import final, rewrite


def raise_layer(text):
    head, rest = text.split("\nNETS ", 1)
    nets, tail = rest.split("\nEND NETS", 1)
    start = nets.rfind("\n    - ", 0, nets.index("NEW M7 ("))
    end = nets.index(";\n", start)
    net = nets[start:end].replace("NEW M7 (", "NEW M8 (")
    print("moved to M8:", nets[start:end].split()[1])
    return head + "\nNETS " + nets[:start] + net + nets[end:] + "\nEND NETS" + tail


rewrite(final("bipred_eval.def"), raise_layer)
