#!/usr/bin/env python3
"""deliberate test bug: the final constraints lose the typical-only derate of one memory master, as a list of names without it would."""

import re
import sys

sys.path.insert(0, "tests/faults")
from built import final, rewrite

master = sys.argv[1]
rewrite(final("bipred_eval.sdc"),
        lambda text: re.sub(rf"^set_timing_derate -cell_delay .*\b{re.escape(master)}\b.*\n", "", text, flags=re.M))
