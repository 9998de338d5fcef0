#!/usr/bin/env python3
"""deliberate test bug: the core reset synchronizer's first stage is stitched last in its
chain, next to the scan output, as a stitch by location may leave it."""

import sys

sys.path.insert(0, "tests/faults")
from netlist import Netlist

netlist = Netlist()
first = netlist.flop("u_rst_sync.stage_1")
after, _, _ = netlist.scan_hop(netlist.net(first, "QN"))
if after == "port":
    sys.exit(f"{first} already ends its chain")

# the last flop of the chain and the buffer that drives its scan output
last = after
while True:
    stop, net, through = netlist.scan_hop(netlist.net(last, "QN"))
    if stop == "port":
        break
    last = stop
if through is None:
    sys.exit(f"{last} drives its scan output without a buffer")
output_buffer = through[0]

netlist.connect(after, "SI", netlist.net(first, "SI"))
netlist.connect(first, "SI", net)
netlist.connect(output_buffer, "A", netlist.net(first, "QN"))
netlist.write()
print(f"{first} moved from before {after} to after {last}, ahead of {output_buffer}")
