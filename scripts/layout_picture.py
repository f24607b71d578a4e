#!/usr/bin/env python3
"""Draws the die, macros, standard cells and pins that layout_dump.tcl wrote, as a PNG."""

import argparse

import klayout.db as db
import klayout.lay as lay

STYLES = {
    "core": (2, "#404040", 1),
    "cell": (3, "#4a8fd8", 0),
    "scan": (4, "#e0a030", 0),
    "macro": (5, "#c04040", 0),
    "pin": (6, "#20a020", 0),
    "die": (1, "#000000", 1),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("text")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=360)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in STYLES.items()}
    scale = 1.0
    height = None
    with open(args.text) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            kind, numbers = words[0], [int(word) for word in words[1:5]]
            if kind == "die":
                scale = 1000.0 / int(words[5])
                height = (numbers[3] - numbers[1]) * scale
            box = db.Box(*(round(number * scale) for number in numbers))
            if kind == "pin":
                box = box.enlarged(6000, 6000)
            top.shapes(layers[kind]).insert(box)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    for kind, (number, color, frame_only) in STYLES.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = int(color[1:], 16)
        node.frame_color = int(color[1:], 16)
        node.dither_pattern = 1 if frame_only else 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, args.width, args.width * 2 + 10)


if __name__ == "__main__":
    main()
