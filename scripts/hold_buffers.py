#!/usr/bin/env python3
"""Hold buffers of a flat Verilog netlist, counted by the kind of path they delay."""

import argparse
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<bad>.)
""", re.X | re.S)

DRIVER_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
CLOCK_PINS = {"CLK", "clk"}
INVERTER = re.compile(r"(INV|CKINV)")
CLASSES = ("scan link", "sram input", "other")
SOURCES = ("flop", "port", "macro", "logic")


class Unreadable(Exception):
    pass


class Tokens:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.stream = TOKEN.finditer(text)
        self.ahead = None
        self.advance()

    def advance(self):
        for found in self.stream:
            kind = found.lastgroup
            if kind == "space":
                continue
            if kind == "bad":
                self.fail(f"unexpected character {found.group()!r}", found.start())
            self.ahead = (kind, found.group(), found.start())
            return
        self.ahead = None

    def fail(self, message, position=None):
        if position is None:
            position = self.ahead[2] if self.ahead else len(self.text)
        line = self.text.count("\n", 0, position) + 1
        raise Unreadable(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.ahead[1] if self.ahead else None

    def take(self, *wanted):
        if self.ahead is None:
            self.fail("unexpected end of file")
        kind, value, _ = self.ahead
        if wanted and value not in wanted:
            self.fail(f"expected {' or '.join(wanted)}, found {value!r}")
        self.advance()
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind == "escaped":
            return value[1:]
        if kind != "name":
            self.fail(f"expected a name, found {value!r}")
        return value

    def integer(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            self.fail(f"expected an index, found {value!r}")
        return int(value)


class Netlist:
    def __init__(self):
        self.names = []
        self.masters = []
        self.pins = []
        self.nets = {}
        self.net_names = []
        self.loads = defaultdict(list)
        self.ranges = {}
        self.ports = {}
        self.aliases = []

    def net(self, name):
        if name not in self.nets:
            self.nets[name] = len(self.net_names)
            self.net_names.append(name)
        return self.nets[name]

    def bits(self, name, high, low):
        step = -1 if high > low else 1
        return [self.net(f"{name}[{index}]") for index in range(high, low + step, step)]

    def expression(self, tokens):
        """Net bits of a connection, with None for a constant bit."""
        if tokens.peek() == "{":
            tokens.take("{")
            found = self.expression(tokens)
            while tokens.peek() == ",":
                tokens.take(",")
                found += self.expression(tokens)
            tokens.take("}")
            return found
        if tokens.ahead and tokens.ahead[0] == "number":
            _, value = tokens.take()
            width = int(value.split("'")[0] or 1) if "'" in value else 1
            return [None] * width
        name = tokens.identifier()
        if tokens.peek() == "[":
            tokens.take("[")
            high = tokens.integer()
            low = high
            if tokens.peek() == ":":
                tokens.take(":")
                low = tokens.integer()
            tokens.take("]")
            return self.bits(name, high, low)
        if name in self.ranges:
            return self.bits(name, *self.ranges[name])
        return [self.net(name)]

    def declaration(self, tokens, kind):
        span = None
        if tokens.peek() == "[":
            tokens.take("[")
            high = tokens.integer()
            tokens.take(":")
            span = (high, tokens.integer())
            tokens.take("]")
        while True:
            name = tokens.identifier()
            if span:
                self.ranges[name] = span
            if kind in ("input", "output", "inout"):
                for bit in (self.bits(name, *span) if span else [self.net(name)]):
                    self.ports[bit] = kind
            if tokens.take(",", ";")[1] == ";":
                return

    def instance(self, tokens, master):
        if tokens.peek() == "#":
            tokens.fail(f"parameters on an instance of {master} are not supported")
        name = tokens.identifier()
        index = len(self.names)
        pins = {}
        tokens.take("(")
        while tokens.peek() != ")":
            if tokens.peek() != ".":
                tokens.fail(f"instance {name} connects by position, which is not supported")
            tokens.take(".")
            pin = tokens.identifier()
            tokens.take("(")
            bits = [] if tokens.peek() == ")" else self.expression(tokens)
            tokens.take(")")
            pins[pin] = bits
            for position, bit in enumerate(bits):
                if bit is not None:
                    label = f"{pin}[{len(bits) - 1 - position}]" if len(bits) > 1 else pin
                    self.loads[bit].append((index, label))
            if tokens.peek() == ",":
                tokens.take(",")
        tokens.take(")")
        tokens.take(";")
        self.names.append(name)
        self.masters.append(master)
        self.pins.append(pins)

    def join_aliases(self):
        """Merge the nets of assign statements into one net each."""
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in self.aliases:
            parent[root(left)] = root(right)
        if not parent:
            return
        loads = defaultdict(list)
        for net, connections in self.loads.items():
            loads[root(net)].extend(connections)
        self.loads = loads
        self.ports = {root(net): kind for net, kind in self.ports.items()}
        for pins in self.pins:
            for pin, bits in pins.items():
                pins[pin] = [None if bit is None else root(bit) for bit in bits]


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    tokens = Tokens(text, path)
    netlist = Netlist()
    modules = 0
    while tokens.peek() is not None:
        kind, word = tokens.take()
        if kind == "escaped":
            word = word[1:]
        elif kind != "name":
            tokens.fail(f"expected a statement, found {word!r}")
        if word == "module":
            modules += 1
            if modules > 1:
                tokens.fail("more than one module, but a flat netlist is expected")
            tokens.identifier()
            tokens.take("(")
            while tokens.peek() != ")":
                tokens.identifier()
                if tokens.peek() == ",":
                    tokens.take(",")
            tokens.take(")")
            tokens.take(";")
        elif word in ("input", "output", "inout", "wire"):
            netlist.declaration(tokens, word)
        elif word == "assign":
            left = netlist.expression(tokens)
            tokens.take("=")
            right = netlist.expression(tokens)
            tokens.take(";")
            if len(left) != len(right):
                tokens.fail("assign with sides of different widths")
            netlist.aliases += [(a, b) for a, b in zip(left, right) if a is not None and b is not None]
        elif word == "endmodule":
            continue
        else:
            netlist.instance(tokens, word)
    if modules != 1:
        raise Unreadable(f"{path}: no module found")
    netlist.join_aliases()
    return netlist


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        formatter_class=argparse.RawDescriptionHelpFormatter,
        epilog="""
Hold buffers are the buffer instances (master matching --buffers) whose names
match --names, as repair_timing -hold names them. Names carry no stage, so the
netlist alone cannot split the count by the step that inserted them.

From each hold buffer the output is followed forward through every buffer
(hold or not) to the first pins that are not buffer inputs. Each buffer is then
classed by those sink pins:
  sram input  some sink is a pin of a macro (master matching --macros)
  scan link   otherwise, some sink is a scan input (pin SI)
  other       everything else, including an output port or no sink

Column shared counts the buffers of a class that also reach other sinks (for
a scan link, a functional load behind the same buffer).

The input is followed back through buffers and inverters to its driver, which
is a flop (pin Q or QN), a port, a macro or other logic. A chain is counted at
its first hold buffer, the one with no other hold buffer on that way back.

Pins Y, Q, QN, CON, SN, GCLK, H and L of cells, and pins of macros ending in
_out, are taken as outputs. With --all-buffers, every buffer that reaches no
clock pin (CLK, clk) is counted in place of the named hold buffers, for a
netlist whose names do not mark them.
""")
    parser.add_argument("netlist", help="flat Verilog netlist of a layout stage (e.g. 6_final.v)")
    parser.add_argument("--names", default=r"hold\d+", help=r"hold buffer instance names (default hold\d+)")
    parser.add_argument("--buffers", default=r"(BUF|HB)", help="buffer masters, matched at the start (default BUF|HB)")
    parser.add_argument("--macros", default=r"fakeram",
                        help="SRAM macro masters, matched at the start (default fakeram)")
    parser.add_argument("--all-buffers", action="store_true", help="count every buffer off the clock tree")
    arguments = parser.parse_args()

    try:
        netlist = read_netlist(arguments.netlist)
    except (Unreadable, OSError, UnicodeDecodeError) as problem:
        sys.exit(f"error: {problem}")
    hold_name = re.compile(arguments.names)
    buffer_master = re.compile(arguments.buffers)
    macro_master = re.compile(arguments.macros)

    count = len(netlist.names)
    is_buffer = [bool(buffer_master.match(master)) for master in netlist.masters]
    is_inverter = [bool(INVERTER.match(master)) for master in netlist.masters]
    is_macro = [bool(macro_master.match(master)) for master in netlist.masters]

    def is_output(index, pin):
        pin = pin.split("[")[0]
        return pin in DRIVER_PINS or (is_macro[index] and pin.endswith("_out"))

    def driver(net):
        found = [(index, pin) for index, pin in netlist.loads.get(net, ()) if is_output(index, pin)]
        if len(found) > 1:
            sys.exit(f"error: net {netlist.net_names[net]} has {len(found)} drivers")
        return found[0] if found else None

    def output_nets(index):
        return [bit for pin, bits in netlist.pins[index].items() if is_output(index, pin) for bit in bits
                if bit is not None]

    def input_net(index):
        inputs = [bits for pin, bits in netlist.pins[index].items() if not is_output(index, pin)]
        if len(inputs) != 1 or len(inputs[0]) != 1:
            sys.exit(f"error: buffer {netlist.names[index]} ({netlist.masters[index]}) has no single input")
        return inputs[0][0]

    def forward(start):
        sinks = set()
        seen = {start}
        stack = [start]
        while stack:
            index = stack.pop()
            for net in output_nets(index):
                if netlist.ports.get(net) == "output":
                    sinks.add((None, netlist.net_names[net]))
                for load, pin in netlist.loads[net]:
                    if load == index:
                        continue
                    if is_output(load, pin):
                        sys.exit(f"error: net {netlist.net_names[net]} has more than one driver")
                    if is_buffer[load]:
                        if load not in seen:
                            seen.add(load)
                            stack.append(load)
                    else:
                        sinks.add((load, pin))
        return sinks

    def backward(index):
        """First driver behind a buffer that is neither buffer nor inverter, and whether a hold buffer was passed."""
        passed_hold = False
        for _ in range(count):
            net = input_net(index)
            if net is None:
                return "logic", passed_hold
            source = driver(net)
            if source is None:
                return ("port" if netlist.ports.get(net) == "input" else "logic"), passed_hold
            index, pin = source
            if not (is_buffer[index] or is_inverter[index]):
                if is_macro[index]:
                    return "macro", passed_hold
                return ("flop" if pin in ("Q", "QN") else "logic"), passed_hold
            passed_hold = passed_hold or index in chosen
        sys.exit(f"error: buffer loop behind {netlist.names[index]}")

    named = [index for index in range(count) if hold_name.fullmatch(netlist.names[index])]
    if arguments.all_buffers:
        chosen = set()
        for index in range(count):
            if is_buffer[index] and not any(pin in CLOCK_PINS for _, pin in forward(index)):
                chosen.add(index)
        label = "buffers off the clock tree"
    else:
        if not named:
            sys.exit(f"error: no instance name matches {arguments.names!r}, so hold buffers cannot be told "
                     "apart by name (try --all-buffers)")
        strays = [index for index in named if not is_buffer[index]]
        if strays:
            sys.exit(f"error: {len(strays)} instances named as hold buffers are not buffers, "
                     f"e.g. {netlist.names[strays[0]]} ({netlist.masters[strays[0]]})")
        chosen = set(named)
        label = "hold buffers"

    buffers = Counter()
    chains = Counter()
    sink_pins = defaultdict(set)
    sources = defaultdict(Counter)
    unloaded = 0
    shared = Counter()
    masters = Counter()
    for index in sorted(chosen):
        sinks = forward(index)
        macro_sinks = sum(load is not None and is_macro[load] for load, _ in sinks)
        scan_sinks = sum(load is not None and pin == "SI" for load, pin in sinks)
        if macro_sinks:
            kind = "sram input"
            shared[kind] += macro_sinks < len(sinks)
        elif scan_sinks:
            kind = "scan link"
            shared[kind] += scan_sinks < len(sinks)
        else:
            kind = "other"
            unloaded += not sinks
        source, behind_hold = backward(index)
        buffers[kind] += 1
        masters[netlist.masters[index]] += 1
        sources[kind][source] += 1
        sink_pins[kind].update(sinks)
        if not behind_hold:
            chains[kind] += 1

    print(f"{label} in {arguments.netlist}: {len(chosen)} of {sum(is_buffer)} buffers, {count} instances")
    print()
    header = ["class", "buffers", "shared", "chains", "sink_pins"] + [f"from_{source}" for source in SOURCES]
    rows = [[kind, buffers[kind], shared[kind], chains[kind], len(sink_pins[kind])]
            + [sources[kind][source] for source in SOURCES] for kind in CLASSES]
    rows.append(["total", sum(buffers.values()), sum(shared.values()), sum(chains.values()),
                 sum(len(pins) for pins in sink_pins.values())]
                + [sum(sources[kind][source] for kind in CLASSES) for source in SOURCES])
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    for row in cells:
        print("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))
    print()
    print("masters: " + ", ".join(f"{master} {number}" for master, number in masters.most_common()))
    other_sinks = Counter("port" if load is None else f"{netlist.masters[load].split('_ASAP7')[0]}/{pin}"
                          for load, pin in sink_pins["other"])
    if other_sinks:
        print("sink pins of other: " + ", ".join(f"{sink} {number}" for sink, number in other_sinks.most_common(10)))
    if unloaded:
        print(f"buffers without a sink: {unloaded}")


if __name__ == "__main__":
    main()
