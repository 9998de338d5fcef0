"""Small reader for the parts of a DEF that the floorplan checks need."""

import re


class Def:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.components = {}
        self.pins = {}
        self.rows = []
        section = None
        pin = None
        statement = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    self.die = [n / self.units for n in numbers[:4]]
                elif words[0] == "ROW":
                    self.rows.append((int(words[3]) / self.units, int(words[4]) / self.units))
                elif words[0] in ("COMPONENTS", "PINS") and len(words) >= 2:
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif section == "COMPONENTS":
                    statement += words
                    if ";" in words:
                        self._component(statement)
                        statement = []
                elif section == "PINS":
                    if words[0] == "-":
                        pin = {"name": words[1], "layers": [], "place": None, "use": "SIGNAL"}
                        self.pins[words[1]] = pin
                    if pin is not None:
                        self._pin_line(pin, words)

    def _component(self, words):
        name, master = words[1], words[2]
        entry = {"master": master, "status": None, "x": None, "y": None, "orient": None}
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                entry["status"] = status
                entry["x"] = int(words[at + 2]) / self.units
                entry["y"] = int(words[at + 3]) / self.units
                entry["orient"] = words[at + 5]
        self.components[name.replace("\\", "")] = entry

    def _pin_line(self, pin, words):
        if "USE" in words:
            pin["use"] = words[words.index("USE") + 1]
        if "LAYER" in words:
            pin["layers"].append(words[words.index("LAYER") + 1])
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                pin["place"] = (int(words[at + 2]) / self.units, int(words[at + 3]) / self.units)
