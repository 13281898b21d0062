#!/usr/bin/env python3
"""Picture of an ECO in place: its new cells and the wires of every net whose
routing differs from the start layout, over the start layout's cells.

    scripts/eco_image.py START.def ECO.def CONGESTION_RPT OUT.png [--prefix eco_]

The start layout's overflow edges are drawn too, so that a changed net that
crosses one can be seen.
"""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from overflow_edges import read_edges, read_wiring, segment_boxes  # noqa: E402

PHYSICAL = ("FILLER", "TAPCELL", "DECAP")

# LAYERS
# (layer, fill colour, frame colour, dither pattern)
STYLE = {
    "die": (1, 0xffffff, 0x808080, 1),
    "macro": (2, 0xd8d8d8, 0x606060, 0),
    "cell": (3, 0xc8d4e8, 0xc8d4e8, 0),
    "overflow": (4, 0xff9900, 0xff9900, 0),
    "wire": (5, 0xd00000, 0xd00000, 0),
    "eco": (6, 0x0000c0, 0x0000c0, 0),
}


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_components(path):
    components = []
    die = None
    units = 1000
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:2] + numbers[-2:]]
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x) / units, int(y) / units, orient))
    if die is None or not components:
        sys.exit(f"eco image: {path} has no die or no placed component")
    return die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("eco_def")
    parser.add_argument("congestion")
    parser.add_argument("image")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, components = read_components(arguments.eco_def)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {key: layout.layer(style[0], 0) for key, style in STYLE.items()}

    def box(key, x0, y0, x1, y1):
        top.shapes(layers[key]).insert(db.DBox(x0, y0, x1, y1))

    box("die", *die)

    # CELLS
    new_cells = 0
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"eco image: no size for {master}")
        if master.startswith(PHYSICAL):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name.replace("\\", "").startswith(arguments.prefix):
            new_cells += 1
            continue
        key = "macro" if height > 1.0 else "cell"
        box(key, x, y, x + width, y + height)

    # OVERFLOW EDGES
    for edge in read_edges(arguments.congestion):
        x0, y0, x1, y1 = edge["box"]
        box("overflow", x0 - 0.6, y0 - 0.6, x1 + 0.6, y1 + 0.6)

    # CHANGED WIRES
    start, _ = read_wiring(arguments.start_def)
    changed, units = read_wiring(arguments.eco_def)
    nets = [name for name in changed if start.get(name) != changed[name]]
    for name in nets:
        for x0, y0, x1, y1 in segment_boxes(changed[name], units):
            box("wire", x0 - 0.25, y0 - 0.25, x1 + 0.25, y1 + 0.25)

    # NEW CELLS, drawn larger than life so that they show at the picture's scale
    for name, master, x, y, orient in components:
        if name.replace("\\", "").startswith(arguments.prefix):
            width, height = sizes[master]
            box("eco", x - 1.0, y - 1.0, x + width + 1.0, y + height + 1.0)
    if not new_cells:
        sys.exit(f"eco image: no cell named {arguments.prefix}* in {arguments.eco_def}")

    # PICTURE
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    for key, (number, fill, frame, dither) in STYLE.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(db.DBox(*die).enlarged(2.0, 2.0))
    height = int(arguments.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(arguments.image, arguments.width, height)
    print(f"eco image: {new_cells} new cells and {len(nets)} changed nets drawn into {arguments.image}")


if __name__ == "__main__":
    main()
