#!/usr/bin/env python3
"""Kill register to the read issue registers, and routed length of the prediction read and operand nets, in a routed DEF."""

import argparse
import re
import sys

from defread import Def

ISSUE = {
    "prediction issue registers": re.compile(r"^u_pred_store\.(read_addr|read_enable)\[\d+\]"),
    "original issue registers": re.compile(r"^u_orig_store\.(read_addr|read_enable)"),
}
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def routed_lengths(path, units, wanted):
    """Routed length in um of each net whose connections match the pattern."""
    lengths = {}
    name = None
    length = 0.0
    keep = False
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            words = line.split()
            if words and words[0] == "-":
                if name and keep:
                    lengths[name] = length
                name, length, keep = words[1], 0.0, False
            if wanted.search(line):
                keep = True
            if "ROUTED" not in line and "NEW" not in line:
                continue
            previous = None
            for x, y in POINT.findall(line):
                if previous is None:
                    if x == "*" or y == "*":
                        sys.exit(f"unreadable wire start in net {name}")
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                length += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
                previous = point
    if name and keep:
        lengths[name] = length
    return lengths


def print_by_macro(found):
    """The prediction issue registers of each macro: read_enable[m], and read_addr's bits m * width on."""
    bits = {}
    for register_name, distance in found:
        kind, index = re.match(r"^u_pred_store\.(read_addr|read_enable)\[(\d+)\]", register_name).groups()
        bits.setdefault(kind, []).append((int(index), distance))
    if set(bits) != {"read_addr", "read_enable"} or len(bits["read_addr"]) % len(bits["read_enable"]):
        sys.exit("FAIL: the prediction issue registers do not split evenly by macro")
    width = len(bits["read_addr"]) // len(bits["read_enable"])
    groups = {}
    for index, distance in bits["read_enable"]:
        groups.setdefault(index, []).append(distance)
    for index, distance in bits["read_addr"]:
        groups.setdefault(index // width, []).append(distance)
    for macro, distances in sorted(groups.items()):
        print(f"    macro {macro} ({len(distances)} registers): farthest {max(distances):.1f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    layout = Def(args.def_file)
    kill = [(n, c) for n, c in layout.components.items() if n.startswith("u_cost_accumulate.kill_valid")]
    if len(kill) != 1:
        sys.exit(f"FAIL: {len(kill)} kill registers in {args.def_file}")
    name, register = kill[0]
    print(f"kill register {name} at ({register['x']:.1f}, {register['y']:.1f}) um")
    for label, pattern in ISSUE.items():
        found = [(n, abs(c["x"] - register["x"]) + abs(c["y"] - register["y"]))
                 for n, c in layout.components.items() if pattern.match(n)]
        if not found:
            sys.exit(f"FAIL: no {label} in {args.def_file}")
        farthest = max(found, key=lambda item: item[1])
        print(f"  {label}: {len(found)}, farthest {farthest[1]:.1f} um ({farthest[0]}), Manhattan")
        if label.startswith("prediction"):
            print_by_macro(found)

    buses = {
        "read nets, prediction macro to capture": re.compile(r"\( \S*u_pred_(\d|l[01])\.\S* rd_out\["),
        "operand nets, capture to bi_average": re.compile(r"\( u_pred_store\.op_l[01]\S* QN \)"),
    }
    for label, pattern in buses.items():
        lengths = sorted(routed_lengths(args.def_file, layout.units, pattern).values())
        if not lengths:
            sys.exit(f"FAIL: no {label} in {args.def_file}")
        if lengths[-1] == 0.0:
            sys.exit(f"FAIL: the {label} have no routed wire in {args.def_file}")
        print(f"{label}: {len(lengths)}, routed length median {lengths[len(lengths) // 2]:.1f} um, "
              f"longest {lengths[-1]:.1f} um")


if __name__ == "__main__":
    main()
