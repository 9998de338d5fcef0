#!/usr/bin/env python3
"""Copy of a synthesized netlist with each memory clocked straight from clk.

The equivalence checker compares the memories as black boxes at their pins,
so a gated memory clock pin differs from release 1.0's free one even where
the gate only skips cycles without a chip enable. This copy takes the nine
memory gates out of the comparison, so that the rest of the design can be
proved; the gates themselves are covered by the bench and the wrappers'
assertion.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"(?P<master>fakeram\w+)\s+(?P<name>\\?\S+)\s*\((?P<pins>.*?)\);", re.S)
CLOCK_PIN = re.compile(r"\.clk\s*\(\s*(?P<net>\\?[^\s()]+)\s*\)")
GATE = re.compile(r"ICGx\w+\s+(?P<name>\\?\S+)\s*\((?P<pins>.*?)\);", re.S)
GATE_OUTPUT = re.compile(r"\.GCLK\s*\(\s*(?P<net>\\?[^\s()]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--memories", type=int, default=9, help="memories expected")
    args = parser.parse_args()

    text = open(args.netlist).read()
    gated = {found["net"] for gate in GATE.finditer(text) for found in GATE_OUTPUT.finditer(gate["pins"])}
    changed = []

    def rewire(instance):
        pins = instance["pins"]
        clock = CLOCK_PIN.search(pins)
        if not clock:
            sys.exit(f"FAIL: {instance['name']} has no clk connection")
        if clock["net"] not in gated:
            sys.exit(f"FAIL: {instance['name']}/clk is on {clock['net']}, which no clock gate drives")
        changed.append(instance["name"])
        return instance.group(0).replace(clock.group(0), ".clk(clk)")

    text = INSTANCE.sub(rewire, text)
    if len(changed) != args.memories:
        sys.exit(f"FAIL: {len(changed)} memories rewired, {args.memories} expected")
    open(args.output, "w").write(text)
    print(f"{len(changed)} memory clock pins moved from their gates to clk")


if __name__ == "__main__":
    main()
