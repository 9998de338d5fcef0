#!/usr/bin/env python3
"""Power of a sign-off run by unit and class, with the clock gates' activity.

Reads the run's report.json, power/instances.tsv and the workload activity
that the power figures were computed with, and the routed netlist for the
clock network and for the unit of each unnamed cell.
"""

import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from hold_buffers import Unreadable, read_netlist  # noqa: E402

REGISTER = re.compile(r"^(SDFH|SDFL|DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
ACTIVITY = re.compile(r'^set "::so::activity\((?P<pin>.*)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')
CLASSES = ("clock tree", "clock gates", "registers", "hold buffers", "other logic")


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        wanted = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not wanted <= set(reader.fieldnames):
            fail(f"{path}: columns {reader.fieldnames} lack {sorted(wanted)}")
        for row in reader:
            try:
                parts = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            except (TypeError, ValueError):
                fail(f"{path}: unreadable row {row}")
            rows[row["instance"]] = (row["cell"], *parts)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_activity(path):
    pins = {}
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        # the table ends where the loop that applies it begins
        if line.startswith("foreach "):
            if "set_power_pin_activity" not in "\n".join(lines[number - 1:]):
                fail(f"{path}:{number}: unparsed line")
            break
        found = ACTIVITY.match(line.rstrip("\n"))
        if not found:
            fail(f"{path}:{number}: unparsed line")
        pins[found["pin"].replace("\\", "")] = (float(found["rate"]), float(found["duty"]))
    return pins


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def assign_units(netlist, index_of):
    """Unit of each cell: its own name's, else the most common unit of what it drives."""
    count = len(netlist.names)
    units = [unit_of(name) for name in netlist.names]
    drives = [[] for _ in range(count)]
    for index, pins in enumerate(netlist.pins):
        for pin, bits in pins.items():
            if pin not in ("Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"):
                continue
            for bit in bits:
                if bit is None:
                    continue
                drives[index].extend(load for load, _ in netlist.loads.get(bit, []) if load != index)
                if bit in netlist.ports:
                    drives[index].append(-1)
    for _ in range(200):
        changed = 0
        for index in range(count):
            if units[index] is not None:
                continue
            votes = Counter("ports" if load < 0 else units[load] for load in drives[index])
            votes.pop(None, None)
            if votes:
                units[index] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    return {netlist.names[index]: units[index] or "unassigned" for index in range(count)}


def clock_network(netlist):
    """Buffers of the clock tree, the clock of each register and macro, and what stands behind each clock gate."""
    roots = {}
    for bit, kind in netlist.ports.items():
        if kind == "input" and netlist.net_names[bit] in ("clk", "ring_clk"):
            roots[bit] = netlist.net_names[bit]
    if sorted(roots.values()) != ["clk", "ring_clk"]:
        fail("the netlist lacks the clock ports clk and ring_clk")
    tree = set()
    clock_of = {}
    behind = defaultdict(list)
    queue = [(bit, name, None) for bit, name in roots.items()]
    seen = set()
    while queue:
        bit, clock, gate = queue.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for load, pin in netlist.loads.get(bit, []):
            master = netlist.masters[load]
            name = netlist.names[load]
            outputs = [out for key, bits in netlist.pins[load].items() if key in ("Y", "GCLK") for out in bits if out is not None]
            if CLOCK_GATE.match(master) and pin == "CLK":
                clock_of[name] = clock
                queue.extend((out, clock, name) for out in outputs)
            elif BUFFER.match(master) and pin == "A":
                tree.add(name)
                queue.extend((out, clock, gate) for out in outputs)
            elif REGISTER.match(master) and pin == "CLK" or MACRO.match(master) and pin == "clk":
                clock_of[name] = clock
                if gate is not None:
                    behind[gate].append(name)
    return tree, clock_of, behind


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off run's folder, such as build/signoff/bipred_eval")
    parser.add_argument("--netlist", default="build/5x1/final/bipred_eval.v", help="the routed netlist of that run")
    parser.add_argument("--limits", default="signoff/bipred_eval.limits.toml", help="for the assumed macro power")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--compare", help="figures of an earlier run, for a before-and-after table")
    parser.add_argument("--name", default="this run", help="label of this run in the tables")
    args = parser.parse_args()

    run = Path(args.run)
    for path in (run / "report.json", run / "power" / "instances.tsv", run / "activity" / "activity.tcl", Path(args.netlist)):
        if not path.is_file():
            fail(f"{path} is missing")
    figures = json.load(open(run / "report.json")).get("figures", {})
    for key in ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"):
        if key not in figures:
            fail(f"report.json has no figure {key}")
    instances = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    try:
        netlist = read_netlist(args.netlist)
    except Unreadable as error:
        fail(str(error))
    index_of = {name: index for index, name in enumerate(netlist.names)}
    missing = [name for name, row in instances.items() if name not in index_of and not PHYSICAL.match(row[0])]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in {args.netlist}, such as {missing[0]}")
    units = assign_units(netlist, index_of)
    tree, clock_of, behind = clock_network(netlist)

    # assumed macro power from the limits
    assumed_each = {}
    for line in open(args.limits):
        found = re.match(r"\s*macro_mw\s*=\s*\{(.*)\}", line)
        if found:
            for name, value in re.findall(r"(\w+)\s*=\s*([\d.]+)", found.group(1)):
                assumed_each[name] = float(value)
    if not assumed_each:
        fail(f"{args.limits} has no macro_mw")

    clock_rate = activity.get("clk", (0, 0))[0]
    if clock_rate <= 0:
        fail("the activity has no rate for clk")

    # power by class and unit
    table = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    macros = {}
    total = [0.0, 0.0, 0.0, 0.0]
    for name, (cell, internal, switching, leakage, power) in instances.items():
        if PHYSICAL.match(cell):
            if power > 0:
                fail(f"{name} ({cell}) has power {power} mW")
            continue
        if MACRO.match(cell):
            if cell not in assumed_each:
                fail(f"no assumed power for {cell} in {args.limits}")
            clock = activity.get(f"{name}.clk")
            enable = activity.get(f"{name}.ce_in")
            if clock is None or enable is None:
                fail(f"no activity for the clock or chip enable of {name}")
            macros[name] = {"cell": cell, "liberty_mw": power, "assumed_mw": assumed_each[cell],
                            "clock_edges_per_cycle": clock[0] / clock_rate, "enable_duty": enable[1]}
            continue
        if name in tree or name.startswith("memory_clock_buffer"):
            kind = "clock tree"
        elif CLOCK_GATE.match(cell):
            kind = "clock gates"
        elif REGISTER.match(cell) and not name.startswith("spare_"):
            kind = "registers"
        elif name.startswith("hold"):
            kind = "hold buffers"
        else:
            kind = "other logic"
        row = table[(kind, units.get(name, "unassigned") if kind in ("registers", "other logic") else "")]
        row[0] += 1
        for position, value in enumerate((internal, switching, leakage, power)):
            row[position + 1] += value
            total[position] += value

    macro_liberty = sum(entry["liberty_mw"] for entry in macros.values())
    macro_assumed = sum(entry["assumed_mw"] for entry in macros.values())
    cell_power = figures["power_mw"] - figures["macro_power_mw"]
    checks = [
        ("macro power", macro_liberty + macro_assumed, figures["macro_power_mw"]),
        ("standard-cell power", total[3], cell_power),
    ]
    for label, mine, theirs in checks:
        if abs(mine - theirs) > 0.002 * max(theirs, 1.0):
            fail(f"{label} sums to {mine:.3f} mW from the table, against {theirs:.3f} mW in report.json")

    # clock gating on the workload
    # spare flops have their clocks tied low and count with the other logic
    registers = [name for name, row in instances.items() if REGISTER.match(row[0]) and not name.startswith("spare_")]
    gated_names = {name for loads in behind.values() for name in loads}
    gated = Counter()
    unit_registers = Counter()
    for name in registers:
        if name not in clock_of:
            fail(f"{name} is not reached from a clock port")
        key = (units.get(name, "unassigned"), clock_of[name])
        unit_registers[key] += 1
        gated[key] += name in gated_names
    gates = {}
    for name, row in instances.items():
        if not CLOCK_GATE.match(row[0]):
            continue
        enable = activity.get(f"{name}.ENA")
        if enable is None:
            fail(f"no activity for {name}.ENA")
        loads = behind.get(name, [])
        gates[name] = {"enable_duty": enable[1],
                       "registers": sum(1 for load in loads if REGISTER.match(netlist.masters[index_of[load]])),
                       "macros": sum(1 for load in loads if MACRO.match(netlist.masters[index_of[load]]))}

    record = {
        "run": args.name,
        "power_mw": figures["power_mw"],
        "cell_power_mw": cell_power,
        "macro_power_mw": figures["macro_power_mw"],
        "macro_liberty_mw": macro_liberty,
        "macro_assumed_mw": macro_assumed,
        "internal_mw": total[0], "switching_mw": total[1], "leakage_mw": total[2],
        "workload_ns": figures["workload_ns"],
        "classes": {kind: sum(row[4] for (k, _), row in table.items() if k == kind) for kind in CLASSES},
        "counts": {kind: sum(row[0] for (k, _), row in table.items() if k == kind) for kind in CLASSES},
        "units": {f"{kind}|{unit}": row[4] for (kind, unit), row in table.items()},
        "registers": len(registers),
        "registers_gated": sum(gated.values()),
        "registers_clk": sum(count for (unit, clock), count in unit_registers.items() if clock == "clk"),
        "gates": gates,
        "macros": macros,
    }
    if args.json:
        Path(args.json).write_text(json.dumps(record, indent=1, sort_keys=True) + "\n")

    earlier = json.load(open(args.compare)) if args.compare else None

    def column(value, key=None, group=None):
        if earlier is None:
            return f"{value:8.3f}"
        before = (earlier[group] if group else earlier).get(key, 0.0)
        return f"{before:8.3f} {value:8.3f} {value - before:+8.3f}"

    head = "mW before    after   change" if earlier else "mW"
    print(f"power of {args.name}: {run}, workload {figures['workload_ns']:.1f} ns at TT")
    print(f"  {'total':34s} {column(figures['power_mw'], 'power_mw')}")
    print(f"  {'standard cells':34s} {column(cell_power, 'cell_power_mw')}")
    print(f"  {'macros, Liberty':34s} {column(macro_liberty, 'macro_liberty_mw')}")
    print(f"  {'macros, assumed':34s} {column(macro_assumed, 'macro_assumed_mw')}")
    print(f"  {'cells internal':34s} {column(total[0], 'internal_mw')}")
    print(f"  {'cells switching':34s} {column(total[1], 'switching_mw')}")
    print(f"  {'cells leakage':34s} {column(total[2], 'leakage_mw')}")
    print(f"standard cells by class ({head}, cells)")
    for kind in CLASSES:
        print(f"  {kind:34s} {column(record['classes'][kind], kind, 'classes')} {record['counts'][kind]:7d}")
    print("registers and other logic by unit (mW)")
    keys = sorted({key for key in record["units"] if not key.startswith(("clock", "hold"))} |
                  ({key for key in earlier["units"] if not key.startswith(("clock", "hold"))} if earlier else set()),
                  key=lambda key: -record["units"].get(key, 0.0))
    for key in keys:
        kind, unit = key.split("|")
        print(f"  {kind:12s} {unit:21s} {column(record['units'].get(key, 0.0), key, 'units')}")
    print(f"registers behind a clock gate: {record['registers_gated']} of {len(registers)} "
          f"({100.0 * record['registers_gated'] / len(registers):.1f}%); {record['registers_clk']} "
          f"of the {len(registers)} are on clk")
    for unit, clock in sorted(unit_registers, key=lambda key: -unit_registers[key]):
        print(f"  {unit:24s} {clock:9s} {gated[(unit, clock)]:5d} of {unit_registers[(unit, clock)]:5d}")
    print("clock gates on the workload: enable duty, registers and macros behind")
    for name in sorted(gates):
        entry = gates[name]
        print(f"  {name:44s} {entry['enable_duty']:6.3f} {entry['registers']:5d} {entry['macros']:2d}")
    print("macros: Liberty mW, assumed mW, clock edges per clk cycle, chip-enable duty")
    for name in sorted(macros):
        entry = macros[name]
        print(f"  {name:40s} {entry['liberty_mw']:6.3f} {entry['assumed_mw']:5.2f} "
              f"{entry['clock_edges_per_cycle']:6.3f} {entry['enable_duty']:6.3f}")


if __name__ == "__main__":
    main()
