#!/usr/bin/env python3
"""deliberate test bug: the top delivers scan_en 4.9 ns into the 5 ns shift period."""

import sys

sys.path.insert(0, "tests/faults")
from built import rewrite


def late(text):
    return text + "\nset_input_delay {*}$core -max 4900 [get_ports scan_en]\n"


rewrite("constraints/shift_timing.sdc", late)
