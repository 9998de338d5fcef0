#!/usr/bin/env python3
"""Scan chains of a flat netlist: continuity, clocks, ends and the scan_en tree.

Each scan_in port is followed through buffers and inverters from flop to flop
until it reaches its scan_out port.
"""

import re
import sys
from collections import defaultdict

CHAINS = 16
RING_CHAIN = 15
PORT_FANOUT = 64
THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")

text = open(sys.argv[1]).read()
body = re.sub(r"//.*", "", text)
instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")

cells = {}
loads = defaultdict(list)
driver = {}
for master, name, pins in instance.findall(body):
    if master in ("module", "input", "output", "wire", "inout"):
        continue
    connections = {p: n.strip() for p, n in pin.findall(pins) if n}
    cells[name.strip()] = (master, connections)
    for port, net in connections.items():
        if port in ("Y", "QN", "Q", "GCLK", "H", "L") or port.startswith(("rd_out", "CON", "SN")):
            driver[net] = (name.strip(), port)
        else:
            loads[net].append((name.strip(), port))
for left, right in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body):
    loads[right].append(("assign", left))

flops = {n for n, (m, _) in cells.items() if m.startswith("SDFH")}
faults = []


def source(net, clock=False):
    """The port or cell behind buffers, inverters and, for clocks, clock gates."""
    for _ in range(200):
        if net not in driver:
            return net
        name, _ = driver[net]
        master, connections = cells[name]
        if THROUGH.match(master):
            net = connections["A"]
        elif clock and master.startswith("ICG"):
            net = connections["CLK"]
        else:
            return name
    return None


def next_stop(net):
    """SI pins and scan_out ports reached from a net through buffers and inverters."""
    found, seen, queue = [], set(), [net]
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net))
        for name, port in loads.get(net, []):
            if name == "assign":
                queue.append(port)
                continue
            master, connections = cells[name]
            if name in flops and port == "SI":
                found.append(("flop", name))
            elif THROUGH.match(master) and port == "A":
                queue.append(connections["Y"])
    return found


domain = {f: source(cells[f][1]["CLK"], clock=True) for f in flops}
first_stage = set()
for flop in flops:
    origin = source(cells[flop][1]["D"])
    if origin in ("rst_n", "ring_rst_n") or (origin in flops and domain[origin] != domain[flop]):
        first_stage.add(flop)

visited = set()
lengths = []
for chain in range(CHAINS):
    net = f"scan_in[{chain}]"
    members = []
    while True:
        stops = next_stop(net)
        if len(stops) != 1:
            faults.append(f"chain {chain}: {len(stops)} ways on from {members[-1] if members else net}")
            break
        kind, name = stops[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                faults.append(f"chain {chain} ends at {name}")
            break
        if name in visited:
            faults.append(f"chain {chain}: {name} met twice")
            break
        visited.add(name)
        members.append(name)
        net = cells[name][1]["QN"]
    wanted = "ring_clk" if chain == RING_CHAIN else "clk"
    clocks = {domain[m] for m in members}
    if clocks != {wanted}:
        faults.append(f"chain {chain}: clocks {sorted(map(str, clocks))}, not {wanted}")
    if members and members[-1] in first_stage:
        faults.append(f"chain {chain} ends on the synchronizer first stage {members[-1]}")
    lengths.append(len(members))

missed = flops - visited
if missed:
    faults.append(f"{len(missed)} flops in no chain, such as {sorted(missed)[0]}")

for flop in flops:
    if source(cells[flop][1]["SE"]) != "scan_en":
        faults.append(f"{flop}: SE does not come from scan_en")
        break
port_loads = len(loads.get("scan_en", []))
if port_loads > PORT_FANOUT:
    faults.append(f"scan_en drives {port_loads} pins straight, no buffer tree")

for fault in faults[:40]:
    print("FAIL:", fault)
if faults:
    sys.exit(f"FAIL: {len(faults)} scan faults")
print(f"PASS scan: {len(flops)} flops in {CHAINS} chains of {min(lengths)} to {max(lengths)}, "
      f"{len(first_stage)} synchronizer first stages, scan_en port fanout {port_loads}")
