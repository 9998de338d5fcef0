#!/usr/bin/env python3
"""deliberate test bug: the original-block memory is placed mirrored (FN), so its pins face the die edge."""

import re
import sys

sys.path.insert(0, "tests/faults")
from built import final, rewrite


def mirror(text):
    text, count = re.subn(r"^(\s*- u_orig_store\.u_orig\.u_macro fakeram7_64x256 \+ FIXED \( -?\d+ -?\d+ \)) N ;",
                          r"\1 FN ;", text, flags=re.M)
    if count != 1:
        sys.exit(f"{count} unmirrored u_orig macros in the DEF")
    return text


rewrite(final("bipred_eval.def"), mirror)
