#!/usr/bin/env python3
"""Render a GDS to a small PNG with the kit's layer colours.

usage: layout_picture.py GDS PNG [WIDTH]
"""
import os
import sys

import klayout.lay as lay


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    gds, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 900
    if not os.path.isfile(gds):
        sys.exit(f"layout_picture: {gds} not found")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    properties = os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyp")
    if not os.path.isfile(properties):
        sys.exit(f"layout_picture: {properties} not found")

    view = lay.LayoutView()
    view.load_layout(gds, 0)
    view.load_layer_props(properties)
    view.max_hier()

    # routing layers only: the cells' own layers hide the wires at this scale
    colours = {"20/0": 0x3060ff, "30/0": 0x30c0ff, "40/0": 0xff4040, "50/0": 0x40d040,
               "60/0": 0xffa020, "70/0": 0xc060ff}
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        source = node.source.split("@")[0]
        node.visible = source in colours
        if node.visible:
            node.fill_color = colours[source]
            node.frame_color = colours[source]
            node.dither_pattern = 1
        view.set_layer_properties(layer, node)
        layer.next()
    view.set_config("background-color", "#000000")
    view.zoom_fit()

    # the die is wider than tall, so the height follows its aspect ratio
    box = view.active_cellview().cell.dbbox()
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(png, width, height)
    print(f"layout_picture: {png} {width} x {height} from {gds}")


if __name__ == "__main__":
    main()
