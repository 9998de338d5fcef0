#!/usr/bin/env python3
"""deliberate test bug: the die is widened by 10.8 um past the outline fixed at RTL freeze."""

import re
import sys

sys.path.insert(0, "tests/faults")
from built import final, rewrite


def grow(text):
    area = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", re.M)
    found = area.search(text)
    if not found:
        sys.exit("no rectangular DIEAREA in the DEF")
    left, bottom, right, top = map(int, found.groups())
    return text[:found.start()] + f"DIEAREA ( {left} {bottom} ) ( {right + 10800} {top} ) ;" + text[found.end():]


rewrite(final("bipred_eval.def"), grow)
