#!/usr/bin/env python3
"""Layer density of a merged GDS, for the integration notes: for each layer,
its merged area over the top cell's outline, and the least and greatest
share over the 800 x 800 um windows, stepped by 400 um from the lower left
corner, that lie wholly inside the outline. The outline is the bounding box
of the top cell. Stops on a missing file or top cell, a layer with no
shape, or an outline with no whole window.

A second table counts as the kit's density deck does (Activ with its filler
and mask, GatPoly with its filler, each metal with its filler less its
slits) over the die and the deck's windows, the base grid and the strips
that end on the top and right edges, beside the kit's limits. With --parent
and --at, the block is measured alone over each window of the parent that
falls across one of its placements, each share taken over the window's
overlap with the block; windows that overlap the block over less than a
quarter of their area are counted and left out.
usage: density.py GDS TOPCELL [--layers A,B] [--parent WxH --at X,Y ...] [--jobs N]"""
import argparse
import multiprocessing
import os
import sys

import klayout.db as db

LAYERS = [("Activ", 1, 0), ("GatPoly", 5, 0), ("Metal1", 8, 0), ("Metal2", 10, 0),
          ("Metal3", 30, 0), ("Metal4", 50, 0), ("Metal5", 67, 0), ("TopMetal1", 126, 0),
          ("TopMetal2", 134, 0)]
WINDOW = 800.0
STEP = 400.0

# what the deck counts: added datatypes, taken-away datatypes, whole-die
# limits and window limits, in percent
METAL = ([0, 22], [24], (35, 60), (25, 75))
DECK = {
    "Activ": ([0, 22, 20], [], (35, 55), (25, 65)),
    "GatPoly": ([0, 22], [], (15, None), None),
    "Metal1": METAL, "Metal2": METAL, "Metal3": METAL, "Metal4": METAL, "Metal5": METAL,
    "TopMetal1": ([0, 22], [24], (25, 70), None),
    "TopMetal2": ([0, 22], [24], (25, 70), None),
}


def stop(text):
    sys.exit(f"density: FAIL {text}")


def arguments():
    parser = argparse.ArgumentParser(prog="density.py", usage=__doc__.splitlines()[-1][7:])
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--layers", default=",".join(name for name, _, _ in LAYERS))
    parser.add_argument("--parent", help="parent die as WIDTHxHEIGHT in um")
    parser.add_argument("--at", action="append", default=[], help="a placement's origin X,Y in the parent")
    parser.add_argument("--jobs", type=int, default=6)
    options = parser.parse_args()
    names = [name for name, _, _ in LAYERS]
    options.layers = options.layers.split(",")
    for name in options.layers:
        if name not in names:
            stop(f"unknown layer {name}")
    if bool(options.parent) != bool(options.at):
        stop("--parent and --at go together")
    try:
        options.parent = tuple(float(v) for v in options.parent.split("x")) if options.parent else None
        options.at = [tuple(float(v) for v in at.split(",")) for at in options.at]
    except ValueError:
        stop("--parent takes WIDTHxHEIGHT and --at X,Y")
    return options


def load(path, top_name):
    layout = db.Layout()
    if not os.path.isfile(path):
        stop(f"cannot read {path}: no such file")
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        stop(f"{path} has no cell {top_name}")
    return layout, top


def whole_windows(box):
    windows = []
    y = box.bottom
    while y + WINDOW <= box.top + 1e-6:
        x = box.left
        while x + WINDOW <= box.right + 1e-6:
            windows.append(db.DBox(x, y, x + WINDOW, y + WINDOW))
            x += STEP
        y += STEP
    return windows


def deck_windows(box):
    """the deck's base grid and its backup strips on the top and right edges"""
    count_x = max(1 + int((box.width() - WINDOW) // STEP), 1)
    count_y = max(1 + int((box.height() - WINDOW) // STEP), 1)
    starts = set()
    for i in range(count_x):
        for j in range(count_y):
            starts.add((box.left + i * STEP, box.bottom + j * STEP))
    top = box.height() > WINDOW + (count_y - 1) * STEP
    right = box.width() > WINDOW + (count_x - 1) * STEP
    top_y = box.bottom + max(box.height() - WINDOW, 0)
    right_x = box.left + max(box.width() - WINDOW, 0)
    if top:
        for i in range(max(2, count_x)):
            starts.add((box.left + i * STEP, top_y))
    if right:
        for j in range(max(2, count_y)):
            starts.add((right_x, box.bottom + j * STEP))
    if (top and box.width() > WINDOW) or (right and box.height() > WINDOW):
        starts.update({(right_x, top_y), (right_x, top_y + STEP)})

    # the deck keeps only markers inside the chip, so a window past an edge never counts
    windows = []
    for x, y in sorted(starts, key=lambda start: (start[1], start[0])):
        window = db.DBox(x, y, x + WINDOW, y + WINDOW)
        if box.contains(window.p1) and window.right <= box.right + 1e-6 and window.top <= box.top + 1e-6:
            windows.append(window)
    return windows


# areas over a grid cut at every window edge, one cell a job

worker = None


def start(path, top_name):
    global worker
    worker = load(path, top_name)


def area_job(job):
    kind, name, box = job
    layout, top = worker
    box = db.Box(*box)
    _, number, datatype = next(layer for layer in LAYERS if layer[0] == name)
    if kind == "drawing":
        added, taken = [datatype], []
    else:
        added, taken = DECK[name][0], DECK[name][1]

    def region(datatypes):
        result = db.Region()
        for each in datatypes:
            index = layout.find_layer(number, each)
            if index is not None:
                result.insert(top.begin_shapes_rec_touching(index, box))
        return result & db.Region(box)

    material = region(added)
    if taken:
        material -= region(taken)
    return job, material.area()


def cut_grid(box, windows):
    xs = sorted({box.left, box.right} | {w.left for w in windows} | {w.right for w in windows})
    ys = sorted({box.bottom, box.top} | {w.bottom for w in windows} | {w.top for w in windows})
    xs = [x for x in xs if box.left <= x <= box.right]
    ys = [y for y in ys if box.bottom <= y <= box.top]
    return [db.Box(xs[i], ys[j], xs[i + 1], ys[j + 1]) for i in range(len(xs) - 1) for j in range(len(ys) - 1)]


def share(areas, cells, window):
    inside = [cell for cell in cells if window.contains(cell.p1) and window.contains(cell.p2)]
    return sum(areas[cell] for cell in inside) / window.area() if window.area() else 0.0


def mark(value, limits):
    low, high = limits
    if (low is not None and value < low) or (high is not None and value > high):
        return "FAIL"
    return "pass"


def limit_text(limits):
    low, high = limits
    if high is None:
        return f">={low}%"
    if low is None:
        return f"<={high}%"
    return f"{low}-{high}%"


def main():
    options = arguments()
    layout, top = load(options.gds, options.top)
    box = top.bbox()
    dbu = layout.dbu
    for name in options.layers:
        _, number, datatype = next(layer for layer in LAYERS if layer[0] == name)
        index = layout.find_layer(number, datatype)
        if index is None:
            stop(f"{options.gds} has no layer {name} ({number}/{datatype})")
        if top.begin_shapes_rec(index).at_end():
            stop(f"layer {name} holds no shape")

    windows = [w.to_itype(dbu) for w in whole_windows(top.dbbox())]
    if not windows:
        stop(f"no whole window of {WINDOW:.0f} um in the outline of {box.width() * dbu:.2f} x {box.height() * dbu:.2f} um")
    deck = [w.to_itype(dbu) for w in deck_windows(top.dbbox())]
    placed = []
    for x, y in options.at:
        origin = db.Point(round(x / dbu), round(y / dbu))
        parent = db.DBox(0, 0, *options.parent).to_itype(dbu)
        overlaps = []
        slivers = 0
        for window in deck_windows(parent.to_dtype(dbu)):
            whole_window = window.to_itype(dbu)
            cut = whole_window.moved(-origin.x, -origin.y) & box
            if cut.empty() or cut.area() == 0:
                continue
            # A window that takes only a strip of the block is decided by
            # what lies beside the block, and a share over the strip alone
            # would judge the block's clear band.
            if cut.area() < whole_window.area() / 4:
                slivers += 1
                continue
            overlaps.append(cut)
        placed.append(((x, y), overlaps, slivers))
    cells = cut_grid(box, windows + deck + [w for _, overlaps, _ in placed for w in overlaps])

    jobs = [(kind, name, (c.left, c.bottom, c.right, c.top))
            for kind in ("drawing", "deck") for name in options.layers for c in cells]
    areas = {}
    with multiprocessing.get_context("spawn").Pool(options.jobs, initializer=start,
                                                   initargs=(options.gds, options.top)) as workers:
        for (kind, name, cell), area in workers.imap_unordered(area_job, jobs, chunksize=4):
            areas[(kind, name, db.Box(*cell))] = area

    def table(kind, name):
        return {cell: areas[(kind, name, cell)] for cell in cells}

    print(f"density: {options.top} outline {box.width() * dbu:.2f} x {box.height() * dbu:.2f} um, {len(windows)} whole windows")
    print("density: layer\twhole\twindow_min\twindow_max")
    for name in options.layers:
        own = table("drawing", name)
        shares = [share(own, cells, w) for w in windows]
        whole = sum(own.values()) / box.area()
        print(f"density: {name}\t{100 * whole:.1f}%\t{100 * min(shares):.1f}%\t{100 * max(shares):.1f}%")

    outside = 0
    print(f"density: deck's count over the die and {len(deck)} windows (base grid and edge strips)")
    print("density: layer\twhole\tlimit\t\twindow_min\twindow_max\tlimit")
    for name in options.layers:
        own = table("deck", name)
        whole = 100 * sum(own.values()) / box.area()
        shares = [100 * share(own, cells, w) for w in deck]
        global_limits, window_limits = DECK[name][2], DECK[name][3]
        verdict = mark(whole, global_limits)
        outside += verdict == "FAIL"
        line = f"density: {name}\t{whole:.1f}%\t{limit_text(global_limits)} {verdict}"
        if window_limits:
            low, high = min(shares), max(shares)
            marks = mark(low, (window_limits[0], None)), mark(high, (None, window_limits[1]))
            outside += marks.count("FAIL")
            line += f"\t{low:.1f}% {marks[0]}\t{high:.1f}% {marks[1]}\t{limit_text(window_limits)}"
        else:
            line += f"\t{min(shares):.1f}%\t{max(shares):.1f}%\tnone"
        print(line)

    for (x, y), overlaps, slivers in placed:
        print(f"density: placed at {x:.2f},{y:.2f} in the parent's {options.parent[0]:.2f} x {options.parent[1]:.2f} um, "
              f"{len(overlaps)} parent windows across the block, {slivers} more over under a quarter of their area left out")
        for name in options.layers:
            own = table("deck", name)
            shares = [100 * share(own, cells, w) for w in overlaps]
            window_limits = DECK[name][3]
            if window_limits:
                marks = mark(min(shares), (window_limits[0], None)), mark(max(shares), (None, window_limits[1]))
                outside += marks.count("FAIL")
                print(f"density: at {x:.2f},{y:.2f} {name}\t{min(shares):.1f}% {marks[0]}\t{max(shares):.1f}% {marks[1]}"
                      f"\t{limit_text(window_limits)}")
            else:
                print(f"density: at {x:.2f},{y:.2f} {name}\t{min(shares):.1f}%\t{max(shares):.1f}%\tnone")
    print(f"density: {outside} figures outside the kit's limits")
    if outside:
        sys.exit(1)


if __name__ == "__main__":
    main()
