#!/usr/bin/env python3
"""Picture of a window of a GDS on the top supply layers: TopMetal1 blue, TopMetal2 orange, TopVia2 cuts black.

Run with the Python that has the klayout module, with QT_QPA_PLATFORM=offscreen.
"""

import argparse

import klayout.db as db
import klayout.lay as lay

# layer, datatype, colour, dither pattern
LAYERS = {"TopMetal1": (126, 0, 0x3060FF, 5), "TopMetal2": (134, 0, 0xFF8000, 9), "TopVia2": (133, 0, 0x000000, 0)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--window", required=True, help="left,bottom,right,top in um")
    parser.add_argument("--size", default="600,400", help="width,height in pixels")
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    view.max_hier()
    view.clear_layers()
    for name, (number, datatype, colour, dither) in LAYERS.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/{datatype}@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = dither
        props.name = name
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.zoom_box(db.DBox(*(float(value) for value in arguments.window.split(","))))
    width, height = (int(value) for value in arguments.size.split(","))
    view.save_image(arguments.png, width, height)
    print(f"wrote {arguments.png}")


if __name__ == "__main__":
    main()
