#!/usr/bin/env python3
"""Layer density of a merged GDS, for the integration notes: for each layer,
its merged area over the top cell's outline, and the least and greatest
share over the 800 x 800 um windows, stepped by 400 um from the lower left
corner, that lie wholly inside the outline. The outline is the bounding box
of the top cell. Stops on a missing file or top cell, a layer with no
shape, or an outline with no whole window.
usage: density.py GDS TOPCELL"""
import sys

import klayout.db as db

LAYERS = [("Activ", 1, 0), ("GatPoly", 5, 0), ("Metal1", 8, 0), ("Metal2", 10, 0),
          ("Metal3", 30, 0), ("Metal4", 50, 0), ("Metal5", 67, 0), ("TopMetal1", 126, 0),
          ("TopMetal2", 134, 0)]
WINDOW = 800.0
STEP = 400.0


def stop(text):
    sys.exit(f"density: FAIL {text}")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, top_name = sys.argv[1:]
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        stop(f"{path} has no cell {top_name}")
    box = top.dbbox()
    windows = []
    y = box.bottom
    while y + WINDOW <= box.top + 1e-6:
        x = box.left
        while x + WINDOW <= box.right + 1e-6:
            windows.append(db.DBox(x, y, x + WINDOW, y + WINDOW))
            x += STEP
        y += STEP
    if not windows:
        stop(f"no whole window of {WINDOW:.0f} um in the outline of {box.width():.2f} x {box.height():.2f} um")
    print(f"density: {top_name} outline {box.width():.2f} x {box.height():.2f} um, {len(windows)} whole windows")
    print("density: layer\twhole\twindow_min\twindow_max")
    for name, number, datatype in LAYERS:
        index = layout.find_layer(number, datatype)
        if index is None:
            stop(f"{path} has no layer {name} ({number}/{datatype})")
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        if region.is_empty():
            stop(f"layer {name} holds no shape")
        whole = region.area() * layout.dbu ** 2 / (box.width() * box.height())
        shares = []
        for window in windows:
            inside = region & db.Region(window.to_itype(layout.dbu))
            shares.append(inside.area() * layout.dbu ** 2 / (WINDOW * WINDOW))
        print(f"density: {name}\t{100 * whole:.1f}%\t{100 * min(shares):.1f}%\t{100 * max(shares):.1f}%")


if __name__ == "__main__":
    main()
