#!/usr/bin/env python3
"""deliberate test bug: a stitching slip takes the scan input of u_result_out.rank[0]
from the scan input of the flop before it, so its chain is one flop short of the report."""

import sys

sys.path.insert(0, "tests/faults")
from netlist import Netlist

netlist = Netlist()
flop = netlist.flop("u_result_out.rank[0]")
before = netlist.scan_source(netlist.net(flop, "SI"))
if before is None:
    sys.exit(f"{flop} starts its chain")
netlist.connect(flop, "SI", netlist.net(before, "SI"))
netlist.write()
print(f"{flop}: SI now {netlist.net(before, 'SI')}, skipping {before}")
