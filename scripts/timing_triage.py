#!/usr/bin/env python3
"""Near-critical endpoints of a sign-off run, grouped by mode, corner, check and unit.

With --report, the worst paths of one flow stage (report_checks with
-format full_clock_expanded, one path per endpoint) are grouped instead, by
start and end unit and by class: what starts the path (port, macro,
register) and what ends it (port, macro, register, clock gate).
"""

import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CHECKS = (("setup", "max"), ("hold", "min"))

# record kinds of sta.tsv that carry no slack
OTHER_RECORDS = {"call", "cell", "cell_arc", "clock", "loaded", "macro_pin", "nearest", "port",
                 "reference", "register", "sdc", "sink", "width", "worst"}

NUMBER = r"-?\d+\.\d+"
POINT = re.compile(r"(Startpoint|Endpoint): (\S+)(?: \((.*)\))?")
NOTE = re.compile(r"\s+\((.*)\)")
PORT_NOTE = re.compile(r"(input|output|inout|bidirect) port\b")
WARNING = re.compile(r"\[WARNING [A-Z]+-\d+\] ")
HEADER = re.compile(r"Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description")
RULE = re.compile(r"-+")
PIN_ROW = re.compile(rf"\s*(?:\d+\s+)?(?:{NUMBER}\s+){{1,4}}[\^v] (\S+) \((\S+)\)")
TEXT_ROW = re.compile(rf"\s*(?:{NUMBER}\s+){{1,3}}(?:[\^v] )?(.+)")
SLACK_ROW = re.compile(rf"\s*({NUMBER})\s+slack \((MET|VIOLATED)\)")
TEXTS = re.compile(r"clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((ideal|propagated)\)"
                   r"|clock uncertainty|clock reconvergence pessimism|library (setup|hold) time|(max|min)_delay"
                   r"|(input|output) external delay|data (arrival|required) time|time borrowed from endpoint"
                   r"|clock gating (setup|hold) time")


class Unreadable(Exception):
    pass


def split_pin(name):
    """Instance and pin of a full pin name, splitting at the last unescaped slash."""
    for position in range(len(name) - 1, -1, -1):
        if name[position] == "/" and (position == 0 or name[position - 1] != "\\"):
            return name[:position], name[position + 1:]
    return None, name


def unit_of(instance, is_port, macros):
    if is_port:
        return "port"
    if instance in macros:
        return instance.replace("\\", "")
    parts = re.split(r"\\?[./]", instance, maxsplit=1)
    return parts[0] if len(parts) > 1 else "top"


def read_tsv(path):
    """Worst slack per endpoint pin and side, and the macro instances."""
    endpoints = {"max": {}, "min": {}}
    macros = set()
    finished = False
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if finished:
                raise Unreadable(f"{path}:{number}: text after the end record")
            if kind == "end" and len(fields) == 1:
                finished = True
            elif kind == "slack":
                if len(fields) != 7 or fields[1] not in endpoints or fields[3] not in ("0", "1") or not fields[5]:
                    raise Unreadable(f"{path}:{number}: slack record not understood: {line.strip()!r}")
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise Unreadable(f"{path}:{number}: slack {fields[4]!r} is not a number")
                end_pin, start_pin = fields[5], fields[6]
                start_instance, _ = split_pin(start_pin)
                end_instance, _ = split_pin(end_pin)
                entry = (slack, start_instance or start_pin, start_instance is None,
                         end_instance or end_pin, fields[3] == "1" or end_instance is None)
                known = endpoints[fields[1]].get(end_pin)
                if known is None or slack < known[0]:
                    endpoints[fields[1]][end_pin] = entry
            elif kind == "macro_pin" and len(fields) == 2:
                instance, _ = split_pin(fields[1])
                if instance is None:
                    raise Unreadable(f"{path}:{number}: macro pin without an instance: {fields[1]!r}")
                macros.add(instance)
            elif kind not in OTHER_RECORDS:
                raise Unreadable(f"{path}:{number}: record not understood: {line.strip()[:120]!r}")
    if not finished:
        raise Unreadable(f"{path}: no end record, so the file is cut short")
    return endpoints, macros


def read_point(lines, index, label, path):
    """Name, port flag and following line index of a Startpoint or Endpoint entry."""
    line = lines[index] if index < len(lines) else ""
    found = POINT.fullmatch(line)
    if not found or found.group(1) != label:
        raise Unreadable(f"{path}:{index + 1}: expected a {label} line: {line!r}")
    note = found.group(3)
    index += 1
    if note is None:
        continued = NOTE.fullmatch(lines[index]) if index < len(lines) else None
        if not continued:
            raise Unreadable(f"{path}:{index + 1}: expected the note under {label} {found.group(2)}")
        note = continued.group(1)
        index += 1
    return found.group(2), PORT_NOTE.match(note) is not None, index


def read_report(path, side):
    """Worst slack per endpoint of a path report (report_checks, full_clock_expanded)."""
    endpoints = {}
    with open(path) as report:
        lines = [line.rstrip("\n") for line in report]
    index = 0
    while index < len(lines):
        # the timer's warnings stand apart from the paths
        if not lines[index].strip() or lines[index].strip() == "No paths found." or WARNING.match(lines[index]):
            index += 1
            continue
        path_start = index + 1
        start, start_port, index = read_point(lines, index, "Startpoint", path)
        end, end_port, index = read_point(lines, index, "Endpoint", path)

        end_pin = None
        end_cell = None
        start_cell = None
        slack = None
        arrived = False
        while index < len(lines) and slack is None:
            line = lines[index]
            index += 1
            if line.startswith("Path Group: ") or not line.strip() or HEADER.fullmatch(line.strip()) \
                    or RULE.fullmatch(line.strip()):
                continue
            if line.startswith("Path Type: "):
                if line[len("Path Type: "):] != side:
                    raise Unreadable(f"{path}:{index}: path type {line[11:]!r}, expected {side!r}")
                continue
            found = SLACK_ROW.fullmatch(line)
            if found:
                slack = float(found.group(1))
                continue
            found = PIN_ROW.fullmatch(line)
            if found:
                if not arrived:
                    if start_cell is None and (split_pin(found.group(1))[0] == start or found.group(1) == start):
                        start_cell = found.group(2)
                    end_pin, end_cell = found.group(1), found.group(2)
                continue
            found = TEXT_ROW.fullmatch(line)
            if found and TEXTS.fullmatch(found.group(1)):
                arrived = arrived or found.group(1) == "data arrival time"
                continue
            raise Unreadable(f"{path}:{index}: line not understood: {line!r}")
        if slack is None or end_pin is None:
            raise Unreadable(f"{path}:{path_start}: path without an endpoint pin or a slack line")

        known = endpoints.get(end_pin)
        if known is None or slack < known[0]:
            endpoints[end_pin] = (slack, start, start_port, end, end_port,
                                  path_class(start_port, start_cell, end_port, end_pin, end_cell))
    return endpoints


def path_class(start_port, start_cell, end_port, end_pin, end_cell):
    """Kind of the path's start and end: port, macro, register or clock gate."""
    def kind(is_port, cell, pin):
        if is_port:
            return "port"
        if cell.startswith("fakeram"):
            return "macro"
        if cell.startswith("ICG"):
            return "gate"
        return "reg"
    _, pin = split_pin(end_pin)
    return f"{kind(start_port, start_cell or '', '')}>{kind(end_port, end_cell or '', pin)}"


def triage_report(path, threshold, side):
    """Groups of one flow report's endpoints below the threshold, by units and class."""
    try:
        endpoints = read_report(path, side)
    except (Unreadable, OSError, UnicodeDecodeError) as problem:
        sys.exit(f"error: {problem}")
    if not endpoints:
        sys.exit(f"error: {path} holds no path")
    # the flow reports in the library's time unit, ps for this kit
    below = [entry for entry in endpoints.values() if entry[0] < threshold]
    grouped = {}
    for slack, start, start_port, end, end_port, kind in below:
        key = (unit_of(start, start_port, set()), unit_of(end, end_port, set()), kind)
        count, least = grouped.get(key, (0, slack))
        grouped[key] = (count + 1, min(least, slack))
    return endpoints, below, sorted(grouped.items(), key=lambda item: item[1][1])


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Reads timing/<mode>/<corner>/{setup.rpt,hold.rpt,sta.tsv} for modes func and shift and "
               "corners SS, TT and FF. An endpoint counts once per check, at its worst slack and with the "
               "startpoint of that path. The unit of a pin is the first level of its instance name, "
               "'port' for a top-level port and the full instance name for an SRAM macro. Each figure "
               "comes from whichever file lists more endpoints below the threshold, sta.tsv on a tie, "
               "because sta.tsv holds every endpoint and the .rpt files the worst paths of each group.")
    parser.add_argument("folder", nargs="?", help="sign-off folder of a run, holding timing/")
    parser.add_argument("--report", metavar="RPT",
                        help="one flow stage's setup paths (report_checks -format full_clock_expanded) in place of "
                             "a sign-off folder, in ps; macros are told by their cell names (fakeram*)")
    parser.add_argument("--setup", type=float, default=50.0, metavar="PS",
                        help="setup slack threshold in ps (default 50)")
    parser.add_argument("--hold", type=float, default=20.0, metavar="PS",
                        help="hold slack threshold in ps (default 20)")
    arguments = parser.parse_args()
    thresholds = {"setup": arguments.setup, "hold": arguments.hold}

    if arguments.report:
        if arguments.folder:
            sys.exit("error: give a sign-off folder or --report, not both")
        endpoints, below, groups = triage_report(arguments.report, arguments.setup, "max")
        worst = min(entry[0] for entry in endpoints.values())
        print(f"timing triage of {os.path.abspath(arguments.report)}")
        print(f"threshold: setup {arguments.setup:g} ps; {len(endpoints)} endpoints in the report, "
              f"{len(below)} below, worst {worst:.2f} ps")
        print()
        rows = [[start_unit, end_unit, kind, str(count), f"{least:.2f}"]
                for (start_unit, end_unit, kind), (count, least) in groups]
        header = ["start_unit", "end_unit", "class", "count", "worst_ps"]
        cells = [header] + rows
        widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
        for row in cells:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        return
    if not arguments.folder:
        sys.exit("error: give a sign-off folder or --report")

    timing = os.path.join(arguments.folder, "timing")
    if not os.path.isdir(timing):
        sys.exit(f"error: no timing folder in {arguments.folder}")
    missing = [os.path.join(mode, corner, name) for mode in MODES for corner in CORNERS
               for name in ("setup.rpt", "hold.rpt", "sta.tsv")
               if not os.path.isfile(os.path.join(timing, mode, corner, name))]
    if missing:
        sys.exit(f"error: missing in {timing}: {', '.join(missing)}")

    summary = []
    groups = []
    try:
        for mode in MODES:
            for corner in CORNERS:
                folder = os.path.join(timing, mode, corner)
                table, macros = read_tsv(os.path.join(folder, "sta.tsv"))
                for check, side in CHECKS:
                    limit = thresholds[check] / 1000
                    report = read_report(os.path.join(folder, f"{check}.rpt"), side)
                    sources = [("sta.tsv", table[side]), (f"{check}.rpt", report)]
                    below = {name: {pin: entry for pin, entry in endpoints.items() if entry[0] < limit}
                             for name, endpoints in sources}
                    used = max(sources, key=lambda source: len(below[source[0]]))[0]
                    worst = {name: min((entry[0] for entry in endpoints.values()), default=None)
                             for name, endpoints in sources}
                    summary.append((mode, corner, check, len(table[side]), len(below["sta.tsv"]),
                                    worst["sta.tsv"], len(report), len(below[f"{check}.rpt"]),
                                    worst[f"{check}.rpt"], f"{mode}/{corner}/{used}"))

                    grouped = {}
                    for slack, start, start_port, end, end_port, *_ in below[used].values():
                        key = (unit_of(start, start_port, macros), unit_of(end, end_port, macros))
                        count, least = grouped.get(key, (0, slack))
                        grouped[key] = (count + 1, min(least, slack))
                    for (start_unit, end_unit), (count, least) in sorted(grouped.items(), key=lambda item: item[1][1]):
                        groups.append((mode, corner, check, start_unit, end_unit, count, least,
                                       f"{mode}/{corner}/{used}"))
    except (Unreadable, OSError, UnicodeDecodeError) as problem:
        sys.exit(f"error: {problem}")

    def picoseconds(value):
        return "-" if value is None else f"{value * 1000:.2f}"

    def show(header, rows):
        cells = [header] + [[str(cell) for cell in row] for row in rows]
        widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
        for row in cells:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    print(f"timing triage of {os.path.abspath(arguments.folder)}")
    print(f"thresholds: setup {arguments.setup:g} ps, hold {arguments.hold:g} ps")
    print()
    print("endpoints per file (tsv: every endpoint, rpt: worst paths of each path group)")
    show(["mode", "corner", "check", "tsv_endpoints", "tsv_below", "tsv_worst_ps",
          "rpt_endpoints", "rpt_below", "rpt_worst_ps", "source"],
         [row[:5] + (picoseconds(row[5]), row[6], row[7], picoseconds(row[8]), row[9]) for row in summary])
    print()
    if groups:
        print("endpoints below the threshold by start and end unit")
        show(["mode", "corner", "check", "start_unit", "end_unit", "count", "worst_ps", "source"],
             [row[:6] + (picoseconds(row[6]), row[7]) for row in groups])
    else:
        print("no endpoint below the thresholds")


if __name__ == "__main__":
    main()
