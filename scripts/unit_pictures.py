import argparse
from pathlib import Path

from power_density import (CLOCK_TREE, OTHER, PASSIVE_KINDS, SLICE_MASTER, SLICE_UNITS, TOP_UNITS,
                           Canvas, Layout, flatten, group_of, stop)

# one colour a unit, then the clock tree and the rest
PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0xbcbd22, 0x17becf,
           0x393b79, 0xf2b701, 0x00a087]
CLOCK_COLOUR = 0x404040
OTHER_COLOUR = 0xa8a8a8
SLICE_CELL_COLOUR = 0xd2d7de
MACRO_COLOUR = 0x8a8f96
BACKGROUND_CELL = 0xf4f4f4


def draw(path, layout, inner, groups, title, width, text_scale):
    flat = flatten(layout, inner=inner)
    canvas = Canvas()
    die_x0, die_y0, die_x1, die_y1 = layout.die
    die_w, die_h = die_x1 - die_x0, die_y1 - die_y0
    size = max(die_w, die_h) / 60 * text_scale

    # layers, drawn in this order
    core = canvas.layer(BACKGROUND_CELL, 0xc0c0c0)
    slice_layer = canvas.layer(0xeceef2, 0x505050, 2)
    slice_cells = canvas.layer(SLICE_CELL_COLOUR)
    colours = {name: PALETTE[index % len(PALETTE)] for index, name in enumerate(groups)}
    colours[CLOCK_TREE] = CLOCK_COLOUR
    colours[OTHER] = OTHER_COLOUR
    layers = {name: canvas.layer(colour) for name, colour in colours.items()}
    macro_layer = canvas.layer(MACRO_COLOUR, 0x303030)
    frame = canvas.layer(None, 0x000000, 2)
    words = canvas.layer(0x000000)
    light_words = canvas.layer(0xffffff)

    canvas.box(core, layout.core)
    canvas.box(frame, layout.die)
    counts = {name: 0 for name in colours}
    for box, unit, kind in zip(flat["boxes"], flat["units"], flat["kinds"]):
        if kind in PASSIVE_KINDS or kind == "BLOCK":
            continue
        if "/" in unit:
            canvas.box(slice_cells, box)
            continue
        group = group_of(unit, groups)
        counts[group] += 1
        canvas.box(layers[group], box)
    for name, box in flat["slices"]:
        canvas.box(slice_layer, box)
    for name, box in flat["frames"]:
        canvas.box(macro_layer, box)
        label = name.split("/")[-1].replace(".u_macro", "").split(".")[-1]
        if canvas.width(label, size) < box[2] - box[0] - size:
            canvas.text(light_words, label, box[0] + size / 2, (box[1] + box[3]) / 2 - size / 2, size)
    for name, box in flat["slices"]:
        if canvas.width(name, 1.2 * size) < box[2] - box[0] - size:
            canvas.text(words, name, box[0] + size / 2, (box[1] + box[3]) / 2 - 0.6 * size, 1.2 * size)
    missing = [name for name in groups if counts[name] == 0]
    if missing:
        stop(f"no cell of {', '.join(missing)} in {layout.die} of the layout")

    # legend: below a wide level in columns, east of a tall one
    entries = [(name, colours[name]) for name in list(groups) + [CLOCK_TREE, OTHER]]
    entries.append(("SRAM", MACRO_COLOUR))
    if inner is not None:
        entries.append(("slice's own cells", SLICE_CELL_COLOUR))
    step = 1.8 * size
    if die_w > die_h:
        column_w = max(canvas.width(name, size) for name, colour in entries) + 3 * size
        columns = max(1, int(die_w // column_w))
        rows = -(-len(entries) // columns)
        for index, (name, colour) in enumerate(entries):
            x = die_x0 + (index // rows) * column_w
            y = die_y0 - 1.5 * size - (index % rows + 1) * step
            canvas.box(canvas.layer(colour, 0x000000), (x, y, x + 1.4 * size, y + 1.2 * size))
            canvas.text(words, name, x + 2 * size, y + 0.1 * size, size)
    else:
        x = die_x1 + 1.5 * size
        for index, (name, colour) in enumerate(entries):
            y = die_y1 - (index + 1) * step
            canvas.box(canvas.layer(colour, 0x000000), (x, y, x + 1.4 * size, y + 1.2 * size))
            canvas.text(words, name, x + 2 * size, y + 0.1 * size, size)
    canvas.text(words, title, die_x0, die_y1 + 0.6 * size, 1.2 * size)
    canvas.save(path, width, size)
    drawn = ", ".join(f"{name} {counts[name]}" for name in list(groups) + [CLOCK_TREE, OTHER])
    print(f"unit_pictures: {path}: {drawn}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--table", required=True, help="the level's layout table from power_density.tcl")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--slice-table")
    parser.add_argument("--slice-outline")
    parser.add_argument("--out", required=True, help="the picture")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--small", help="a second, narrow picture for the README")
    parser.add_argument("--small-width", type=int, default=600)
    args = parser.parse_args()

    layout = Layout(args.table, args.outline)
    inner = None
    if layout.slices():
        if not (args.slice_table and args.slice_outline):
            stop(f"{len(layout.slices())} slices placed in {args.level} and no slice table and outline given")
        inner = Layout(args.slice_table, args.slice_outline)
        groups = TOP_UNITS
    elif any(master == SLICE_MASTER for master in layout.masters):
        stop(f"{args.level} has a slice that is not a macro")
    else:
        groups = SLICE_UNITS
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    title = f"{args.level}, routed: standard cells by unit"
    draw(args.out, layout, inner, groups, title, args.width, 1.0)
    if args.small:
        draw(args.small, layout, inner, groups, args.level, args.small_width, 1.6)


if __name__ == "__main__":
    main()
