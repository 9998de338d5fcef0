"""Pin-level edits of the flat routed netlist, for the scan faults."""

import re

from built import final, rewrite

PATH = final("bipred_eval.v")
THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
OUTPUTS = ("Y", "QN", "Q", "GCLK", "H", "L")

instance = re.compile(r"^ *([A-Za-z_]\w*) +(\\\S+|[A-Za-z_]\w*) *\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]*)\)")


class Netlist:
    def __init__(self, path=PATH):
        self.path = path
        self.text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for found in instance.finditer(self.text):
            master, name = found.group(1), found.group(2).lstrip("\\")
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            pins = {pin: net.strip() for pin, net in connection.findall(found.group(3)) if net.strip()}
            self.cells[name] = (master, pins, found.span(3))
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.edits = []

    def flop(self, stem):
        names = [n for n in self.cells if n.split("$")[0] == stem and self.cells[n][0].startswith("SDFH")]
        if len(names) != 1:
            raise SystemExit(f"{len(names)} scan flops named {stem}")
        return names[0]

    def net(self, name, pin):
        return self.cells[name][1][pin]

    def scan_hop(self, net):
        """The single SI pin or port that a scan net reaches through buffers and inverters."""
        stops, queue = [], [net]
        while queue:
            current = queue.pop()
            if re.fullmatch(r"scan_out\[\d+\]", current):
                stops.append(("port", current, None))
            for name, pin in self.loads.get(current, []):
                master, pins, _ = self.cells[name]
                if pin == "SI" and master.startswith("SDFH"):
                    stops.append((name, current, pin))
                elif pin == "A" and THROUGH.match(master):
                    if re.fullmatch(r"scan_out\[\d+\]", pins["Y"]):
                        stops.append(("port", current, (name, "A")))
                    else:
                        queue.append(pins["Y"])
        if len(stops) != 1:
            raise SystemExit(f"{len(stops)} scan stops after {net}")
        return stops[0]

    def scan_source(self, net):
        """The scan flop whose QN reaches a net through buffers and inverters, if any."""
        while net in self.driver:
            name, pin = self.driver[net]
            master, pins, _ = self.cells[name]
            if master.startswith("SDFH") and pin == "QN":
                return name
            if not THROUGH.match(master):
                break
            net = pins["A"]
        return None

    def connect(self, name, pin, net):
        if any(edit[0] == name for edit in self.edits):
            raise SystemExit(f"{name} edited twice")
        self.edits.append((name, pin, net))

    def write(self):
        def apply(text):
            for name, pin, net in sorted(self.edits, key=lambda edit: -self.cells[edit[0]][2][0]):
                start, end = self.cells[name][2]
                old, new = (n + " " if n.startswith("\\") else n for n in (self.cells[name][1][pin], net))
                body, count = re.subn(r"\.%s\(%s\)" % (pin, re.escape(old)), lambda _: f".{pin}({new})", text[start:end])
                if count != 1:
                    raise SystemExit(f"{name}: pin {pin} not found once")
                text = text[:start] + body + text[end:]
            return text

        rewrite(self.path, apply)
