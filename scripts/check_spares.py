#!/usr/bin/env python3
"""Spare clusters of a placed layout against the cluster report of global placement.

Every cluster keeps its cells with the masters that they were created with,
placed; every input stays on the cluster's tie net and no output drives a net.
"""

import re
import sys
from collections import defaultdict

from defread import Def

cluster_report, cell_report, def_path, netlist_path = sys.argv[1:5]
layout = Def(def_path)
faults = []

clusters = []
for line in open(cluster_report):
    name, x, y, count = line.split()
    clusters.append((name, float(x), float(y), int(count)))
if not clusters:
    sys.exit(f"FAIL: no spare clusters in {cluster_report}")

# cells and masters
spares = {n: c for n, c in layout.components.items() if n.startswith("spare_")}
masters = {}
for line in open(cell_report):
    name, master = line.split()
    masters[name] = master
missing = sorted(set(masters) - set(spares))
if missing:
    faults.append(f"{len(missing)} spare cells gone, such as {missing[0]}")
extra = sorted(set(spares) - set(masters))
if extra:
    faults.append(f"{len(extra)} spare cells not created by the spare step, such as {extra[0]}")
for name, cell in spares.items():
    if name in masters and cell["master"] != masters[name]:
        faults.append(f"{name} is {cell['master']}, created as {masters[name]}")
    if cell["status"] != "PLACED":
        faults.append(f"{name} is {cell['status']}, not PLACED")

# tie nets and open outputs
body = re.sub(r"//.*", "", open(netlist_path).read())
instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(spare_\w+)\s*\((.*?)\)\s*;", re.M | re.S)
pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
pins_of = {name: dict(pin.findall(pins)) for _, name, pins in instance.findall(body)}
net_loads = defaultdict(int)
for match in re.finditer(r"\.\w+\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
    net_loads[match.group(1).strip()] += 1
outputs = ("Y", "QN", "L")
for name, connections in pins_of.items():
    cluster = name.rsplit("_", 1)[0]
    for port, net in connections.items():
        net = net.strip()
        if name.endswith("_tie") and port == "L":
            if net != f"{cluster}_low":
                faults.append(f"{name}/L drives {net}, not {cluster}_low")
        elif port in outputs:
            if net:
                faults.append(f"{name}/{port} drives {net}")
        elif net != f"{cluster}_low":
            faults.append(f"{name}/{port} is on {net or 'no net'}, not {cluster}_low")
for cluster in clusters:
    low = f"{cluster[0]}_low"
    own = sum(1 for c in pins_of.values() for net in c.values() if net.strip() == low)
    if net_loads[low] != own:
        faults.append(f"{low} reaches {net_loads[low] - own} pins outside its cluster")

# spread after legalization
spread = 0.0
for name, x, y, count in clusters:
    members = [c for n, c in spares.items() if n.rsplit("_", 1)[0] == name]
    if len(members) != count:
        faults.append(f"{name}: {len(members)} cells, {count} created")
    for cell in members:
        spread = max(spread, abs(cell["x"] - x) + abs(cell["y"] - y))

for fault in faults[:40]:
    print("FAIL:", fault)
if faults:
    sys.exit(f"FAIL: {len(faults)} spare cell faults")
print(f"PASS spares: {len(clusters)} clusters, {len(spares)} cells with their masters, inputs tied, "
      f"outputs open, farthest {spread:.1f} um from its cluster point")
