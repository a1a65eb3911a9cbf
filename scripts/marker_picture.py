#!/usr/bin/env python3
"""Close-up of one router DRC marker on the GDS"""

import argparse

import klayout.db as db
import klayout.lay as lay

LAYERS = {"M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--marker", required=True, nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--margin", type=float, default=0.2)
    parser.add_argument("--image", required=True)
    arguments = parser.parse_args()

    # Load the layout and mark the marker's box on a layer of its own
    view = lay.LayoutView()
    index = view.load_layout(arguments.gds, True)
    layout = view.cellview(index).layout()
    x1, y1, x2, y2 = arguments.marker
    marker_layer = layout.layer(db.LayerInfo(1000, 0, "marker"))
    box = db.DBox(x1, y1, x2, y2)
    if box.width() == 0 or box.height() == 0:
        box = box.enlarged(0.002, 0.002)
    layout.top_cell().shapes(marker_layer).insert(box)

    # Show the metal and cut layers around it, with the marker drawn in white
    view.clear_layers()
    colors = {"M1": 0x4040ff, "V1": 0xffff00, "M2": 0xff4040, "V2": 0x00ffff, "M3": 0x40c040}
    for name, (number, datatype) in LAYERS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/{datatype}@{index + 1}"
        properties.name = name
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        properties.dither_pattern = 5
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerPropertiesNode()
    properties.source = f"1000/0@{index + 1}"
    properties.frame_color = 0xffffff
    properties.fill_color = 0xffffff
    properties.dither_pattern = 1
    properties.width = 3
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(x1, y1, x2, y2).enlarged(arguments.margin, arguments.margin))
    view.save_image(arguments.image, 600, 600)
    print(f"marker_picture: wrote {arguments.image}")


if __name__ == "__main__":
    main()
