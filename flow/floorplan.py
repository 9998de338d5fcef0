#!/usr/bin/env python3
"""Outline, macro places and pin places of bipred_eval in one outline, written for the flow."""

import argparse
import json
import math
import re
import tomllib
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MACRO_X_GRID = 0.432
MACRO_Y_GRID = 0.048
PIN_GRID = 0.048
# M4, on which the macros' pins stand, has its tracks along x at 0.012 um
# plus multiples of 0.048 um
M4_FIRST_TRACK = 0.012
M4_PITCH = 0.048
CORE_MARGIN = 2.16
TAP_DISTANCE = 25.0
ROW_HALO = 1.0
SCAN_SWAP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# fakeram pins sit on the macro's west face, so MY turns them east; upside
# down keeps the face and reverses the pins' order along it
ORIENT = {("west", False): "R0", ("east", False): "MY", ("west", True): "MX", ("east", True): "R180"}


def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 4)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def read_lef_pin_rows(paths, masters):
    """Centre y of every signal pin shape on M4 of each named master, in its own frame."""
    found = {}
    for path in paths:
        master = pin = layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1] if words[1] in masters else None
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[:1] == ["USE"] and words[1].rstrip(";") in ("POWER", "GROUND"):
                pin = None
            elif master and pin and words[:1] == ["LAYER"]:
                layer = words[1]
            elif master and pin and layer == "M4" and words[:1] == ["RECT"]:
                found.setdefault(master, []).append((pin, (float(words[2]) + float(words[4])) / 2))
    return found


def off_track_pins(macro, pin_rows):
    """Pins of a placed macro whose centre lies off the M4 tracks."""
    flipped = macro["orient"] in ("MX", "R180")
    off = []
    for pin, local in pin_rows[macro["master"]]:
        y = macro["y"] + (macro["height"] - local if flipped else local)
        steps = (y - M4_FIRST_TRACK) / M4_PITCH
        if abs(steps - round(steps)) > 1e-3:
            off.append(f"{pin} at y {y:.3f}")
    return off


def read_netlist_masters(path, top):
    text = Path(path).read_text()
    body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not body:
        raise SystemExit(f"module {top} not found in {path}")
    masters = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
    for match in pattern.finditer(body.group(1)):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            masters.append(match.group(1))
    return masters


def standard_cell_area(masters, sizes):
    area = 0.0
    flops = 0
    missing = set()
    for master in masters:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if height > 1.0:
            continue
        prefix, _, flavour = master.partition("_ASAP7_75t_")
        scan = SCAN_SWAP.get(prefix)
        if scan:
            flops += 1
            width, height = sizes[f"{scan}_ASAP7_75t_{flavour}"]
        area += width * height
    if missing:
        raise SystemExit("no LEF size for: " + " ".join(sorted(missing)))
    return area, flops


def column_width(column, sizes):
    if "channel" in column:
        return column["channel"]
    return max(sizes[m["master"]][0] for m in column["macros"])


def place_columns(plan, sizes, core_width):
    """x and width of each column, with the logic bands scaled to fill the core."""
    columns = plan["column"]
    logic = [c for c in columns if "band" in c]
    fixed = sum(column_width(c, sizes) for c in columns if "band" not in c)
    pinned = set()
    while True:
        free = core_width - fixed - sum(c["least"] for c in logic if c["band"] in pinned)
        scale = free / sum(c["nominal"] for c in logic if c["band"] not in pinned)
        short = [c["band"] for c in logic if c["band"] not in pinned and c["nominal"] * scale < c["least"]]
        if not short:
            break
        pinned.update(short)
    x = 0.0
    placed = []
    for column in columns:
        if "band" in column:
            width = column["least"] if column["band"] in pinned else column["nominal"] * scale
        else:
            width = column_width(column, sizes)
        placed.append((column, x, width))
        x += width
    return placed, scale


def place_macros(columns, sizes, core_height):
    placed = []
    for column, x, width in columns:
        for macro in column.get("macros", []):
            height = sizes[macro["master"]][1]
            clearance = macro.get("clearance", 0.0)
            if macro["row"] == "north":
                y = snap(core_height - height - clearance, MACRO_Y_GRID)
            elif macro["row"] == "south":
                y = snap(clearance, MACRO_Y_GRID)
            else:
                y = snap((core_height - height) / 2, MACRO_Y_GRID)
            orient = ORIENT[(macro["face"], macro.get("upside_down", False))]
            placed.append({
                "name": macro["name"], "master": macro["master"], "orient": orient, "face": macro["face"],
                "row": macro["row"],
                "x": snap(x, MACRO_X_GRID), "y": y, "width": sizes[macro["master"]][0], "height": height,
            })
    return placed


def tap_area_estimate(macros, core_width, rows, tap_area):
    """Endcaps at both ends of each row piece, and checkerboard taps inside it."""
    count = 0
    for row in range(rows):
        low = row * ROW_HEIGHT
        high = low + ROW_HEIGHT
        blocked = sorted(
            (m["x"] - ROW_HALO, m["x"] + m["width"] + ROW_HALO)
            for m in macros
            if m["y"] - ROW_HALO < high and m["y"] + m["height"] + ROW_HALO > low
        )
        start = 0.0
        pieces = []
        for left, right in blocked:
            if left > start:
                pieces.append(left - start)
            start = max(start, right)
        if start < core_width:
            pieces.append(core_width - start)
        for length in pieces:
            count += 2 + int(length / (2 * TAP_DISTANCE))
    return count * tap_area


def anchor(name, macros, bands, core):
    """A place along an edge: a macro's or band's west, east or middle, or a core edge."""
    owner, _, side = name.partition(".")
    if owner == "core":
        return {"west": core[0], "south": core[1], "east": core[2], "north": core[3],
            "middle": (core[1] + core[3]) / 2}[side]
    if owner in macros:
        low, width = macros[owner]["x"], macros[owner]["width"]
    else:
        low, width = bands[owner]["x"], bands[owner]["width"]
    return {"west": low, "east": low + width, "middle": low + width / 2}[side]


def read_pin_table(path):
    header, rows = [], []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            header.append(line)
        else:
            name, layer, x, y, width, height = line.split()
            rows.append([name, layer, float(x), float(y), width, height])
    return header, rows


def edge_of(x, y, die):
    if abs(y - die[3]) < 1.0:
        return "top"
    if abs(y - die[1]) < 1.0:
        return "bottom"
    if abs(x - die[0]) < 1.0:
        return "left"
    return "right"


def edge_order(rows, die):
    """Pin names of each edge in their order along it."""
    order = {}
    for name, _, x, y, _, _ in sorted(rows, key=lambda row: (row[2], row[3])):
        order.setdefault(edge_of(x, y, die), []).append(name)
    return order


def move_pins(rows, groups, old_die, die):
    """Each interface moved whole along its edge by its shift, kept on the pin grid."""
    moved = [list(row) for row in rows]
    for edge, prefixes, low, high, target in groups:
        group = [row for row in moved if edge_of(row[2], row[3], old_die) == edge
                 and any(row[0].startswith(p) for p in prefixes.split())]
        if not group:
            raise SystemExit(f"no pins of {prefixes} on the {edge} edge of {old_die}")
        along = 3 if edge in ("left", "right") else 2
        first = min(row[along] for row in group)
        last = max(row[along] for row in group)
        shift = snap(target(first, last), PIN_GRID)
        if first + shift < low - 1e-6 or last + shift > high + 1e-6:
            raise SystemExit(f"{prefixes}: pins from {first + shift:.3f} to {last + shift:.3f} um, "
                             f"outside {low:.3f} to {high:.3f} um")
        for row in group:
            row[along] = round(row[along] + shift, 4)
            if edge == "top":
                row[3] = round(row[3] - old_die[3] + die[3], 4)
            elif edge == "right":
                row[2] = round(row[2] - old_die[2] + die[2], 4)
    return moved


def lay_out(plan, sizes, pin_rows):
    """Columns, macros, bands and core of a plan."""
    outline = json.loads(Path(plan["outline"]).read_text())
    core_width = outline["core_width_um"]
    core_height = outline["core_height_um"]
    columns, scale = place_columns(plan, sizes, core_width)
    macros = place_macros(columns, sizes, core_height)
    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height)
    for macro in macros:
        macro["x"] = round(macro["x"] + CORE_MARGIN, 4)
        macro["y"] = round(snap(macro["y"] + CORE_MARGIN, MACRO_Y_GRID), 4)
        # an upside-down macro whose pins miss the tracks moves half a track
        # away from its core edge, since its pins lie half a track off them
        # in its own frame
        if off_track_pins(macro, pin_rows):
            away = -1 if macro["row"] == "north" else 1
            macro["y"] = round(macro["y"] + away * M4_PITCH / 2, 4)
        off = off_track_pins(macro, pin_rows)
        if off:
            raise SystemExit(f"{macro['name']}: {len(off)} pins off the M4 tracks, first {off[0]}")
    # each band is the space between the macros that bound it once they are
    # snapped to their grid, which takes up to one step of it from the band
    bands = []
    west = core[0]
    by_name = {m["name"]: m for m in macros}
    for index, (column, x, width) in enumerate(columns):
        if "macros" in column:
            west = max(by_name[m["name"]]["x"] + by_name[m["name"]]["width"] for m in column["macros"])
        if "band" not in column:
            continue
        east = core[2]
        for later, _, _ in columns[index + 1:]:
            if "macros" in later:
                east = min(by_name[m["name"]]["x"] for m in later["macros"])
                break
        if east - west < column["least"] - MACRO_X_GRID:
            raise SystemExit(f"band {column['band']} is {east - west:.3f} um wide, least {column['least']} um")
        bands.append({"band": column["band"], "contents": column["contents"], "x": round(west, 3),
                      "width": round(east - west, 3)})
    return outline, columns, scale, macros, bands, core


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="bipred_eval")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", required=True, help="TOML of the outline's floorplan")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = tomllib.loads(Path(args.plan).read_text())
    sizes = read_lef_sizes(args.lef)
    masters = read_netlist_masters(args.netlist, args.top)
    cell_area, flops = standard_cell_area(masters, sizes)
    macro_area = sum(sizes[m][0] * sizes[m][1] for m in masters if sizes[m][1] > 1.0)
    tap_width, tap_height = sizes["TAPCELL_ASAP7_75t_L"]

    macro_pins = read_lef_pin_rows(args.lef, {m for m in masters if sizes[m][1] > 1.0})
    outline, columns, scale, macros, bands, core = lay_out(plan, sizes, macro_pins)
    core_width = outline["core_width_um"]
    core_height = outline["core_height_um"]
    rows = round(core_height / ROW_HEIGHT)
    if abs(core_height - rows * ROW_HEIGHT) > 1e-6:
        raise SystemExit(f"core height {core_height} um is not a whole number of rows")
    if abs(core_width - snap(core_width, SITE_WIDTH)) > 1e-6:
        raise SystemExit(f"core width {core_width} um is not a whole number of sites")
    if outline["core_margin_um"] != CORE_MARGIN:
        raise SystemExit(f"core margin {outline['core_margin_um']} um is not {CORE_MARGIN} um")
    if scale < 0.5:
        raise SystemExit(f"logic bands squeezed to {scale:.2f} of nominal: the macros don't fit")
    for column, _, _ in columns:
        if sum(sizes[m["master"]][1] for m in column.get("macros", [])) > core_height:
            raise SystemExit("a column of macros is taller than the core")
    for macro in macros:
        if macro["y"] + macro["height"] > core[3] + 1e-6:
            raise SystemExit(f"{macro['name']} reaches above the core")
    in_core = [dict(m, x=m["x"] - CORE_MARGIN, y=m["y"] - CORE_MARGIN) for m in macros]
    taps = tap_area_estimate(in_core, core_width, rows, tap_width * tap_height)
    die = (0.0, 0.0, core[2] + CORE_MARGIN, core[3] + CORE_MARGIN)

    by_name = {m["name"]: m for m in macros}
    by_band = {b["band"]: b for b in bands}
    pins = {}
    for entry in plan["pins"]:
        low = anchor(entry["span"][0], by_name, by_band, core)
        high = anchor(entry["span"][1], by_name, by_band, core)
        pins.setdefault(entry["edge"], []).append([entry["ports"], low, high])

    # pin table: the source's places, or each interface moved along its edge,
    # either with its consumer (follows) or to the middle of a place (centre)
    header, table_rows = read_pin_table(plan["pins_from"])
    if "pins_plan" in plan:
        source = lay_out(tomllib.loads(Path(plan["pins_plan"]).read_text()), sizes, macro_pins)
        source_die = (0.0, 0.0, source[5][2] + CORE_MARGIN, source[5][3] + CORE_MARGIN)
        source_macros = {m["name"]: m for m in source[3]}
        source_bands = {b["band"]: b for b in source[4]}
        groups = []
        for entry in plan["pins"]:
            low = anchor(entry["span"][0], by_name, by_band, core)
            high = anchor(entry["span"][1], by_name, by_band, core)
            if "follows" in entry:
                shift = (anchor(entry["follows"], by_name, by_band, core)
                         - anchor(entry["follows"], source_macros, source_bands, source[5][:4]))
                target = lambda first, last, shift=shift: shift
            else:
                middle = anchor(entry["centre"], by_name, by_band, core)
                target = lambda first, last, middle=middle: middle - (first + last) / 2
            groups.append((entry["edge"], entry["ports"], low, high, target))
        moved = move_pins(table_rows, groups, source_die, die)
        if edge_order(moved, die) != edge_order(table_rows, source_die):
            raise SystemExit("moving the pins changed their order along an edge")
        pin_text = (f"# generated by flow/floorplan.py from {plan['pins_from']}, each interface moved along its edge\n"
                    "# pin, layer, centre x and y, width and height in um\n"
                    + "".join(f"{n} {l} {x:.4f} {y:.4f} {w} {h}\n" for n, l, x, y, w, h in moved))
    else:
        pin_text = Path(plan["pins_from"]).read_text()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        "# generated by flow/floorplan.py\n"
        f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n"
    )
    (out / "macros.tcl").write_text(
        "# generated by flow/floorplan.py\n" + "".join(
            f"place_by_name {m['name']} {m['master']} {m['x']:.3f} {m['y']:.3f} {m['orient']}\n"
            for m in macros)
    )
    (out / "pin_table.txt").write_text(pin_text)
    summary = {
        "plan": args.plan, "die": die, "core": core, "core_width_um": core_width, "core_height_um": core_height,
        "rtl_freeze": outline["rtl_freeze"], "cell_area_um2": round(cell_area, 3),
        "scan_flops": flops, "macro_area_um2": round(macro_area, 3),
        "tap_estimate_um2": round(taps, 3),
        "utilization_estimate": round((cell_area + taps + macro_area) / (core_width * core_height), 4),
        "logic_scale": round(scale, 3), "bands": bands, "macros": macros, "pins": pins,
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"core {core_width:.3f} x {core_height:.3f} um, cells {cell_area:.0f} um2 "
          f"({flops} scan flops), taps {taps:.0f} um2, macros {macro_area:.0f} um2, "
          f"utilization {summary['utilization_estimate']:.4f}, logic bands at {scale:.2f} of nominal")


if __name__ == "__main__":
    main()
