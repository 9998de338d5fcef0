#!/usr/bin/env python3
"""deliberate test bug: res_valid is placed on the top edge among the input ports instead of the bottom one."""

import re
import sys

sys.path.insert(0, "tests/faults")
from built import final, rewrite


def move(text):
    top = int(re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \) ;", text, re.M).group(1))
    pin = re.compile(r"(^\s*- res_valid \+ NET res_valid .*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)( \) \w+ ;)", re.M | re.S)
    found = pin.search(text)
    if not found:
        sys.exit("no placed res_valid pin in the DEF")
    return text[:found.start()] + found.group(1) + str(top - int(found.group(2))) + found.group(3) + text[found.end():]


rewrite(final("bipred_eval.def"), move)
