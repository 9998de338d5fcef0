"""Find the nets that release 1.3's patch reads, by function and by register pin.

The nets are searched in the start layout's netlist. A decoded net is one whose
cone reads only ring_node's address and position registers, and whose truth
table over those eleven bits matches the wanted condition. Among matches, the
script prefers nets routed on M4 and below (so that the patch keeps the upper
masks) and then the driver nearest to the spare cluster.
"""
import argparse
import gzip
import re
import sys
from collections import defaultdict

OUTPUTS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK", "IQN"}
ADDRESS = [f"u_ring_node.address[{bit}]" for bit in range(8)]
POSITION = [f"u_ring_node.position[{bit}]" for bit in range(3)]
WIDTH = 1 << 11
FULL = (1 << WIDTH) - 1

# wanted conditions over (address, position)
DECODES = {
    "address_low_zero": lambda address, position: address & 0x0F == 0,
    "address_high_zero": lambda address, position: address & 0xF0 == 0,
    "position_not_2": lambda address, position: position != 2,
    "address_not_control": lambda address, position: address != 0x02,
}

# register pins that the patch reads or rewires
REGISTER_PINS = {
    "limit_pending_n": ("u_ring_sync.limit_pending", "QN"),
    "limit_request_n": ("u_ring_sync.limit_request", "QN"),
    "read_rest_0_next": ("u_ring_node.read_rest[0]", "D"),
    "read_rest_1_next": ("u_ring_node.read_rest[1]", "D"),
    "read_rest_23_next": ("u_ring_node.read_rest[23]", "D"),
}


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin.group(2))
                if function:
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)
    return functions


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        cell, name, pins = match.groups()
        if cell in ("wire", "input", "output", "assign", "module"):
            continue
        connections = re.findall(r"\.(\w+)\(([^()]*?)\)", pins)
        instances[name.lstrip("\\")] = (cell, {pin: net.strip().lstrip("\\").strip() for pin, net in connections})
    return instances


def read_def(path):
    places, layers = {}, defaultdict(set)
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for block in nets.split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        layers[name] = set(re.findall(r"\bM(\d)\b", block))
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return places, layers, units


def evaluate(expression, values):
    tokens = [token for token in re.findall(r"[A-Za-z_0-9]\w*|[!'*+^()]", expression)]
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            value = FULL ^ primary()
        elif token == "(":
            value = either()
            take()
        elif token == "0":
            value = 0
        elif token == "1":
            value = FULL
        else:
            value = values[token]
        while peek() == "'":
            take()
            value ^= FULL
        return value

    def product():
        value = primary()
        while peek() not in (None, "+", "^", ")"):
            if peek() == "*":
                take()
            value &= primary()
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def either():
        value = exclusive()
        while peek() == "+":
            take()
            value |= exclusive()
        return value

    return either()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--cluster", required=True, help="spare cluster prefix, such as spare_ring_sync")
    parser.add_argument("--cones", required=True, help="report of flow/eco_cones.py")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    # the patch rewires exactly the registers whose next state changed
    report = open(args.cones).read()
    changed = sorted(re.findall(r"^  changed (\S+?)\$\S* ", report, re.M))
    added = re.findall(r"^  new (\S+)", report, re.M)
    patched = sorted(stem for stem, pin in REGISTER_PINS.values() if pin == "D")
    if added or changed != patched:
        sys.exit(f"FAIL: the cones show new registers {added} and changed {changed}; the patch covers {patched}")

    functions = read_functions(args.lib)
    instances = read_netlist(args.netlist)
    places, layers, units = read_def(args.def_path)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)

    def register(stem):
        found = [name for name in instances if name == stem or name.startswith(stem + "$")]
        if len(found) != 1:
            sys.exit(f"FAIL: register {stem} matches {len(found)} instances")
        return found[0]

    # truth tables over the eleven address and position bits
    variables = {}
    for index, stem in enumerate(ADDRESS + POSITION):
        mask = 0
        for point in range(WIDTH):
            if (point >> index) & 1:
                mask |= 1 << point
        variables[register(stem)] = mask
    tables = {}

    def table(net, depth=0):
        if net in tables:
            return tables[net]
        tables[net] = None
        if net not in drivers or depth > 40:
            return None
        name, pin = drivers[net]
        cell, pins = instances[name]
        if name in variables:
            result = variables[name] ^ FULL if pin == "QN" else variables[name]
        elif cell in functions and pin in functions[cell]:
            values = {}
            for input_pin, input_net in pins.items():
                if input_pin == pin:
                    continue
                value = table(input_net, depth + 1)
                if value is None:
                    return None
                values[input_pin] = value
            try:
                result = evaluate(functions[cell][pin], values)
            except (KeyError, IndexError):
                return None
        else:
            return None
        tables[net] = result
        return result

    members = [(name, place) for name, place in places.items() if name.startswith(args.cluster + "_")]
    if not members:
        sys.exit(f"FAIL: no cell of the spare cluster {args.cluster}")
    centre = (sum(place[0] for _, place in members) / len(members), sum(place[1] for _, place in members) / len(members))

    def distance(net):
        place = places[drivers[net][0]]
        return (abs(place[0] - centre[0]) + abs(place[1] - centre[1])) / units

    chosen = {}
    lines = []
    for key, condition in DECODES.items():
        wanted = 0
        for point in range(WIDTH):
            if condition(point & 0xFF, point >> 8):
                wanted |= 1 << point
        matches = [net for net in drivers if table(net) == wanted]
        if not matches:
            sys.exit(f"FAIL: no net decodes {key}")
        matches.sort(key=lambda net: (max((int(layer) for layer in layers[net]), default=0) > 4, distance(net)))
        chosen[key] = matches[0]
        for net in matches:
            top = max((int(layer) for layer in layers[net]), default=0)
            lines.append(f"# {key}: {net} driven by {instances[drivers[net][0]][0]}, wired up to M{top}, "
                         f"{distance(net):.1f} um from the cluster{' (taken)' if net == matches[0] else ''}")
    for key, (stem, pin) in REGISTER_PINS.items():
        name = register(stem)
        net = instances[name][1].get(pin)
        if not net:
            sys.exit(f"FAIL: {name} has no net on {pin}")
        chosen[key] = net
        lines.append(f"# {key}: {net} on {name}/{pin}")

    with open(args.tcl, "w") as handle:
        handle.write("# written by flow/eco_nets.py from the start's netlist and DEF\n")
        handle.write("\n".join(lines) + "\n")
        for key, net in chosen.items():
            handle.write(f"set ::eco_net({key}) {{{net}}}\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
