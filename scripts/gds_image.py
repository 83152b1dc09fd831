"""Draws the routing layers of a GDS (M2 to M7, the cell outlines' boundary layer beside them) into a PNG.

Usage: $PYTHON_EXE scripts/gds_image.py LAYOUT.gds IMAGE.png
"""
import sys

import klayout.lay as lay

# ASAP7 GDS layer numbers of M2 to M7, with their colours in the picture
COLOURS = {20: 0x3060ff, 30: 0xff4040, 40: 0x40c040, 50: 0xffa000, 60: 0xc040ff, 70: 0x00c0c0}
BOUNDARY = 235


def main(gds, png):
    view = lay.LayoutView()
    view.load_layout(gds, 0)
    view.max_hier()
    layout = view.cellview(0).layout()
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
        if info is not None and info.datatype == 0 and info.layer in COLOURS:
            properties.visible = True
            properties.fill_color = COLOURS[info.layer]
            properties.frame_color = COLOURS[info.layer]
            properties.dither_pattern = 0
        else:
            properties.visible = info is not None and info.layer == BOUNDARY
        view.set_layer_properties(layers, properties)
        layers.next()
    view.zoom_fit()
    view.save_image(png, 1200, 770)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
