#!/usr/bin/env python3
"""Close-up of a filled GDS: one metal layer's drawing and its filler, with
the outline of each child block.
usage: fill_images.py GDS TOPCELL PNG --area X0 Y0 X1 Y1 [--layer N] [--block CELL] [--width PIXELS]"""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

DRAWING = 0x4070ff
FILLER = 0xff6030
OUTLINE = 0xffffff


def stop(text):
    sys.exit(f"fill_images: FAIL {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("png")
    parser.add_argument("--area", type=float, nargs=4, required=True)
    parser.add_argument("--layer", type=int, default=10)
    parser.add_argument("--block", default="pbuf_slice")
    parser.add_argument("--width", type=int, default=700)
    options = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        stop(f"cannot read {options.gds}: {error}")
    top = layout.cell(options.top)
    if top is None:
        stop(f"{options.gds} has no cell {options.top}")
    filler = layout.find_layer(options.layer, 22)
    if filler is None or top.bbox_per_layer(filler).empty():
        stop(f"{options.gds} has no filler on {options.layer}/22 in {options.top}")

    # outlines on a scratch layer, drawn as frames
    outline = layout.layer(1000, 0)
    blocks = 0
    for instance in top.each_inst():
        if instance.cell.name == options.block:
            top.shapes(outline).insert(instance.bbox())
            blocks += 1

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.max_hier()
    view.clear_layers()
    for source, color, dither in ((f"{options.layer}/0@{index + 1}", DRAWING, 1),
                                  (f"{options.layer}/22@{index + 1}", FILLER, 1),
                                  (f"1000/0@{index + 1}", OUTLINE, 1)):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = dither if source.startswith(f"{options.layer}/") else 1
        node.width = 2 if source.startswith("1000/") else 1
        view.insert_layer(view.end_layers(), node)
    x0, y0, x1, y1 = options.area
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = round(options.width * (y1 - y0) / (x1 - x0))
    view.save_image(options.png, options.width, height)
    print(f"fill_images: {options.png}, layer {options.layer} over {x0:g},{y0:g} to {x1:g},{y1:g} um, "
          f"{blocks} {options.block} outlines")


if __name__ == "__main__":
    main()
