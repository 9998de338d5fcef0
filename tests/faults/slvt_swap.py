#!/usr/bin/env python3
"""deliberate test bug: a timing repair with SLVT left allowed swaps every second LVT logic cell to SLVT."""

import re
import sys

sys.path.insert(0, "tests/faults")
from built import final, rewrite


def swap(text):
    head, rest = text.split("\nCOMPONENTS ", 1)
    components, tail = rest.split("\nEND COMPONENTS", 1)
    count = 0

    def to_slvt(found):
        nonlocal count
        if found.group(2).startswith(("TAPCELL", "FILLER", "DECAP")):
            return found.group(0)
        count += 1
        return found.group(0) if count % 2 else found.group(1) + found.group(2) + "_ASAP7_75t_SL "

    components = re.sub(r"(^\s*- \S+ )(\w+)_ASAP7_75t_L ", to_slvt, components, flags=re.M)
    if count < 1000:
        sys.exit(f"only {count} LVT logic cells in the DEF")
    return head + "\nCOMPONENTS " + components + "\nEND COMPONENTS" + tail


rewrite(final("bipred_eval.def"), swap)
