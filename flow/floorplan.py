#!/usr/bin/env python3
"""Outline, macro places and pin regions of bipred_eval, written for the flow."""

import argparse
import json
import math
import re
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MACRO_X_GRID = 0.432
MACRO_Y_GRID = 0.048
CORE_MARGIN = 2.16
CORE_ROWS = 342
CHANNEL = 10.0
TAP_DISTANCE = 25.0
ROW_HALO = 1.0
SCAN_SWAP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# west to east: logic bands with their width at the nominal 420 um length and
# their least width, and macros with their pin face. The original intake band
# keeps u_orig's pin face two channels clear of the back of u_pred_3.
PLAN = [
    ("logic", "ring node, synchronizers", 12.0, 6.0),
    ("macro", "u_win_l0_even", "fakeram_256x128", "east", "middle"),
    ("channel",),
    ("macro", "u_win_l1_even", "fakeram_256x128", "west", "middle"),
    ("logic", "interp_fetch, horizontal filters", 44.0, 20.0),
    ("macro", "u_win_l1_odd", "fakeram_256x128", "east", "middle"),
    ("channel",),
    ("macro", "u_win_l0_odd", "fakeram_256x128", "west", "middle"),
    ("logic", "vertical filters, interp_pack, cu_control", 56.0, 30.0),
    ("macro", "u_pred_0", "fakeram7_64x256", "east", "north"),
    ("channel",),
    ("macro", "u_pred_1", "fakeram7_64x256", "west", "north"),
    ("logic", "evaluator, rank_three", 13.0, 6.0),
    ("macro", "u_pred_2", "fakeram7_64x256", "east", "north"),
    ("channel",),
    ("macro", "u_pred_3", "fakeram7_64x256", "west", "north"),
    ("logic", "original intake", 20.75, 2 * CHANNEL + 0.5),
    ("macro", "u_orig", "fakeram7_64x256", "west", "north"),
]

# fakeram pins sit on the macro's west face, so MY turns them east
ORIENT = {"west": "R0", "east": "MY"}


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


def macro_columns(widths, core_width):
    """x of each plan entry, with the logic bands scaled to fill the core."""
    fixed = sum(widths[p[1]] for p in PLAN if p[0] == "macro")
    fixed += CHANNEL * sum(1 for p in PLAN if p[0] == "channel")
    logic = [p for p in PLAN if p[0] == "logic"]
    pinned = set()
    while True:
        free = core_width - fixed - sum(p[3] for p in logic if p[1] in pinned)
        scale = free / sum(p[2] for p in logic if p[1] not in pinned)
        short = [p[1] for p in logic if p[1] not in pinned and p[2] * scale < p[3]]
        if not short:
            break
        pinned.update(short)
    x = 0.0
    columns = []
    for entry in PLAN:
        if entry[0] == "logic":
            width = entry[3] if entry[1] in pinned else entry[2] * scale
        elif entry[0] == "channel":
            width = CHANNEL
        else:
            width = widths[entry[1]]
        columns.append((entry, x, width))
        x += width
    return columns, scale


def place_macros(columns, sizes, core_height):
    placed = []
    for entry, x, width in columns:
        if entry[0] != "macro":
            continue
        _, name, master, face, row = entry
        height = sizes[master][1]
        if row == "north":
            y = snap(core_height - height, MACRO_Y_GRID)
        else:
            y = snap((core_height - height) / 2, MACRO_Y_GRID)
        placed.append({
            "name": name, "master": master, "orient": ORIENT[face],
            "x": snap(x, MACRO_X_GRID), "y": y, "width": width, "height": height,
        })
    return placed


def tap_area_estimate(macros, core_width, tap_area):
    """Endcaps at both ends of each row piece, and checkerboard taps inside it."""
    count = 0
    for row in range(CORE_ROWS):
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="bipred_eval")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--outline", required=True, help="JSON of the outline fixed at RTL freeze")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    masters = read_netlist_masters(args.netlist, args.top)
    cell_area, flops = standard_cell_area(masters, sizes)
    macro_area = sum(sizes[m][0] * sizes[m][1] for m in masters if sizes[m][1] > 1.0)
    tap_width, tap_height = sizes["TAPCELL_ASAP7_75t_L"]
    widths = {p[1]: sizes[p[2]][0] for p in PLAN if p[0] == "macro"}

    outline = json.loads(Path(args.outline).read_text())
    core_width = outline["core_width_um"]
    core_height = outline["core_height_um"]
    if abs(core_height - CORE_ROWS * ROW_HEIGHT) > 1e-6:
        raise SystemExit(f"core height {core_height} um is not {CORE_ROWS} rows")
    if abs(core_width - snap(core_width, SITE_WIDTH)) > 1e-6:
        raise SystemExit(f"core width {core_width} um is not a whole number of sites")
    if outline["core_margin_um"] != CORE_MARGIN:
        raise SystemExit(f"core margin {outline['core_margin_um']} um is not {CORE_MARGIN} um")
    columns, scale = macro_columns(widths, core_width)
    macros = place_macros(columns, sizes, core_height)
    taps = tap_area_estimate(macros, core_width, tap_width * tap_height)
    if scale < 0.5:
        raise SystemExit(f"logic bands squeezed to {scale:.2f} of nominal: the macros don't fit")

    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height)
    die = (0.0, 0.0, core[2] + CORE_MARGIN, core[3] + CORE_MARGIN)
    for macro in macros:
        macro["x"] = round(macro["x"] + CORE_MARGIN, 4)
        macro["y"] = round(snap(macro["y"] + CORE_MARGIN, MACRO_Y_GRID), 4)

    bands = [{"contents": e[1], "x": round(x + CORE_MARGIN, 3), "width": round(w, 3)}
             for e, x, w in columns if e[0] == "logic"]
    by_name = {m["name"]: m for m in macros}
    windows = [by_name[n] for n in ("u_win_l0_even", "u_win_l0_odd")]
    pins = {
        "top": [
            ("win_", windows[0]["x"], windows[1]["x"] + windows[1]["width"]),
            ("cand_", bands[2]["x"], bands[2]["x"] + bands[2]["width"]),
            ("orig_", by_name["u_orig"]["x"] - bands[4]["width"] / 2, die[2] - CORE_MARGIN),
        ],
        "bottom": [
            ("res_", by_name["u_pred_3"]["x"], die[2] - CORE_MARGIN),
        ],
        "left": [
            ("clk rst_n ring_clk ring_rst_n ring_ scan_", CORE_MARGIN, die[3] - CORE_MARGIN),
        ],
    }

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
    summary = {
        "die": die, "core": core, "core_width_um": core_width, "core_height_um": core_height,
        "rtl_freeze": outline["rtl_freeze"], "cell_area_um2": round(cell_area, 3),
        "scan_flops": flops, "macro_area_um2": round(macro_area, 3),
        "tap_estimate_um2": round(taps, 3),
        "utilization_estimate": round((cell_area + taps + macro_area) / (core_width * core_height), 4),
        "logic_scale": round(scale, 3), "bands": bands, "macros": macros,
        "pins": {edge: [list(r) for r in regions] for edge, regions in pins.items()},
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"core {core_width:.3f} x {core_height:.3f} um, cells {cell_area:.0f} um2 "
          f"({flops} scan flops), taps {taps:.0f} um2, macros {macro_area:.0f} um2, "
          f"utilization {summary['utilization_estimate']:.4f}, logic bands at {scale:.2f} of nominal")


if __name__ == "__main__":
    main()
