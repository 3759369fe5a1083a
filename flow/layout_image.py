#!/usr/bin/env python3
# Picture of a routed layout

import os
import sys

import klayout.lay as lay


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: layout_image.py GDS PNG WIDTH")
    gds_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Show the routing layers M2 to M6 with the platform's colours, since the
    # cells' own layers would hide the wiring at this scale
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(gds_path, True)
    view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
    colours = {20: 0x3050e0, 30: 0x20a040, 40: 0xe08020, 50: 0xd02030, 60: 0x8030c0}
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current().dup()
        node.visible = node.source_datatype == 0 and node.source_layer in colours
        if node.visible:
            node.fill_color = colours[node.source_layer]
            node.frame_color = colours[node.source_layer]
            node.dither_pattern = 0
        view.set_layer_properties(layers, node)
        layers.next()
    view.max_hier()
    view.zoom_fit()

    # Keep the picture's aspect to the die's
    box = view.active_cellview().cell.dbbox()
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(png_path, width, height)
    print(f"layout_image: wrote {png_path}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
