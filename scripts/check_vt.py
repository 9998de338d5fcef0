#!/usr/bin/env python3
"""SLVT share of the placed standard cells, taps and fill aside."""

import sys

from defread import Def

LIMIT = 0.32

layout = Def(sys.argv[1])
cells = [c["master"] for c in layout.components.values()
         if "_ASAP7_75t_" in c["master"] and not c["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
slvt = sum(1 for m in cells if m.endswith("_ASAP7_75t_SL"))
if not cells:
    sys.exit("FAIL: no standard cells")
share = slvt / len(cells)
print(f"SLVT {slvt} of {len(cells)} cells, {share:.1%}")
if share > LIMIT:
    sys.exit(f"FAIL: SLVT share {share:.1%} is over {LIMIT:.0%}")
print("PASS slvt")
