#!/usr/bin/env python3
"""Cones of a functional change: the registers that are new or whose next state changed between two netlists, and their fan-in cells."""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

PATTERN_BITS = 1 << 16


# liberty

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cells[name] = read_cell(body)
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced liberty group")


def read_cell(body):
    cell = {"inputs": [], "outputs": {}, "sequential": False}
    if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
        cell["sequential"] = True
    for match in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
        pin = block_at(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*(\w+)", pin)
        if direction is None:
            continue
        if direction.group(1) == "input":
            cell["inputs"].append(match.group(1))
        elif direction.group(1) == "output":
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin)
            cell["outputs"][match.group(1)] = function.group(1) if function else None
    if re.search(r"\bbus\s*\(", body):
        cell["sequential"] = True
    return cell


def parse_function(text, inputs):
    """A Liberty function as a tree of ("var", pin), ("const", bit), ("not", a)
    and ("and" | "or" | "xor", a, b)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(f"bad function {text}")
        elif token == "!":
            value = ("not", primary())
        elif token in ("0", "1"):
            value = ("const", int(token))
        elif token in inputs:
            value = ("var", token)
        else:
            raise ValueError(f"bad function {text}: {token}")
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, primary())
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = ("xor", value, product())
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, exclusive())
        return value

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"bad function {text}")
    return tree


def python_term(tree):
    kind = tree[0]
    if kind == "var":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(~{python_term(tree[1])} & M)"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_term(tree[1])} {operator} {python_term(tree[2])})"


def compile_function(text, inputs):
    return eval(f"lambda v, M: {python_term(parse_function(text, inputs))}")


# netlist

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, flags=re.S)
    body = text[header.end():text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output"):
            width = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            name = width.group(5)
            if width.group(2):
                high, low = int(width.group(3)), int(width.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = width.group(1)
            else:
                ports[name] = width.group(1)
            continue
        if words[0] in ("wire", "assign"):
            if words[0] == "assign":
                raise ValueError(f"assign statements are not read: {statement[:80]}")
            continue
        master, rest = words
        name_match = re.match(r"(\\\S+|\S+)\s*\((.*)\)\s*$", rest, flags=re.S)
        name = name_match.group(1)
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)\s]*)\s*\)", name_match.group(2)):
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = [clean_net(bit) for bit in value[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
            elif value:
                pins[pin.group(1)] = clean_net(value)
        instances[name] = (master, pins)
    return ports, instances


def clean_net(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def split_statements(body):
    statement = []
    escaped = False
    for character in body:
        if escaped:
            if character.isspace():
                escaped = False
        elif character == "\\":
            escaped = True
        elif character == ";":
            yield "".join(statement).strip()
            statement = []
            continue
        statement.append(character)


# simulation

class Design:
    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                raise ValueError(f"{path}: no liberty cell {master} for {name}")
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell["outputs"] or (cell["sequential"] and base not in cell["inputs"]):
                    if net in self.driver:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if master.startswith("DFF"):
                self.registers[name] = pins
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)

    def leaf_key(self, net):
        """Identity of a net that no combinational cell drives, else None."""
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if name == "port":
            return ("port", pin)
        cell = self.library[self.instances[name][0]]
        if cell["sequential"] or cell["outputs"].get(pin.split("[")[0]) is None:
            return ("cell", name, pin)
        return None

    def order(self):
        """Combinational cells from the leaves on."""
        pending = {}
        ready = []
        for name, (master, pins) in self.instances.items():
            cell = self.library[master]
            if cell["sequential"]:
                continue
            inputs = [net for pin, net in pins.items() if pin in cell["inputs"]]
            count = 0
            for net in inputs:
                if self.leaf_key(net) is None:
                    count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        dependants = defaultdict(list)
        for name in pending:
            master, pins = self.instances[name]
            for pin, net in pins.items():
                if pin in self.library[master]["inputs"] and self.leaf_key(net) is None:
                    dependants[self.driver[net][0]].append(name)
        ordered = []
        while ready:
            name = ready.pop()
            ordered.append(name)
            for other in dependants[name]:
                pending[other] -= 1
                if pending[other] == 0:
                    ready.append(other)
        if len(ordered) != len(pending):
            raise ValueError("combinational loop in the netlist")
        return ordered

    def simulate(self, leaf_value):
        mask = (1 << PATTERN_BITS) - 1
        values = {}

        def value_of(net):
            if net in values:
                return values[net]
            key = self.leaf_key(net)
            if key is None:
                raise ValueError(f"{net} read before it is computed")
            values[net] = leaf_value(key)
            return values[net]

        for name in self.order():
            master, pins = self.instances[name]
            cell = self.library[master]
            inputs = {pin: value_of(pins[pin]) for pin in cell["inputs"] if pin in pins}
            for pin, function in cell["outputs"].items():
                if pin in pins and function is not None:
                    values[pins[pin]] = cell["compiled"][pin](inputs, mask)
        return values, value_of


def compile_library(library):
    for cell in library.values():
        cell["compiled"] = {}
        for pin, function in cell["outputs"].items():
            if function is not None and not cell["sequential"]:
                cell["compiled"][pin] = compile_function(function, cell["inputs"])


def clock_source(design, net):
    for _ in range(64):
        driver = design.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if name == "port":
            return ("port", pin)
        master, pins = design.instances[name]
        if master.startswith(("BUF", "INV")):
            net = pins["A"]
            continue
        return ("cell", name)
    return ("deep", net)


def flop_kind(master):
    """A flop's function, whatever its drive strength."""
    return re.sub(r"x\d+(p\d+)?_", "_", master)


class NewSupport:
    """Whether a net's cone reads one of the given registers."""

    def __init__(self, design, registers):
        self.design = design
        self.registers = registers
        self.known = {}

    def of(self, net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.known:
                continue
            key = self.design.leaf_key(current)
            if key is not None:
                self.known[current] = key[0] == "cell" and key[1] in self.registers
                continue
            name = self.design.driver[current][0]
            master, pins = self.design.instances[name]
            inputs = [pins[p] for p in self.design.library[master]["inputs"] if p in pins]
            if not expanded:
                stack.append((current, True))
                stack.extend((n, False) for n in inputs if n not in self.known)
                continue
            self.known[current] = any(self.known[n] for n in inputs)
        return self.known[net]


# cones

def cone(design, net, seen):
    """Cells behind a net down to leaves, each after the cells it reads."""
    cells = []

    def visit(net):
        if design.leaf_key(net) is not None:
            return
        name = design.driver[net][0]
        if name in seen:
            return
        seen.add(name)
        master, pins = design.instances[name]
        for pin in design.library[master]["inputs"]:
            if pin in pins:
                visit(pins[pin])
        cells.append(name)

    visit(net)
    return cells


def layout_name(name):
    """An instance name as the layout database keeps it, brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def reference(design, net, new_registers, old_registers):
    """A leaf net as the layout knows it, or a net that the patch creates."""
    key = design.leaf_key(net)
    if key is None:
        return f"new eco_net_{net.strip('_')}"
    if key[0] == "port":
        return f"port {tcl_word(key[1])}"
    if key[0] == "cell":
        name = key[1]
        if name in new_registers:
            return f"new eco_net_{net.strip('_')}"
        if name in old_registers:
            return f"register {tcl_word(layout_name(name))}"
        return f"pin {tcl_word(layout_name(name))} {key[2]}"
    raise ValueError(f"net {net} is undriven in the new netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the start layout's synthesis")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", help="patch that copies the cones, for a functional ECO")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.lib)
    compile_library(library)
    old = Design(arguments.old, library)
    new = Design(arguments.new, library)

    generator = random.Random(arguments.seed)
    patterns = {}

    # A quarter of the patterns is uniform; in the others each leaf is one with
    # a chance of 1/8, 7/8, or one of the three drawn for the leaf, so that
    # decoded conditions (an address, a count) are met often.
    quarter = PATTERN_BITS // 4

    def word(chance):
        if chance == "low":
            return generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
        if chance == "high":
            return generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
        return generator.getrandbits(quarter)

    def leaf_value(key):
        if key not in patterns:
            parts = [word("even"), word("low"), word("high"), word(generator.choice(("low", "even", "high")))]
            patterns[key] = sum(part << (index * quarter) for index, part in enumerate(parts))
        return patterns[key]

    _, old_value = old.simulate(leaf_value)
    _, new_value = new.simulate(leaf_value)

    missing = sorted(set(old.registers) - set(new.registers))
    if missing:
        sys.exit(f"FAIL: registers of the start that the new netlist lacks: {', '.join(missing[:10])}")

    added = sorted(set(new.registers) - set(old.registers))
    # A register is changed when its next state reads a new register, or
    # differs from the old one on a pattern. One that differs only where no
    # pattern reaches is left out here, and then the sign-off equivalence of
    # the patched layout with the new netlist fails.
    reads_new = NewSupport(new, set(new.registers) - set(old.registers))
    changed = []
    for name in sorted(set(new.registers) & set(old.registers)):
        new_pins = new.registers[name]
        old_pins = old.registers[name]
        if flop_kind(new.instances[name][0]) != flop_kind(old.instances[name][0]):
            changed.append((name, "cell"))
        elif clock_source(new, new_pins["CLK"]) != clock_source(old, old_pins["CLK"]):
            changed.append((name, "clock"))
        elif reads_new.of(new_pins["D"]):
            changed.append((name, "reads a new register"))
        elif new_value(new_pins["D"]) != old_value(old_pins["D"]):
            changed.append((name, "next state"))
    for name, why in changed:
        if why not in ("next state", "reads a new register"):
            sys.exit(f"FAIL: {name} changed its {why}, which the patch does not cover")

    outputs_changed = []
    for port, direction in sorted(new.ports.items()):
        if direction != "output":
            continue
        if port.startswith("scan_out"):
            continue
        if new_value(port) != old_value(port):
            outputs_changed.append(port)
    if outputs_changed:
        sys.exit(f"FAIL: output ports changed, which the patch does not cover: {', '.join(outputs_changed)}")

    new_registers = set(added)
    old_registers = set(old.registers)
    seen = set()
    cells = []
    patched = [name for name, _ in changed] + added
    for name in patched:
        cells.extend(cone(new, new.registers[name]["D"], seen))

    with open(arguments.tcl or "/dev/null", "w") as handle:
        handle.write(f"# written by flow/eco_cones.py from {arguments.old} and {arguments.new}\n")
        handle.write("set ::eco_registers {\n")
        for name in patched:
            pins = new.registers[name]
            master = new.instances[name][0]
            clock = clock_source(new, pins["CLK"])
            clock_word = f"port {clock[1]}" if clock[0] == "port" else f"gate {tcl_word(layout_name(clock[1]))}"
            state = "new" if name in new_registers else "changed"
            handle.write(f"    {{{tcl_word(layout_name(name))} {state} {master} {{{reference(new, pins['D'], new_registers, old_registers)}}}"
                         f" {{{reference(new, pins['QN'], new_registers, set())}}} {{{clock_word}}}}}\n")
        handle.write("}\n")
        handle.write("set ::eco_cells {\n")
        for name in cells:
            master, pins = new.instances[name]
            cell = library[master]
            connections = []
            for pin in cell["inputs"]:
                if pin in pins:
                    connections.append(f"{pin} {{{reference(new, pins[pin], new_registers, old_registers)}}}")
            for pin in cell["outputs"]:
                if pin in pins:
                    connections.append(f"{pin} {{new eco_net_{pins[pin].strip('_')}}}")
            handle.write(f"    {{eco_{name.strip('_')} {master} {{{' '.join(connections)}}}}}\n")
        handle.write("}\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"registers in both netlists: {len(set(new.registers) & set(old.registers))}, "
                     f"the rest equal on {PATTERN_BITS} random patterns\n")
        handle.write(f"new registers: {len(added)}\n")
        for name in added:
            handle.write(f"  new {name}\n")
        handle.write(f"changed registers: {len(changed)}\n")
        for name, why in changed:
            handle.write(f"  changed {name} ({why})\n")
        handle.write(f"cone cells in the new netlist: {len(cells)}\n")
    print(f"eco cones: {len(added)} new and {len(changed)} changed registers, {len(cells)} cells in their cones")


if __name__ == "__main__":
    main()
