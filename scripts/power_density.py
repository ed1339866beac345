import argparse
import csv
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

TABLE_COLUMNS = ["instance", "master", "kind", "x0", "y0", "x1", "y1", "nets"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PASSIVE_KINDS = {"CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
REGISTER = re.compile(r"^sg13g2_s?df")
CLOCK_TREE = "clock tree"
PASSIVE = "fill and diodes"
OTHER = "other"

# A net with more pins than this (reset, scan enable) joins unrelated units
# and gives no vote when the flow's cells are given to units.
NEIGHBOUR_PINS = 40

# A tile holds cells when standard cells, fill left out, cover at least this
# share of it. Tiles of SRAM alone run far below the logic and would lower
# the mean.
HOLDING_SHARE = 0.10

# the window of the smoothed map, in tiles, for lateral heat spreading
SPREAD_TILES = 3

# units of the top and of the slice, by the instance names of the RTL
TOP_UNITS = {
    "ingress": ["u_ingress"],
    "write wheel": ["u_write_wheel"],
    "scheduler": ["u_scheduler"],
    "order lists": ["u_order_lists"],
    "bank timers": ["u_bank_timers"],
    "refresh": ["u_refresh"],
    "map store": ["u_map_store"],
    "RLDRAM pipes": ["u_rld_pipe"],
    "read-return repeaters": ["u_repeat0", "u_repeat1", "u_repeat2", "u_repeat3"],
    "pass-through stages": ["u_pass.u_stage1", "u_pass.u_stage2"],
    "register port": ["u_regfile", "u_reg_port"],
    "reset synchronizers": ["u_core_rst_sync", "u_reg_rst_sync"],
}
SLICE_UNITS = {
    "cell input": ["u_cell_in"],
    "lists": ["u_lists"],
    "egress": ["u_egress"],
    "cell RAMs": ["u_cell_ram0", "u_cell_ram1", "u_cell_ram2", "u_cell_ram3"],
}
SLICE_MASTER = "pbuf_slice"

# heat-map colours, cool to hot
RAMP = [0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c, 0xfc4e2a, 0xe31a1c, 0xbd0026,
        0x800026, 0x4d0013]


def stop(text):
    sys.exit(f"power_density: FAIL {text}")


def need(path, what):
    if not path or not Path(path).is_file():
        stop(f"missing {what} {path}")
    return Path(path)


def rows(path, columns, what):
    with open(need(path, what), newline="") as stream:
        reader = csv.reader(stream, delimiter="\t", quoting=csv.QUOTE_NONE)
        header = next(reader, None)
        if header != columns:
            stop(f"{path} has columns {header}, not {columns}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(columns):
                stop(f"unparsed line {number} of {path}")
            yield number, row


def numbers(values, path, number):
    try:
        result = [float(value) for value in values]
    except ValueError:
        stop(f"unparsed line {number} of {path}")
    if not all(math.isfinite(value) for value in result):
        stop(f"unparsed line {number} of {path}")
    return result


class Layout:
    def __init__(self, table, outline):
        names, masters, kinds, boxes, nets = [], [], [], [], []
        for number, row in rows(table, TABLE_COLUMNS, "layout table"):
            names.append(row[0])
            masters.append(row[1])
            kinds.append(row[2])
            boxes.append(numbers(row[3:7], table, number))
            nets.append(row[7].split())
        if not names:
            stop(f"{table} lists no instance")
        self.names = names
        self.masters = masters
        self.kinds = kinds
        self.boxes = np.array(boxes)
        self.nets = nets
        self.die = self.core = None
        self.macros = []
        for number, line in enumerate(open(need(outline, "outline")), start=1):
            fields = line.split()
            try:
                if fields[0] in ("die", "core") and len(fields) == 5:
                    setattr(self, fields[0], [float(value) for value in fields[1:]])
                elif fields[0] == "macro" and len(fields) == 8:
                    self.macros.append((fields[1], fields[2], fields[3], [float(value) for value in fields[4:]]))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                stop(f"unparsed line {number} of {outline}")
        if self.die is None or self.core is None:
            stop(f"{outline} gives no die or core")
        self.units = attribute(self)

    def slices(self):
        return [macro for macro in self.macros if macro[1] == SLICE_MASTER]


def read_power(path, layout):
    watts = {}
    for number, row in rows(path, POWER_COLUMNS, "power table"):
        values = numbers(row[2:6], path, number)
        if row[0] in watts:
            stop(f"{row[0]} twice in {path}")
        watts[row[0]] = values[3]
    missing = [name for name in layout.names if name not in watts]
    extra = set(watts) - set(layout.names)
    if missing or extra:
        example = (missing or sorted(extra))[0]
        stop(f"{path} and the layout differ: {len(missing)} instances without power, {len(extra)} "
             f"not in the layout, such as {example}")
    return np.array([watts[name] for name in layout.names])


def read_signoff(path):
    try:
        report = json.load(open(need(path, "sign-off report")))
        check = report["checks"]["power"]
        total = [item["text"] for item in check["items"] if item["name"] == "total"]
        power_mw = float(report["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError, json.JSONDecodeError):
        stop(f"no power check with a power_mw figure in {path}")
    if check.get("status") != "pass" or len(total) != 1:
        stop(f"the power check of {path} did not pass ({check.get('status')})")
    return power_mw, total[0]


def unit_of_name(name):
    parts = re.split(r"[./]", name)
    if parts[0] == "u_pass" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def attribute(layout):
    units = []
    for name, kind, master, nets in zip(layout.names, layout.kinds, layout.masters, layout.nets):
        if kind in PASSIVE_KINDS:
            units.append(PASSIVE)
        elif name.startswith("u_"):
            units.append(unit_of_name(name))
        elif any(net.startswith("~") for net in nets):
            units.append(CLOCK_TREE)
        else:
            units.append(None)
    members = defaultdict(list)
    for index, nets in enumerate(layout.nets):
        for net in nets:
            if not net.startswith("~"):
                members[net].append(index)

    # A placed slice gives no vote, so that the band's buffers at its pins
    # stay with the band's units.
    voters = [unit not in (None, CLOCK_TREE, PASSIVE) and master != SLICE_MASTER
              for unit, master in zip(units, layout.masters)]

    # Buffers and port cells take the unit that most of their neighbours
    # have, round by round, so that chains of them follow their unit.
    open_indices = [index for index, unit in enumerate(units) if unit is None]
    while open_indices:
        decided = {}
        for index in open_indices:
            votes = Counter()
            for net in layout.nets[index]:
                pins = members.get(net, [])
                if net.startswith("~") or len(pins) > NEIGHBOUR_PINS:
                    continue
                if net.startswith("u_"):
                    votes[unit_of_name(net)] += 1
                for other in pins:
                    if other != index and voters[other]:
                        votes[units[other]] += 1
            if votes:
                decided[index] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        if not decided:
            break
        for index, unit in decided.items():
            units[index] = unit
            voters[index] = True
        open_indices = [index for index in open_indices if index not in decided]
    for index in open_indices:
        units[index] = OTHER
    return units


def group_of(unit, groups):
    for group, names in groups.items():
        if unit in names:
            return group
    return unit if unit in (CLOCK_TREE, PASSIVE) else OTHER


def place(box, frame, orient, origin):
    x0, y0, x1, y1 = box
    fx0, fy0, fx1, fy1 = frame
    ox0, oy0 = origin
    if orient in ("R0", "MY"):
        y0, y1 = oy0 + y0 - fy0, oy0 + y1 - fy0
    elif orient in ("MX", "R180"):
        y0, y1 = oy0 + fy1 - y1, oy0 + fy1 - y0
    else:
        stop(f"a slice placed {orient}, only R0, MX, MY and R180 are read")
    if orient in ("R0", "MX"):
        x0, x1 = ox0 + x0 - fx0, ox0 + x1 - fx0
    else:
        x0, x1 = ox0 + fx1 - x1, ox0 + fx1 - x0
    return [x0, y0, x1, y1]


def flatten(layout, watts=None, inner=None, inner_watts=None):
    slices = layout.slices()
    if slices and inner is None:
        stop(f"{len(slices)} slices placed and no layout of the slice given")
    keep = np.array([master != SLICE_MASTER for master in layout.masters])
    boxes = [layout.boxes[keep]]
    units = [unit for unit, kept in zip(layout.units, keep) if kept]
    masters = [master for master, kept in zip(layout.masters, keep) if kept]
    kinds = [kind for kind, kept in zip(layout.kinds, keep) if kept]
    power = [watts[keep]] if watts is not None else []
    frames = [(name, box) for name, master, orient, box in layout.macros if master != SLICE_MASTER]
    for name, master, orient, box in slices:
        placed = [place(inner_box, inner.die, orient, box[:2]) for inner_box in inner.boxes]
        boxes.append(np.array(placed))
        units += [f"{name}/{unit}" for unit in inner.units]
        masters += inner.masters
        kinds += inner.kinds
        if watts is not None:
            power.append(inner_watts)
        frames += [(f"{name}/{inner_name}", place(inner_box, inner.die, orient, box[:2]))
                   for inner_name, _, _, inner_box in inner.macros]
    result = {"boxes": np.vstack(boxes), "units": units, "masters": masters, "kinds": kinds,
              "frames": frames, "slices": [(name, box) for name, _, _, box in slices]}
    if watts is not None:
        result["watts"] = np.concatenate(power)
    return result


class Grid:
    def __init__(self, core, tile):
        self.x0, self.y0, x1, y1 = core
        self.nx = max(1, round((x1 - self.x0) / tile))
        self.ny = max(1, round((y1 - self.y0) / tile))
        self.sx = (x1 - self.x0) / self.nx
        self.sy = (y1 - self.y0) / self.ny
        self.area_mm2 = self.sx * self.sy * 1e-6

    def spread(self, boxes, values, layers, count):
        result = np.zeros((count, self.ny, self.nx))
        gx0 = np.clip(np.floor((boxes[:, 0] - self.x0) / self.sx).astype(int), 0, self.nx - 1)
        gx1 = np.clip(np.floor((boxes[:, 2] - self.x0 - 1e-6) / self.sx).astype(int), 0, self.nx - 1)
        gy0 = np.clip(np.floor((boxes[:, 1] - self.y0) / self.sy).astype(int), 0, self.ny - 1)
        gy1 = np.clip(np.floor((boxes[:, 3] - self.y0 - 1e-6) / self.sy).astype(int), 0, self.ny - 1)
        single = (gx0 == gx1) & (gy0 == gy1)
        np.add.at(result, (layers[single], gy0[single], gx0[single]), values[single])
        for index in np.flatnonzero(~single):
            bx0, by0, bx1, by1 = boxes[index]
            area = max((bx1 - bx0) * (by1 - by0), 1e-12)
            for iy in range(gy0[index], gy1[index] + 1):
                ty0 = self.y0 + iy * self.sy
                height = min(by1, ty0 + self.sy) - max(by0, ty0)
                for ix in range(gx0[index], gx1[index] + 1):
                    tx0 = self.x0 + ix * self.sx
                    width = min(bx1, tx0 + self.sx) - max(bx0, tx0)
                    if width > 0 and height > 0:
                        result[layers[index], iy, ix] += values[index] * width * height / area
        return result

    def bounds(self, ix, iy):
        return (self.x0 + ix * self.sx, self.y0 + iy * self.sy,
                self.x0 + (ix + 1) * self.sx, self.y0 + (iy + 1) * self.sy)


def smooth(density, size):
    pad = size // 2
    padded = np.pad(density, pad)
    inside = np.pad(np.ones_like(density), pad)
    total = np.zeros_like(density)
    count = np.zeros_like(density)
    for dy in range(size):
        for dx in range(size):
            total += padded[dy:dy + density.shape[0], dx:dx + density.shape[1]]
            count += inside[dy:dy + density.shape[0], dx:dx + density.shape[1]]
    return total / count


class Canvas:
    def __init__(self):
        try:
            import klayout.db as db
        except ImportError:
            stop(f"no klayout module in {sys.executable}; set PYTHON_EXE to a python that has it")
        self.db = db
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = []
        self.generator = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, width))
        return index

    def box(self, layer, box):
        self.cell.shapes(layer).insert(self.db.DBox(*box))

    def text(self, layer, text, x, y, size):
        # the kit-independent font has capitals only
        region = self.generator.text(text, self.layout.dbu, size / 0.8)
        self.cell.shapes(layer).insert(region.moved(self.db.Vector(round(x / self.layout.dbu),
                                                                   round(y / self.layout.dbu))))

    def width(self, text, size):
        return self.generator.text(text, self.layout.dbu, size / 0.8).bbox().width() * self.layout.dbu

    def save(self, path, width, margin):
        import klayout.lay as lay
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)

        # show_layout adds a hatched entry for every layer, under ours
        view.clear_layers()
        for index, fill, frame, line in self.styles:
            node = lay.LayerPropertiesNode()
            node.source_layer_index = index
            node.source_cellview = 0
            node.frame_color = frame
            node.width = line
            if fill is None:
                node.dither_pattern = 1
            else:
                node.fill_color = fill
                node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        bbox = self.cell.dbbox().enlarged(margin, margin)
        view.zoom_box(bbox)
        view.save_image(str(path), width, round(width * bbox.height() / bbox.width()))


def heat_map(path, grid, density, layout, frames, title, width):
    canvas = Canvas()
    peak = density.max()
    bins = len(RAMP)
    empty = canvas.layer(0xe4e4e4)
    layers = [canvas.layer(colour) for colour in RAMP]
    outline = canvas.layer(None, 0x0050ff, 2)
    words = canvas.layer(0x000000)
    for iy in range(grid.ny):
        for ix in range(grid.nx):
            if density[iy, ix] <= 0:
                canvas.box(empty, grid.bounds(ix, iy))
            else:
                canvas.box(layers[min(bins - 1, int(density[iy, ix] / peak * bins))], grid.bounds(ix, iy))
    for name, box in frames:
        canvas.box(outline, box)
    canvas.box(outline, layout.die)

    # legend east of the die, and the title above it
    die_x0, die_y0, die_x1, die_y1 = layout.die
    height = die_y1 - die_y0
    size = max(height, 0.5 * (die_x1 - die_x0)) / 30
    step = height / (bins + 2)
    legend_x = die_x1 + size
    canvas.text(words, "mW/mm2", legend_x, die_y1 - step, size)
    for level in range(bins):
        y = die_y1 - (level + 2) * step
        canvas.box(layers[bins - 1 - level], (legend_x, y, legend_x + 1.5 * size, y + 0.8 * step))
        canvas.text(words, f"{peak * (bins - 1 - level) / bins:.0f}", legend_x + 2 * size, y, size)
    canvas.text(words, title, die_x0, die_y1 + size / 2, size)
    canvas.save(path, width, size)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--table", required=True, help="the level's layout table from power_density.tcl")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--power", required=True, help="the level's power/instances.tsv from sign-off")
    parser.add_argument("--signoff", required=True, help="the level's report.json from sign-off")
    parser.add_argument("--slice-table")
    parser.add_argument("--slice-outline")
    parser.add_argument("--slice-power")
    parser.add_argument("--tile", type=float, default=50.0)
    parser.add_argument("--tolerance", type=float, default=0.005)
    parser.add_argument("--hot-ratio", type=float, default=2.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    layout = Layout(args.table, args.outline)
    watts = read_power(args.power, layout)
    signoff, signoff_run = read_signoff(args.signoff)
    inner = inner_watts = None
    if layout.slices():
        if not (args.slice_table and args.slice_outline and args.slice_power):
            stop(f"{len(layout.slices())} slices placed in {args.level} and no slice table, outline and power given")
        inner = Layout(args.slice_table, args.slice_outline)
        inner_watts = read_power(args.slice_power, inner)
    flat = flatten(layout, watts, inner, inner_watts)
    boxes, power_w, units, kinds = flat["boxes"], flat["watts"], flat["units"], flat["kinds"]
    if power_w[[kind not in PASSIVE_KINDS for kind in kinds]].sum() <= 0:
        stop(f"no power in {args.power}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # total against sign-off
    total_mw = power_w.sum() * 1e3
    deviation = total_mw / signoff - 1
    if abs(deviation) > args.tolerance:
        stop(f"{args.level} sums to {total_mw:.3f} mW, {100 * deviation:+.2f}% from sign-off's "
             f"{signoff:.3f} mW, more than {100 * args.tolerance:.1f}%")

    # tiles
    grid = Grid(layout.core, args.tile)
    names = sorted(set(units))
    layer_of = {name: index for index, name in enumerate(names)}
    by_unit = grid.spread(boxes, power_w, np.array([layer_of[name] for name in units]), len(names))
    tile_w = by_unit.sum(axis=0)
    if abs(tile_w.sum() / power_w.sum() - 1) > args.tolerance:
        stop(f"{100 * (1 - tile_w.sum() / power_w.sum()):.2f}% of the power of {args.level} lies outside the core")
    areas = (boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1])
    occupied = np.array([kind not in PASSIVE_KINDS for kind in kinds])
    logic = occupied & np.array([kind != "BLOCK" for kind in kinds])
    covered = grid.spread(boxes[logic], areas[logic], np.zeros(logic.sum(), dtype=int), 1)[0]
    holding = covered >= HOLDING_SHARE * grid.sx * grid.sy
    if not holding.any():
        stop(f"no tile of {args.level} holds cells")
    density = tile_w * 1e3 / grid.area_mm2
    mean_holding = density[holding].mean()
    mean_core = tile_w.sum() * 1e3 / (grid.nx * grid.ny * grid.area_mm2)
    smoothed = smooth(density, SPREAD_TILES)
    smoothed_mean = smoothed[holding].mean()
    hottest = density.max()
    ratio = hottest / mean_holding

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    say(f"{args.level}: power density of the peak workload")
    say(f"sign-off: {signoff_run}")
    say(f"tiles: {grid.nx} x {grid.ny} of {grid.sx:.2f} x {grid.sy:.2f} um over the core, "
        f"{holding.sum()} of them holding cells (standard cells cover {100 * HOLDING_SHARE:.0f}% or more)")
    say(f"total power: {total_mw:.3f} mW, sign-off {signoff:.3f} mW ({100 * deviation:+.3f}%)")
    if inner is not None:
        say(f"slices: {len(layout.slices())} copies of the slice's own map, {inner_watts.sum() * 1e3:.3f} mW each")
    say(f"mean density: {mean_holding:.2f} mW/mm2 over the holding tiles, {mean_core:.2f} mW/mm2 over the core")
    say(f"hottest tile: {hottest:.2f} mW/mm2 ({hottest / 10:.3f} W/cm2), {ratio:.2f} times the mean of the "
        f"holding tiles")
    say(f"over {SPREAD_TILES} x {SPREAD_TILES} tiles: peak {smoothed.max():.2f} mW/mm2, "
        f"{smoothed.max() / smoothed_mean:.2f} times the mean")
    say()
    say("hottest tiles")
    say(f"{'rank':>4}  {'tile x, y (um)':<16} {'mW/mm2':>8} {'x mean':>7}  units (share of the tile)")
    order = np.argsort(density, axis=None)[::-1]
    for rank, flat_index in enumerate(order[:10], start=1):
        iy, ix = np.unravel_index(flat_index, density.shape)
        tx0, ty0, _, _ = grid.bounds(ix, iy)
        shares = by_unit[:, iy, ix] / tile_w[iy, ix]
        top = [layer for layer in np.argsort(shares)[::-1][:3] if shares[layer] >= 0.05]
        parts = ", ".join(f"{names[layer]} {100 * shares[layer]:.0f}%" for layer in top)
        say(f"{rank:>4}  {f'{tx0:.0f}, {ty0:.0f}':<16} {density[iy, ix]:8.2f} "
            f"{density[iy, ix] / mean_holding:7.2f}  {parts}")
    say()

    # units
    # The footprint of a unit is the fewest tiles that hold 90% of its power;
    # its utilization is that of all standard cells in those tiles. A placed
    # slice counts as one unit here, and its own report splits it.
    say("units (footprint: the fewest tiles that hold 90% of the unit's power; util: standard cells "
        "over the footprint)")
    say(f"{'unit':<22} {'cells':>6} {'regs':>5} {'mW':>8} {'share':>6} {'cell mm2':>9} {'mW/mm2':>7} "
        f"{'tiles':>5} {'mW/mm2':>7} {'util':>5} {'peak':>7}")
    say(f"{'(all)':<22} {int(logic.sum()):>6} {'':>5} {total_mw:8.3f} {'':>6} {areas[occupied].sum() * 1e-6:9.4f} "
        f"{'':>7} {int(holding.sum()):>5} {mean_holding:7.2f} "
        f"{100 * covered[holding].sum() / (holding.sum() * grid.sx * grid.sy):4.0f}%")
    registers = np.array([bool(REGISTER.match(master)) for master in flat["masters"]])
    owners = np.array([unit.split("/")[0] for unit in units])
    table = []
    for owner in sorted(set(owners)):
        mask = owners == owner
        unit_w = power_w[mask].sum()
        if owner == PASSIVE or unit_w <= 0:
            continue
        tiles = by_unit[[layer for layer, name in enumerate(names) if name.split("/")[0] == owner]].sum(axis=0)
        order = np.argsort(tiles, axis=None)[::-1]
        ranked = tiles.flat[order]
        count = int(np.searchsorted(np.cumsum(ranked), 0.9 * ranked.sum()) + 1)
        footprint = ranked[:count].sum() * 1e3 / (count * grid.area_mm2)
        utilization = covered.flat[order[:count]].sum() / (count * grid.sx * grid.sy)
        peak = ranked[0] * 1e3 / grid.area_mm2
        cell_mm2 = areas[mask & occupied].sum() * 1e-6
        table.append((owner, int((mask & logic).sum()), int((mask & registers).sum()), unit_w * 1e3,
                      cell_mm2, count, footprint, utilization, peak))
    for owner, cells, regs, unit_mw, cell_mm2, count, footprint, utilization, peak in sorted(
            table, key=lambda row: -row[3]):
        intrinsic = f"{unit_mw / cell_mm2:7.1f}" if cell_mm2 > 0 else f"{'-':>7}"
        say(f"{owner:<22} {cells:>6} {regs:>5} {unit_mw:8.3f} {100 * unit_mw / total_mw:5.1f}% {cell_mm2:9.4f} "
            f"{intrinsic} {count:>5} {footprint:7.2f} {100 * utilization:4.0f}% {peak:7.2f}")
    say()
    verdict = "a hot spot" if ratio > args.hot_ratio else "no hot spot"
    say(f"power_density: {args.level} has {verdict}: hottest tile {ratio:.2f} times the mean, "
        f"limit {args.hot_ratio:.1f}")

    with open(out / f"{args.level}.tiles.tsv", "w") as stream:
        stream.write("x0\ty0\tx1\ty1\tpower_mw\tdensity_mw_mm2\tholding\tfirst_unit\n")
        for iy in range(grid.ny):
            for ix in range(grid.nx):
                tx0, ty0, tx1, ty1 = grid.bounds(ix, iy)
                first = names[int(np.argmax(by_unit[:, iy, ix]))] if tile_w[iy, ix] > 0 else "-"
                stream.write(f"{tx0:.2f}\t{ty0:.2f}\t{tx1:.2f}\t{ty1:.2f}\t{tile_w[iy, ix] * 1e3:.5f}\t"
                             f"{density[iy, ix]:.3f}\t{int(holding[iy, ix])}\t{first}\n")
    (out / f"{args.level}.txt").write_text("\n".join(lines) + "\n")
    frames = flat["frames"] + flat["slices"]
    title = f"{args.level}: {grid.sx:.0f} um tiles, peak {hottest:.0f} mW/mm2, {ratio:.2f} x mean"
    heat_map(out / f"{args.level}_power.png", grid, density, layout, frames, title, args.width)
    print(f"power_density: wrote {out / f'{args.level}.txt'} and {out / f'{args.level}_power.png'}")


if __name__ == "__main__":
    main()
