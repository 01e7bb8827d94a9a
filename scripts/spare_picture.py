#!/usr/bin/env python3
"""Draw a level's outline, macros, registers and spare clusters from its final DEF."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# layer, colour and KLayout's stipple index (0 solid, 1 hollow)
LAYERS = {
    "die": (1, "#404040", 1),
    "macro": (2, "#a9c4dc", 0),
    "register": (3, "#9a9a9a", 1),
    "spare": (4, "#d7261e", 0),
}


def read_def(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not die or not section:
        sys.exit(f"spare_picture: {path} lacks its units, die area or components")
    scale = int(units.group(1))
    components = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1)):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        components.append((name, master, int(x), int(y), round(width * scale), round(height * scale)))
    return scale, [int(value) for value in die.groups()], components


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[], help="masters drawn as macros")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    scale, die, components = read_def(arguments.def_file, sizes)
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("picture")
    index = {kind: layout.layer(number, 0) for kind, (number, _, _) in LAYERS.items()}
    top.shapes(index["die"]).insert(db.Box(*die))

    counts = {"macro": 0, "register": 0, "spare": 0}
    for name, master, x, y, width, height in components:
        if master in arguments.macro:
            kind = "macro"
        elif name.startswith("spare_"):
            kind = "spare"
        elif re.match(r"sg13g2_s?df", master):
            kind = "register"
        else:
            continue
        counts[kind] += 1
        top.shapes(index[kind]).insert(db.Box(x, y, x + width, y + height))
    if not counts["spare"]:
        sys.exit(f"spare_picture: no spare cell in {arguments.def_file}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    handle = view.create_layout(False)
    view.cellview(handle).layout().assign(layout)
    view.cellview(handle).cell_name = "picture"
    for kind, (number, color, dither) in LAYERS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.frame_color = int(color[1:], 16)
        properties.fill_color = int(color[1:], 16)
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.output, arguments.width, height)
    print(f"spare_picture: {arguments.output}, {counts['spare']} spare cells, {counts['register']} registers, "
          f"{counts['macro']} macros")


if __name__ == "__main__":
    main()
