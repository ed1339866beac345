#!/usr/bin/env python3
import argparse
import fnmatch
import multiprocessing
import os
import sys
import time

import klayout.db as db

FILLER = 22
BOUNDARY = (189, 4)
GRID = 5

# layer, passes as (square, pitch, grid offset), width range, space between
# fillers, and the gap a pass keeps from the squares of those before it
METAL = [(3.0, 4.0, 0)]
SQUARES = [(3.0, 4.0, 0), (1.6, 2.1, 0), (1.0, 1.45, 0), (1.0, 1.45, 0.725)]
LAYERS = {
    "Activ": (1, [(3.4, 5.0, 0), (1.4, 1.9, 0), (1.0, 1.45, 0.725)], (1.0, 5.0), 0.42, 0.5),
    "GatPoly": (5, [(2.0, 2.8, 0), (1.0, 1.8, 0)], (0.7, 5.0), 0.8, 0.8),
    "Metal1": (8, METAL, (1.0, 5.0), 0.42, 0.5),
    "Metal2": (10, METAL, (1.0, 5.0), 0.42, 0.5),
    "Metal3": (30, METAL, (1.0, 5.0), 0.42, 0.5),
    "Metal4": (50, METAL, (1.0, 5.0), 0.42, 0.5),
    "Metal5": (67, SQUARES, (1.0, 5.0), 0.42, 0.5),
    "TopMetal1": (126, [(8.0, 11.1, 0), (5.0, 8.1, 0)], (5.0, 10.0), 3.0, 3.1),
}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
MACRO_METALS = ["Metal1", "Metal2", "Metal3", "Metal4"]
TRANS = [(26, 0)]
NWELL = [(31, 0), (32, 0)]

# preferred direction of the metals that take strips after the squares;
# Metal5 keeps squares only, as strips would take it near the 60% ceiling
VERTICAL = {"Metal1": False, "Metal2": True, "Metal3": False, "Metal4": True}
SWAP = db.Trans(db.Trans.M45)

# the margin round a tile holds every square and keep-out that can reach its core
MARGIN = 25.0


def stop(text):
    sys.exit(f"fill: FAIL {text}")


def arguments():
    parser = argparse.ArgumentParser(prog="fill.py")
    parser.add_argument("input")
    parser.add_argument("top")
    parser.add_argument("output")
    parser.add_argument("--level", choices=["slice", "top"], default="slice")
    parser.add_argument("--block", action="append", default=None,
                        help="child block cell, left unfilled with its band (default at the top: pbuf_slice)")
    parser.add_argument("--macro", default="RM_IHPSG13_*", help="macro cells, kept free of Metal1 to Metal4 fill")
    parser.add_argument("--band", type=float, default=1.0)
    parser.add_argument("--top-band", type=float, default=5.0)
    parser.add_argument("--mfil-space", type=float, default=0.8)
    parser.add_argument("--tm1-space", type=float, default=3.05)
    parser.add_argument("--layers", default=",".join(LAYERS))
    parser.add_argument("--tile", type=float, default=300.0)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--check-only", action="store_true",
                        help="check an existing OUTPUT against INPUT, fill nothing")
    options = parser.parse_args()
    if options.block is None:
        options.block = ["pbuf_slice"] if options.level == "top" else []
    options.layers = options.layers.split(",")
    for name in options.layers:
        if name not in LAYERS:
            stop(f"unknown layer {name}")
    if options.mfil_space < 0.42:
        stop(f"metal fill space {options.mfil_space} is under the kit's 0.42 um")
    if options.tm1_space < 3.05:
        stop(f"TopMetal1 fill space {options.tm1_space} is under 3.05 um")
    return options


def load(path, top_name):
    if not os.path.isfile(path):
        stop(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        stop(f"{path} has no cell {top_name}")
    return layout, top


def outline(layout, cell):
    index = layout.find_layer(*BOUNDARY)
    if index is not None and not cell.bbox_per_layer(index).empty():
        return cell.bbox_per_layer(index)
    return cell.bbox()


def to_dbu(value):
    return int(round(value * 1000))


class Design:
    """one process's view of the layout: the top, its die, and the footprints"""

    def __init__(self, path, options):
        self.options = options
        self.layout, self.top = load(path, options.top)
        self.die = outline(self.layout, self.top)
        self.cells = db.Region()
        self.blocks = db.Region()
        self.macros = db.Region()
        for instance in self.top.each_inst():
            cell = instance.cell
            index = self.layout.find_layer(*BOUNDARY)
            if index is None or cell.bbox_per_layer(index).empty():
                continue
            box = outline(self.layout, cell)
            for trans in instances_of(instance):
                placed = box.transformed(trans)
                self.cells.insert(placed)
                if cell.name in options.block:
                    self.blocks.insert(placed)
                elif fnmatch.fnmatch(cell.name, options.macro):
                    self.macros.insert(placed)
        self.cells.merge()

    def flat(self, pairs, box):
        region = db.Region()
        for layer, datatype in pairs:
            index = self.layout.find_layer(layer, datatype)
            if index is not None:
                region.insert(self.top.begin_shapes_rec_touching(index, box))
        return region

    def band(self, name):
        return self.options.top_band if name == "TopMetal1" else self.options.band

    def space(self, name):
        if name == "TopMetal1":
            return self.options.tm1_space
        return self.options.mfil_space


def instances_of(instance):
    return instance.cell_inst.each_cplx_trans()


def metal_pairs(layer):
    return [(layer, datatype) for datatype in (0, 2, 20, 23, 29)]


def keepouts(name, options):
    """(layers, distance, kind) a filler of the layer stays clear of"""
    layer = LAYERS[name][0]
    if name == "Activ":
        return [([(1, 0), (1, 2), (1, 20)], 0.42, "grow"),
                ([(6, 0), (5, 0), (5, 2)], 1.1, "grow"),
                (NWELL, 1.0, "edge"),
                (TRANS, 1.0, "grow"),
                ([(46, 21)], 1.5, "grow"),
                ([(1, 23)], 0.0, "grow")]
    if name == "GatPoly":
        return [([(1, 0), (1, 2), (1, 20), (5, 0), (5, 2), (6, 0), (14, 0), (7, 21), (28, 0)], 1.1, "grow"),
                (NWELL, 1.1, "grow"),
                (TRANS, 1.1, "grow"),
                ([(5, 23)], 0.0, "grow")]
    if name == "TopMetal1":
        return [(metal_pairs(layer), options.tm1_space, "grow"), (TRANS, 4.9, "grow")]
    return [(metal_pairs(layer), options.mfil_space, "grow"), (TRANS, 1.0, "grow")]


def squares(area, size, pitch, offset):
    box = area.bbox()
    if box.empty():
        return db.Region()
    size = to_dbu(size)
    pitch = to_dbu(pitch)
    offset = to_dbu(offset)
    result = db.Region()
    x0 = (box.left // pitch) * pitch + offset
    y0 = (box.bottom // pitch) * pitch + offset
    y = y0
    while y < box.top:
        x = x0
        while x < box.right:
            result.insert(db.Box(x, y, x + size, y + size))
            x += pitch
        y += pitch
    return result.inside(area)


def split(low, high, longest, space):
    """cut a span into the fewest pieces no longer than longest, space apart"""
    count = -(-(high - low + space) // (longest + space))
    length = (high - low - (count - 1) * space) // count // GRID * GRID
    return [(low + i * (length + space), low + i * (length + space) + length) for i in range(count)]


def strips(area, vertical, widths, space):
    """rectangles at least the least width across, laid along the direction"""
    width, longest = to_dbu(widths[0]), to_dbu(widths[1])
    space = to_dbu(space)
    half = width // 2
    if vertical:
        area = area.transformed(SWAP)

    # candidates
    # a point of the area shrunk by half a width in y centres a full-width
    # rectangle, so each piece of it grown back in y lies inside the area
    found = []
    centres = area.sized(0, -half, 2)
    for piece in centres.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
        if not piece.is_box():
            continue
        box = piece.bbox()
        left = -(-box.left // GRID) * GRID
        right = box.right // GRID * GRID
        bottom = -(-(box.bottom - half) // GRID) * GRID
        top = (box.top + half) // GRID * GRID
        if right - left < width or top - bottom < width:
            continue
        for y0, y1 in split(bottom, top, longest, space):
            for x0, x1 in split(left, right, longest, space):
                found.append((x0, y0, x1, y1))

    # greedy choice, largest first
    bucket = longest + space
    taken = {}
    chosen = db.Region()
    found.sort(key=lambda r: (r[2] - r[0]) * (r[3] - r[1]), reverse=True)
    for x0, y0, x1, y1 in found:
        if x1 - x0 < width or y1 - y0 < width:
            continue
        keys = [(i, j) for i in range((x0 - space) // bucket, (x1 + space) // bucket + 1)
                for j in range((y0 - space) // bucket, (y1 + space) // bucket + 1)]
        if any(a < x1 + space and x0 - space < c and b < y1 + space and y0 - space < d
               for key in keys for a, b, c, d in taken.get(key, ())):
            continue
        for key in keys:
            taken.setdefault(key, []).append((x0, y0, x1, y1))
        chosen.insert(db.Box(x0, y0, x1, y1))
    chosen = chosen.inside(area)
    return chosen.transformed(SWAP) if vertical else chosen


def allowed(design, name, window, activ_fill):
    options = design.options
    band = to_dbu(design.band(name))
    area = db.Region(design.die.enlarged(-band, -band)) & db.Region(window)
    area -= design.blocks.sized(band)
    if name in ("Activ", "GatPoly"):
        area -= design.cells
    if name in MACRO_METALS:
        area -= design.macros.sized(to_dbu(options.mfil_space))
    if area.is_empty():
        return area
    reach = area.bbox().enlarged(to_dbu(MARGIN), to_dbu(MARGIN))
    for pairs, distance, kind in keepouts(name, options):
        shapes = design.flat(pairs, reach)
        if shapes.is_empty():
            continue
        shapes.merge()
        grow = to_dbu(distance) + GRID
        if kind == "edge":
            area -= shapes.sized(grow) - shapes.sized(-grow)
        else:
            area -= shapes.sized(grow) if distance else shapes
    if name == "GatPoly" and activ_fill is not None:
        area -= activ_fill.sized(to_dbu(1.1) + GRID)
    return area


def fill_tile(design, core):
    window = core.enlarged(to_dbu(MARGIN), to_dbu(MARGIN))
    result = {}
    activ_fill = None
    for name in design.options.layers:
        layer, patterns, widths, space, gap = LAYERS[name]
        area = allowed(design, name, window, activ_fill)
        placed = db.Region()
        for size, pitch, offset in patterns:
            if area.is_empty():
                break
            new = squares(area, size, pitch, offset)
            placed += new
            area -= new.sized(to_dbu(gap))

        # strips within the core
        # strips stay half a space inside the core, so that two tiles never
        # place them closer than a space across the boundary
        if name in VERTICAL and not area.is_empty():
            area &= db.Region(core.enlarged(-to_dbu(space) // 2, -to_dbu(space) // 2))
            for vertical in (VERTICAL[name], VERTICAL[name], not VERTICAL[name]):
                new = strips(area, vertical, widths, space)
                placed += new
                area -= new.sized(to_dbu(space))
        if name == "Activ":
            activ_fill = placed
        mine = []
        for polygon in placed.each():
            box = polygon.bbox()
            x, y = box.center().x, box.center().y
            if core.left <= x < core.right and core.bottom <= y < core.top:
                mine.append((box.left, box.bottom, box.right, box.top))
        result[name] = mine
    return result


def tiles(die, size):
    step = to_dbu(size)
    y = die.bottom
    while y < die.top:
        x = die.left
        while x < die.right:
            yield db.Box(x, y, min(x + step, die.right), min(y + step, die.top))
            x += step
        y += step


worker = None


def start(path, options):
    global worker
    worker = Design(path, options)


def fill_job(box):
    return fill_tile(worker, db.Box(*box))


def check_job(box):
    return check_tile(worker, db.Box(*box))


def pool(path, options):
    return multiprocessing.get_context("spawn").Pool(options.jobs, initializer=start, initargs=(path, options))


# checks of one tile of a filled layout

def markers(edge_pairs, core):
    count = 0
    for pair in edge_pairs.each():
        center = pair.bbox().center()
        if core.left <= center.x < core.right and core.bottom <= center.y < core.top:
            count += 1
    return count


def owned(region, core):
    return [polygon for polygon in region.each()
            if core.left <= polygon.bbox().center().x < core.right
            and core.bottom <= polygon.bbox().center().y < core.top]


def check_tile(design, core):
    options = design.options
    window = core.enlarged(to_dbu(MARGIN), to_dbu(MARGIN))
    faults = {}

    def fault(text, count):
        if count:
            faults[text] = faults.get(text, 0) + count

    fills = {}
    for name in options.layers:
        index = design.layout.find_layer(LAYERS[name][0], FILLER)
        fill = db.Region()
        if index is not None:
            shapes = design.top.begin_shapes_rec_touching(index, window)
            shapes.max_depth = 0
            fill.insert(shapes)
        fills[name] = fill
    for name in options.layers:
        layer, patterns, (low, high), space, gap = LAYERS[name]
        fill = fills[name]
        if fill.is_empty():
            continue
        mine = db.Region()
        for polygon in owned(fill, core):
            mine.insert(polygon)
        if mine.is_empty():
            continue

        # shape, size and grid
        odd = 0
        for polygon in mine.each():
            box = polygon.bbox()
            if not polygon.is_box() or min(box.width(), box.height()) < to_dbu(low) \
                    or max(box.width(), box.height()) > to_dbu(high):
                odd += 1
            elif any(value % GRID for value in (box.left, box.bottom, box.right, box.top)):
                odd += 1
        fault(f"{name} filler off its width range or off the grid", odd)
        merged = fill.merged()
        fault(f"{name} fillers that touch or overlap", fill.count() - merged.count())
        fault(f"{name} fillers closer than {space} um", markers(merged.space_check(to_dbu(space)), core))

        # band and footprints
        band = to_dbu(design.band(name))
        fault(f"{name} filler in the {design.band(name)} um band", (mine - db.Region(design.die.enlarged(-band, -band))).count())
        fault(f"{name} filler over a block or its band", (mine & design.blocks.sized(band)).count())
        if name in ("Activ", "GatPoly"):
            fault(f"{name} filler over a placed cell", (mine & design.cells).count())
        if name in MACRO_METALS:
            fault(f"{name} filler over a macro", (mine & design.macros).count())

        # spacing to the drawing
        reach = window.enlarged(to_dbu(MARGIN), to_dbu(MARGIN))
        for pairs, distance, kind in keepouts(name, options):
            shapes = design.flat(pairs, reach)
            if shapes.is_empty():
                continue
            shapes.merge()
            rule = distance
            names = ", ".join(f"{a}/{b}" for a, b in pairs[:3])
            fault(f"{name} filler over {names}", (mine & shapes).count() if kind == "grow" else
                  (mine.interacting(shapes) - mine.inside(shapes)).count())
            if rule > 0:
                fault(f"{name} filler closer than {rule} um to {names}",
                      markers(shapes.separation_check(mine, to_dbu(rule)), core))
            if kind == "edge":
                fault(f"{name} filler inside {names} closer than {rule} um to its edge",
                      markers(shapes.enclosing_check(mine.inside(shapes), to_dbu(rule)), core))
        if name == "GatPoly" and "Activ" in fills:
            fault("GatPoly filler closer than 1.1 um to Activ filler",
                  markers(fills["Activ"].separation_check(mine, to_dbu(1.1)), core) + (mine & fills["Activ"]).count())
    return faults


def digest(shapes):
    """an order-free digest of a cell's shapes on one layer: count and hash sum"""
    total = 0
    count = 0
    for shape in shapes.each():
        total = (total + hash(shape.to_s())) & 0xFFFFFFFFFFFFFFFF
        count += 1
    return count, total


def placements(cell):
    """a cell's instances by master and placement, in a fixed order"""
    return sorted(f"{i.cell.name} {i.dcplx_trans} {i.na} {i.nb} {i.da} {i.db}" for i in cell.each_inst())


def structure(before, after, options):
    """every cell's instances and shapes as they were, with filler added only
    to the top cell's filler layers"""
    faults = []
    new_cells = {cell.name for cell in after.each_cell()} - {cell.name for cell in before.each_cell()}
    if new_cells:
        faults.append(f"new cells {sorted(new_cells)[:5]}")
    fill_layers = {(LAYERS[name][0], FILLER) for name in LAYERS}
    for cell in before.each_cell():
        other = after.cell(cell.name)
        if other is None:
            faults.append(f"cell {cell.name} is gone")
            continue
        if cell.child_instances() != other.child_instances():
            faults.append(f"cell {cell.name} holds {other.child_instances()} instances, was {cell.child_instances()}")
        if placements(cell) != placements(other):
            faults.append(f"cell {cell.name} has instances moved or changed")
        counts = {}
        for info in before.layer_infos():
            counts[(info.layer, info.datatype)] = [digest(cell.shapes(before.layer(info))), (0, 0)]
        for info in after.layer_infos():
            counts.setdefault((info.layer, info.datatype), [(0, 0), (0, 0)])[1] = digest(other.shapes(after.layer(info)))
        for pair, (was, now) in sorted(counts.items()):
            if was == now:
                continue
            if cell.name == options.top and pair in fill_layers and was[0] == 0:
                continue
            where = "the top cell" if cell.name == options.top else f"cell {cell.name}"
            change = f"holds {now[0]} shapes, was {was[0]}" if now[0] != was[0] else f"has its {now[0]} shapes changed"
            faults.append(f"{where} layer {pair[0]}/{pair[1]} {change}")
    return faults


def check(options):
    started = time.time()
    before, _ = load(options.input, options.top)
    after, top = load(options.output, options.top)
    faults = structure(before, after, options)
    design = Design(options.output, options)
    boxes = [(b.left, b.bottom, b.right, b.top) for b in tiles(design.die, options.tile)]
    totals = {}
    with pool(options.output, options) as workers:
        for found in workers.imap_unordered(check_job, boxes):
            for text, count in found.items():
                totals[text] = totals.get(text, 0) + count
    faults += [f"{count} {text}" for text, count in sorted(totals.items())]
    shapes = 0
    for name in options.layers:
        index = after.find_layer(LAYERS[name][0], FILLER)
        shapes += top.shapes(index).size() if index is not None else 0
    if shapes == 0:
        faults.append("no filler in the top cell")
    for text in faults:
        print(f"fill: FAIL {text}")
    if faults:
        sys.exit(1)
    print(f"fill: pass {getattr(options, 'shown', options.output)}: {shapes} fillers, each layer's rules, band, "
          f"footprints and spacings (metal {options.mfil_space} um, TopMetal1 {options.tm1_space} um) hold, "
          f"every cell's shapes and instances unchanged "
          f"({time.time() - started:.0f} s)")


def fill(options):
    started = time.time()
    design = Design(options.input, options)
    boxes = [(b.left, b.bottom, b.right, b.top) for b in tiles(design.die, options.tile)]
    added = {name: [] for name in options.layers}
    with pool(options.input, options) as workers:
        for result in workers.imap_unordered(fill_job, boxes):
            for name, found in result.items():
                added[name] += found
    layout, top = design.layout, design.top
    for name in options.layers:
        index = layout.layer(LAYERS[name][0], FILLER)
        shapes = top.shapes(index)
        area = 0
        for left, bottom, right, up in added[name]:
            shapes.insert(db.Box(left, bottom, right, up))
            area += (right - left) * (up - bottom)
        die = design.die.width() * design.die.height()
        print(f"fill: {name}\t{len(added[name])} shapes\t{area * 1e-6:.0f} um2\t{100.0 * area / die:.1f}% of the die")
    os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
    layout.write(options.output)
    print(f"fill: wrote {options.output} in {time.time() - started:.0f} s")


def main():
    options = arguments()
    if options.check_only:
        if not os.path.isfile(options.output):
            stop(f"no file {options.output}")
        check(options)
        return

    # The output appears only once checked, so that a fill that fails its
    # check leaves no GDS for later steps to take.
    final = options.output
    if os.path.exists(final):
        os.remove(final)
    root, extension = os.path.splitext(final)
    options.output = root + ".part" + extension
    options.shown = final
    fill(options)
    check(options)
    os.replace(options.output, final)


if __name__ == "__main__":
    main()
