#!/usr/bin/env python3
"""Picture of the routed GDS with the spare cells marked: those that the
metal-only ECO wired in red, the others in white."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

SPARE = re.compile(r"^spare_")
WIRES = {(20, 0): "#3050a0", (30, 0): "#306080", (40, 0): "#407060", (50, 0): "#506040",
         (60, 0): "#604050", (70, 0): "#503060"}


def marked_cells(def_path, used):
    """Places of the marked components, in microns, by kind."""
    found = {"patch": [], "spare": []}
    inside = False
    component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = component.match(line) if inside else None
            if not match:
                continue
            name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
            if name in used:
                found["patch"].append((master, x / 1000.0, y / 1000.0))
            elif SPARE.match(name):
                found["spare"].append((master, x / 1000.0, y / 1000.0))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--used", required=True, help="the ECO's gate report, one used spare cell a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    layout = view.active_cellview().layout()
    top = layout.top_cell()
    marks = {"patch": layout.layer(9001, 0), "spare": layout.layer(9002, 0)}
    counts = {}
    used = {line.split()[0] for line in open(arguments.used) if line.strip()}
    for kind, cells in marked_cells(arguments.def_path, used).items():
        counts[kind] = len(cells)
        for master, x, y in cells:
            cell = layout.cell(master)
            width, height = (cell.dbbox().width(), cell.dbbox().height()) if cell else (1.0, 1.0)
            # marks are drawn at least 1.5 um wide (4 um for used cells), so that they show at the picture's scale
            grow = max(0.0, ((4.0 if kind == "patch" else 1.5) - width) / 2)
            top.shapes(marks[kind]).insert(db.DBox(x - grow, y - grow, x + width + grow, y + height + grow))

    view.clear_layers()
    for (number, datatype), colour in WIRES.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@1"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 5
        view.insert_layer(view.end_layers(), node)
    for kind, colour in (("patch", 0xff2020), ("spare", 0xffffff)):
        node = lay.LayerPropertiesNode()
        node.source = f"{9001 if kind == 'patch' else 9002}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(arguments.width * box.height() / box.width()) + 1
    view.save_image(arguments.out, arguments.width, height)
    print(f"eco picture: {counts['patch']} used and {counts['spare']} unused spare cells marked in {arguments.out}")


if __name__ == "__main__":
    main()
