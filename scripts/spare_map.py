#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

SRAM_MASTER = "fakeregfile_128x64"
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    units = None
    die = None
    components = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
            elif len(words) > 8 and words[0] == "-" and ("PLACED" in words or "FIXED" in words):
                index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                components.append((words[1], words[2], int(words[index + 2]), int(words[index + 3]), words[index + 5]))
    if not units or not die or not components:
        raise SystemExit(f"{path}: no units, die area or placed components")
    return units, die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--width", type=int, default=600, help="pixels")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, die, components = read_components(args.def_file)
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("map")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(("die", "sram", "cell", "spare"), 1)}
    edge = round(0.3 * units)
    x1, y1, x2, y2 = die
    for box in ((x1, y1, x2, y1 + edge), (x1, y2 - edge, x2, y2), (x1, y1, x1 + edge, y2), (x2 - edge, y1, x2, y2)):
        top.shapes(layers["die"]).insert(db.Box(*box))

    spares = 0
    for name, master, x, y, orient in components:
        if FILL.match(master):
            continue
        if master not in sizes:
            raise SystemExit(f"{master} is in no LEF")
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master == SRAM_MASTER:
            kind = "sram"
        elif name.startswith(args.prefix):
            kind = "spare"
            spares += 1
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(db.Box(x, y, x + width, y + height))
    if spares == 0:
        raise SystemExit(f"{args.def_file}: no instance named {args.prefix}*")

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    colours = {"die": 0x101010, "sram": 0x9ac0e0, "cell": 0xd0d0d0, "spare": 0xd01010}
    for name in ("die", "sram", "cell", "spare"):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0"
        properties.frame_color = colours[name]
        properties.fill_color = colours[name]
        properties.dither_pattern = 0
        properties.width = 2 if name == "spare" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.output, args.width, height)
    print(f"spare map: {spares} spares of {args.def_file} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
