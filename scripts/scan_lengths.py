#!/usr/bin/env python3
"""Chain lengths of a scan chain report, as plusargs of the shift testbench."""

import re
import sys

CHAINS = 16
RING_CHAIN = 15

header = re.compile(r"chain (\d+) (clk|ring_clk) (\d+)")
member = re.compile(r"  \S+")

chains = {}
current = None
with open(sys.argv[1]) as report:
    for number, line in enumerate(report, 1):
        line = line.rstrip("\n")
        found = header.fullmatch(line)
        if found:
            current = int(found.group(1))
            if current in chains:
                sys.exit(f"FAIL: chain {current} listed twice (line {number})")
            chains[current] = [found.group(2), int(found.group(3)), 0]
        elif member.fullmatch(line) and current is not None:
            chains[current][2] += 1
        else:
            sys.exit(f"FAIL: line {number} of {sys.argv[1]} not understood: {line!r}")

if sorted(chains) != list(range(CHAINS)):
    sys.exit(f"FAIL: chains {sorted(chains)}, not 0 to {CHAINS - 1}")
for chain, (clock, length, listed) in sorted(chains.items()):
    wanted = "ring_clk" if chain == RING_CHAIN else "clk"
    if clock != wanted:
        sys.exit(f"FAIL: chain {chain} is on {clock}, not {wanted}")
    if length != listed or length == 0:
        sys.exit(f"FAIL: chain {chain} gives {length} flops and lists {listed}")

print(" ".join(f"+length{chain}={chains[chain][1]}" for chain in range(CHAINS)))
