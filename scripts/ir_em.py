# Runs in OpenROAD's Python (openroad -python -exit ir_em.py ...), which
# brings odb for reading the layout.
import argparse
import bisect
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb
from openroad import Design, Tech

# peak power margin, the part of the LEF's current rating used, and the
# supply that the drop is counted against
SCALE = 1.25
SHARE = 0.6
REFERENCE_VOLTS = 1.08
BUCKET_UM = 20.0

# The solver puts one node at the centre of a via smaller than its node
# pitch and one at every cut of a larger via, and then merges the nodes of
# each shape that lie within half a node pitch of one another, so the ends
# of a via's segments can lie outside the via. The node pitch is ten
# routing pitches of the layer, and at most 10 um.
NODE_PITCH_UM = 10.0
NODE_PITCH_TRACKS = 10

# The feeds must carry the loads' current to within the rounding of the
# solver's currents.
FEED_TOLERANCE = 0.001

failures = []


def stop(text):
    sys.exit(f"ir_em: FAIL {text}")


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


# current ratings of the technology LEF
class Rating:
    def __init__(self):
        self.value = None
        self.keys = []
        self.entries = []

    def limit(self, size):
        """mA per um of width (wires) or mA per cut (vias), at this width or cut area."""
        if self.value is not None:
            return self.value
        if size <= self.keys[0]:
            return self.entries[0]
        if size >= self.keys[-1]:
            return self.entries[-1]
        index = bisect.bisect_right(self.keys, size)
        low, high = self.keys[index - 1], self.keys[index]
        share = (size - low) / (high - low)
        return self.entries[index - 1] + share * (self.entries[index] - self.entries[index - 1])


def read_ratings(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    tokens = re.sub(r"#[^\n]*", "", text).split()
    ratings = {}
    kinds = {}
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "PROPERTYDEFINITIONS":
            position = tokens.index("END", position) + 2
            continue
        # vias, rules and macros name layers of their own
        if token.upper() in ("VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and position + 1 < len(tokens):
            name = tokens[position + 1]
            end = position + 2
            while end + 1 < len(tokens) and not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            position = end + 2
            continue
        if token == "UNITS":
            end = tokens.index("END", position)
            if "CURRENT" in tokens[position:end]:
                stop(f"{path}: the LEF sets its own current unit, which this check does not read")
            position = end + 2
            continue
        if token != "LAYER" or position + 1 >= len(tokens):
            position += 1
            continue
        name = tokens[position + 1]
        end = position + 2
        while end + 1 < len(tokens) and not (tokens[end] == "END" and tokens[end + 1] == name):
            end += 1
        if end + 1 >= len(tokens):
            stop(f"{path}: layer {name} is not closed")
        body = tokens[position + 2:end]
        position = end + 2
        kind = body[body.index("TYPE") + 1] if "TYPE" in body else ""
        kinds[name] = kind
        if "DCCURRENTDENSITY" not in body:
            continue
        at = body.index("DCCURRENTDENSITY")
        if body[at + 1] != "AVERAGE":
            stop(f"{path}: layer {name} has DCCURRENTDENSITY {body[at + 1]}, not AVERAGE")
        rating = Rating()
        if (value := number(body[at + 2])) is not None:
            if body[at + 3] != ";":
                stop(f"{path}: unparsed DCCURRENTDENSITY of {name}")
            rating.value = value
        elif body[at + 2] in ("WIDTH", "CUTAREA"):
            rating.keys, next_at = values_until_semicolon(body, at + 3, path, name)
            if body[next_at] != "TABLEENTRIES":
                stop(f"{path}: DCCURRENTDENSITY of {name} has no TABLEENTRIES")
            rating.entries, _ = values_until_semicolon(body, next_at + 1, path, name)
            if len(rating.keys) != len(rating.entries) or rating.keys != sorted(rating.keys):
                stop(f"{path}: DCCURRENTDENSITY table of {name} does not pair up")
        else:
            stop(f"{path}: unparsed DCCURRENTDENSITY of {name}: {body[at + 2]}")
        ratings[name] = rating
    return ratings, kinds


def values_until_semicolon(body, start, path, name):
    try:
        end = body.index(";", start)
    except ValueError:
        stop(f"{path}: DCCURRENTDENSITY of {name} is not closed")
    values = [number(token) for token in body[start:end]]
    if not values or None in values:
        stop(f"{path}: unparsed DCCURRENTDENSITY table of {name}")
    return values, end + 1


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def inside(point, box, slack=0):
    return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack


# boxes in database units, kept in square buckets
class Index:
    def __init__(self, size):
        self.size = size
        self.buckets = defaultdict(list)

    def keys(self, box):
        left, low, right, high = (value // self.size for value in box)
        return [(x, y) for x in range(left, right + 1) for y in range(low, high + 1)]

    def add(self, item):
        for key in self.keys(item.box):
            self.buckets[key].append(item)

    def at(self, point):
        key = (point[0] // self.size, point[1] // self.size)
        return [item for item in self.buckets.get(key, []) if inside(point, item.box)]

    def over(self, window):
        found = {}
        for key in self.keys(window):
            for item in self.buckets.get(key, []):
                if touching(item.box, window):
                    found[id(item)] = item
        return list(found.values())


class Shape:
    def __init__(self, layer, box, pad=False):
        self.layer = layer
        self.box = box
        self.width = min(box[2] - box[0], box[3] - box[1])
        self.length = max(box[2] - box[0], box[3] - box[1])
        self.pad = pad
        self.segments = 0


class Via:
    def __init__(self, cut, count, area, box, nodes):
        self.cut = cut
        self.count = count
        self.area = area
        self.box = box
        self.nodes = nodes
        self.milliamperes = 0.0
        self.segments = 0

    def centre(self, units):
        return ((self.box[0] + self.box[2]) / 2 / units, (self.box[1] + self.box[3]) / 2 / units)


# supply shapes of one net, as the solver sees them
class Grid:
    def __init__(self, block, net, pitches):
        self.units = block.getDbUnitsPerMicron()
        self.pitches = pitches
        size = int(BUCKET_UM * self.units)
        self.wires = defaultdict(lambda: Index(size))
        self.cell_pins = defaultdict(lambda: Index(size))
        self.vias = defaultdict(lambda: Index(size))
        self.shapes = []
        self.all_vias = []
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    self.add_via(box)
                else:
                    self.add_wire(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for port in net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer() is not None:
                        self.add_wire(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

        # Macros' supply pins are part of the grid, cells' pins are not.
        placed = {}
        for iterm in net.getITerms():
            instance = iterm.getInst()
            if not instance.isPlaced():
                continue
            master = instance.getMaster()
            key = (master.getName(), iterm.getMTerm().getName(), instance.getOrient())
            bounds = instance.getBBox()
            if key not in placed:
                placed[key] = self.pin_shapes(iterm, bounds)
            for layer, shape in placed[key]:
                box = (shape[0] + bounds.xMin(), shape[1] + bounds.yMin(), shape[2] + bounds.xMin(), shape[3] + bounds.yMin())
                if master.isBlock():
                    self.add_wire(layer, box)
                else:
                    self.cell_pins[layer].add(Shape(layer, box))

    def pin_shapes(self, iterm, bounds):
        """Pin shapes of an instance's terminal, from the corner of its outline."""
        transform = iterm.getInst().getTransform()
        shapes = []
        for pin in iterm.getMTerm().getMPins():
            for box in pin.getGeometry():
                if box.isVia() or box.getTechLayer() is None:
                    continue
                points = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                for point in points:
                    transform.apply(point)
                xs = [point.getX() - bounds.xMin() for point in points]
                ys = [point.getY() - bounds.yMin() for point in points]
                shapes.append((box.getTechLayer().getName(), (min(xs), min(ys), max(xs), max(ys))))
        return shapes

    def add_wire(self, layer, box, pad=False):
        shape = Shape(layer, box, pad)
        self.wires[layer].add(shape)
        self.shapes.append(shape)

    def add_via(self, box):
        via = box.getBlockVia() or box.getTechVia()
        origin = box.getViaXY()
        cut = None
        cuts = []
        for shape in via.getBoxes():
            layer = shape.getTechLayer()
            corners = (shape.xMin() + origin[0], shape.yMin() + origin[1], shape.xMax() + origin[0], shape.yMax() + origin[1])
            if layer.getType() == "CUT":
                cut = layer.getName()
                cuts.append(corners)
            else:
                # the via's own metal, which the solver joins to the wires
                self.add_wire(layer.getName(), corners, pad=True)
        if not cuts:
            stop(f"via {via.getName()} has no cut")
        bounds = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
        if max(bounds[2] - bounds[0], bounds[3] - bounds[1]) < min(self.pitches[bottom], self.pitches[top]):
            nodes = [tuple(origin)]
        else:
            nodes = [((shape[0] + shape[2]) // 2, (shape[1] + shape[3]) // 2) for shape in cuts]
        area = (cuts[0][2] - cuts[0][0]) * (cuts[0][3] - cuts[0][1]) / self.units ** 2
        record = Via(cut, len(cuts), area, bounds, nodes)
        self.vias[cut].add(record)
        self.all_vias.append(record)

    def wire_at(self, layer, start, end):
        """The widest shape on the layer that holds the segment, or else, for
        a segment from one shape into another that touches it (the solver
        joins a feed's square to the ring so), the narrower of the widest
        such pair."""
        holding = [shape for shape in self.wires[layer].at(start) if inside(end, shape.box)]
        if not holding:
            pairs = [(a, b) for a in self.wires[layer].at(start) for b in self.wires[layer].at(end) if touching(a.box, b.box)]
            if pairs:
                for shape in {id(shape): shape for pair in pairs for shape in pair}.values():
                    shape.segments += 1
                return min(max(pairs, key=lambda pair: min(pair[0].width, pair[1].width)), key=lambda shape: shape.width)
        for shape in holding:
            shape.segments += 1
        return max(holding, key=lambda shape: shape.width) if holding else None

    def on_wire(self, layer, point):
        return bool(self.wires[layer].at(point))

    def pin_at(self, layer, point):
        """Width of the widest cell pin shape on the layer that holds the point."""
        widths = [shape.width for shape in self.cell_pins[layer].at(point)]
        return max(widths) / self.units if widths else None

    def vias_near(self, cut, ends):
        """Vias on the cut layer with nodes that the solver can have merged into both ends."""
        window = [-math.inf, -math.inf, math.inf, math.inf]
        for (x, y), reach in ends:
            window = [max(window[0], x - reach), max(window[1], y - reach), min(window[2], x + reach), min(window[3], y + reach)]
        if window[0] > window[2] or window[1] > window[3]:
            return []
        found = []
        for via in self.vias[cut].over(window):
            nodes = sum(1 for node in via.nodes if inside(node, window, 1))
            if nodes:
                found.append((via, nodes))
        return found


def read_currents(path):
    try:
        stream = open(path, newline="")
    except OSError:
        stop(f"missing {path}")
    rows = []
    with stream:
        for line, row in enumerate(csv.reader(stream), 1):
            if not row:
                continue
            values = [number(row[index]) for index in (1, 2, 4, 5, 6)] if len(row) == 7 else [None]
            if line == 1 and len(row) == 7 and None in values:
                if "current" not in row[6].lower():
                    stop(f"{path}: unconfirmed columns {', '.join(row)}")
                continue
            # the solver writes the size of each current, never its sign
            if len(row) != 7 or None in values or values[4] < 0:
                stop(f"{path}: unparsed line {line}: {','.join(row)}")
            rows.append((line, row[0].strip(), (values[0], values[1]), row[3].strip(), (values[2], values[3]), values[4]))
    if not rows:
        stop(f"{path} holds no segment")
    return rows


def read_voltages(path):
    columns = {"Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"}
    try:
        stream = open(path, newline="")
    except OSError:
        stop(f"missing {path}")
    rows = []
    with stream:
        reader = csv.DictReader(stream)
        if set(name.strip() for name in reader.fieldnames or []) != columns:
            stop(f"{path}: unconfirmed columns {', '.join(reader.fieldnames or ['none'])}")
        for line, row in enumerate(reader, 2):
            row = {key.strip(): value for key, value in row.items()}
            values = [number(row[key] or "") for key in ("Voltage", "X location", "Y location")]
            if None in values or None in row.values():
                stop(f"{path}: unparsed line {line}")
            rows.append((row["Instance"], row["Terminal"], *values))
    if not rows:
        stop(f"{path} holds no pin")
    return rows


def read_solver_script(path):
    """The supply, the loads' power and the feed shapes that the solver ran with."""
    try:
        text = open(path).read()
    except OSError:
        stop(f"missing {path}")
    volts = re.search(r'^set ::so::volts "([^"]+)"$', text, re.M)
    ohms = re.search(r"^set ::so::ohms \[list (.*)\]$", text, re.M)
    watts = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if volts is None or number(volts.group(1)) is None or watts is None or sources is None:
        stop(f"{path}: no supply, power or sources of the solver")
    pair = r'"(?:[^"\\]|\\.)*" "([^"]*)"'
    powers = [number(value) for value in re.findall(pair, watts.group(1))]
    if not powers or None in powers or re.sub(pair, "", watts.group(1)).strip():
        stop(f"{path}: unparsed power of the loads")
    shape = r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]'
    found = re.findall(shape, sources.group(1))
    if not found or re.sub(shape, "", sources.group(1)).strip():
        stop(f"{path}: unparsed sources")
    # the layers' resistances, which only the taps' stubs need
    resistances = None
    if ohms is not None:
        resistances = {layer: number(value) for layer, value in re.findall(r'"(\w+)" "([^"]*)"', ohms.group(1))}
        if not resistances or None in resistances.values() or re.sub(r'"\w+" "[^"]*"', "", ohms.group(1)).strip():
            stop(f"{path}: unparsed resistances of the solver")
    return (number(volts.group(1)), sum(powers), [(layer, tuple(int(value) for value in box)) for layer, *box in found],
            resistances)


def pin_layer(block, instance, terminal, order):
    """The top layer of an instance's supply pin, where its current enters."""
    found = block.findInst(instance)
    mterm = found.getMaster().findMTerm(terminal) if found else None
    if mterm is None:
        return None
    layers = [box.getTechLayer().getName() for pin in mterm.getMPins() for box in pin.getGeometry() if box.getTechLayer() is not None]
    return max(layers, key=order.get) if layers else None


def where(point):
    return f"({point[0]:g}, {point[1]:g})"


def needed_width(rating, milliamperes):
    width = milliamperes / (SHARE * rating.limit(1e9))
    for _ in range(50):
        width = milliamperes / (SHARE * rating.limit(width))
    return width


class Level:
    def __init__(self, block, ratings, kinds, drop_limit, taps=False):
        self.block = block
        self.taps = taps
        self.stubs = []
        self.bridges = []
        self.ratings = ratings
        self.kinds = kinds
        self.drop_limit = SCALE * drop_limit
        self.units = block.getDbUnitsPerMicron()
        layers = list(block.getTech().getLayers())
        self.order = {layer.getName(): index for index, layer in enumerate(layers)}
        self.levels = {layer.getName(): layer.getRoutingLevel() for layer in layers if layer.getType() == "ROUTING"}
        self.pitches = {
            layer.getName(): min(int(NODE_PITCH_UM * self.units), NODE_PITCH_TRACKS * max(1, layer.getPitch()))
            for layer in layers if layer.getType() == "ROUTING"
        }
        self.cut_above = {
            layer.getName(): layer.getUpperLayer().getName()
            for layer in layers if layer.getType() == "ROUTING" and layer.getUpperLayer() is not None
        }
        for name in self.levels.keys() | self.cut_above.values():
            if name not in kinds:
                stop(f"layer {name} of the layout is not in the technology LEF")
        self.layers = []
        self.feeds = []
        self.summary = []

    def rating(self, layer):
        if layer not in self.ratings:
            stop(f"layer {layer} has no DCCURRENTDENSITY in the technology LEF")
        return self.ratings[layer]

    def judge(self, name, folder):
        net = self.block.findNet(name)
        if net is None or net.getSigType() not in ("POWER", "GROUND"):
            stop(f"{name} is no supply net of the layout")
        grid = Grid(self.block, net, self.pitches)
        currents = read_currents(folder / f"{name}.current.csv")
        voltages = read_voltages(folder / f"{name}.voltage.csv")
        supply, power, sources, resistances = read_solver_script(folder / f"{name}.tcl")

        worst = {}
        shape_use = {}
        segments = defaultdict(int)
        kept = defaultdict(lambda: [0, 0.0, 0.0])
        fed = [0.0] * len(sources)
        for line, layer_a, point_a, layer_b, point_b, amperes in currents:
            for layer in (layer_a, layer_b):
                if layer not in self.kinds:
                    stop(f"{name}.current.csv line {line}: layer {layer} is not in the technology LEF")
                if layer not in self.levels:
                    stop(f"{name}.current.csv line {line}: {layer} is no routing layer")
            milliamperes = amperes * 1e3 * SCALE
            node_a = tuple(round(value * self.units) for value in point_a)
            node_b = tuple(round(value * self.units) for value in point_b)
            middle = ((point_a[0] + point_b[0]) / 2, (point_a[1] + point_b[1]) / 2)

            # a feed's current leaves it over the segments with one end in it
            for index, (layer, box) in enumerate(sources):
                if (layer == layer_a and inside(node_a, box, 1)) != (layer == layer_b and inside(node_b, box, 1)):
                    fed[index] += milliamperes

            # wires
            if layer_a == layer_b:
                shape = grid.wire_at(layer_a, node_a, node_b)
                if shape is None:
                    kind, width = self.cell_pin_segment(grid, layer_a, node_a, node_b)
                    if kind is None:
                        failures.append(f"{name}.current.csv line {line}: segment on {layer_a} at {where(point_a)} lies on no wire of {name}")
                        continue
                    figures = kept[kind, layer_a]
                    figures[0] += 1
                    figures[1] = max(figures[1], milliamperes)
                    if layer_a in self.ratings:
                        figures[2] = max(figures[2], milliamperes / width / (SHARE * self.ratings[layer_a].limit(width)))
                    continue
                width = shape.width / self.units
                rating = self.rating(layer_a)
                density = milliamperes / width
                limit = SHARE * rating.limit(width)
                segments[layer_a] += 1
                shape_use[id(shape)] = max(shape_use.get(id(shape), (0.0, 0.0)), (density / limit, milliamperes))
                if density / limit > worst.get(layer_a, (-1,))[0]:
                    worst[layer_a] = (density / limit, density, limit, "mA/um", f"{width:g} um", middle)
                if density > limit:
                    failures.append(f"{name} {layer_a} at {where(middle)}: {density:.3g} mA/um over {limit:.3g} on {width:g} um, "
                                    f"needs {needed_width(rating, milliamperes):.3g} um")
                continue

            # vias, which take the currents of all their segments
            low, high = sorted(((layer_a, node_a), (layer_b, node_b)), key=lambda end: self.levels[end[0]])
            if self.levels[high[0]] != self.levels[low[0]] + 1:
                stop(f"{name}.current.csv line {line}: {layer_a} to {layer_b} joins no neighbouring layers")
            cut = self.cut_above[low[0]]
            found = grid.vias_near(cut, [(low[1], self.pitches[low[0]] // 2), (high[1], self.pitches[high[0]] // 2)])
            if not found:
                failures.append(f"{name}.current.csv line {line}: no {cut} via of {name} within the solver's reach of "
                                f"{where(point_a)} and {where(point_b)}")
                continue
            nodes = sum(count for _, count in found)
            for via, count in found:
                via.milliamperes += milliamperes * count / nodes
                via.segments += 1
            segments[cut] += 1

        vias = defaultdict(int)
        for via in grid.all_vias:
            if not via.segments:
                continue
            rating = self.rating(via.cut)
            per_cut = via.milliamperes / via.count
            limit = SHARE * rating.limit(via.area)
            centre = via.centre(self.units)
            vias[via.cut] += 1
            if per_cut / limit > worst.get(via.cut, (-1,))[0]:
                worst[via.cut] = (per_cut / limit, per_cut, limit, "mA/cut", f"{via.count} cuts", centre)
            if per_cut > limit:
                failures.append(f"{name} {via.cut} at {where(centre)}: {per_cut:.3g} mA a cut over {limit:.3g} with {via.count} cuts, "
                                f"needs {math.ceil(via.milliamperes / limit)}")

        # every via and every shape longer than a node pitch is rated
        for via in grid.all_vias:
            if not via.segments:
                failures.append(f"{name} {via.cut} via at {where(via.centre(self.units))} has no segment of the solver")
        for shape in grid.shapes:
            if not shape.segments and not shape.pad and shape.length > self.pitches[shape.layer]:
                failures.append(f"{name} {shape.layer} shape at {where(tuple(value / self.units for value in shape.box[:2]))} "
                                "has no segment of the solver")

        # drop at the loads' pins, by the layer of the pin
        ground = net.getSigType() == "GROUND"
        drops = {}
        for instance, terminal, volts, x, y in voltages:
            layer = pin_layer(self.block, instance, terminal, self.order)
            if layer is None:
                stop(f"{name}.voltage.csv: {instance} {terminal} is not in the layout")
            percent = 100 * SCALE * (volts if ground else supply - volts) / REFERENCE_VOLTS
            if percent > drops.get(layer, (-math.inf,))[0]:
                drops[layer] = (percent, instance, (x, y))
        # The solver holds each feed's whole shape at the supply. With taps,
        # each feed is a stub from the die edge, whose own drop at its current
        # comes on top: the largest of them is added to every load's drop.
        stub_drop = 0.0
        if self.taps:
            stub_drop = self.judge_taps(name, grid, sources, fed, resistances, shape_use)
        for layer, (percent, instance, point) in drops.items():
            if percent + stub_drop > self.drop_limit:
                part = f" ({stub_drop:.3f}% of it along a tap's stub)" if self.taps else ""
                failures.append(f"{name} drops {percent + stub_drop:.3f}% at {instance} on {layer}{part}, "
                                f"over {self.drop_limit:.3f}%")

        # the feeds must carry what the loads draw
        load = SCALE * power / supply * 1e3
        if abs(sum(fed) - load) > FEED_TOLERANCE * load:
            failures.append(f"{name} feeds carry {sum(fed):.4g} mA, the loads draw {load:.4g} mA")

        level = self.block.getName()
        for layer in sorted(set(worst) | set(drops), key=self.order.get):
            row = {"level": level, "net": name, "layer": layer, "kind": "via" if self.kinds[layer] == "CUT" else "wire",
                   "segments": segments.get(layer, 0), "vias": vias.get(layer, "")}
            if layer in drops:
                row["drop_pct"] = f"{drops[layer][0]:.3f}"
            if layer in worst:
                use, value, limit, unit, size, point = worst[layer]
                row.update(use=f"{use:.3f}", worst=f"{value:.4g}", limit=f"{limit:.4g}", unit=unit, size=size, at=point)
            self.layers.append(row)
        for (kind, layer), (count, milliamperes, use) in sorted(kept.items()):
            self.layers.append({"level": level, "net": name, "layer": layer, "kind": kind, "segments": count,
                                "use": f"({use:.3f})", "worst": f"{milliamperes:.3g}", "unit": "mA"})
        total = sum(fed)
        for (layer, box), milliamperes in zip(sources, fed):
            centre = ((box[0] + box[2]) / 2 / self.units, (box[1] + box[3]) / 2 / self.units)
            self.feeds.append({"level": level, "net": name, "layer": layer, "at": centre, "current_ma": f"{milliamperes:.4g}",
                               "share_pct": f"{100 * milliamperes / total:.1f}" if total else ""})

        percent, instance, point = max(drops.values())
        text = [f"{level} {name}: drop {percent + stub_drop:.3f}% of {self.drop_limit:.3f}% at {instance} {where(point)}"
                + (f" ({percent:.3f}% in the grid, {stub_drop:.3f}% along a tap's stub)" if self.taps else "")]
        for kind, cut in (("wires", False), ("vias", True)):
            entries = [(entry, layer) for layer, entry in worst.items() if (self.kinds[layer] == "CUT") == cut]
            if entries:
                entry, layer = max(entries)
                text.append(f"{kind} {entry[0]:.3f} on {layer} at {where(entry[5])}")
        text.append(f"feeds {total:.4g} mA for loads of {load:.4g} mA")
        self.summary.append(", ".join(text))

    def judge_taps(self, name, grid, sources, fed, resistances, shape_use):
        """Each feed as a stub from the die edge: its use and its own drop.
        Then the bridges (shapes on the layer below the feeds' that lie wholly
        north or south of the core) and the vias that join them to the ring.
        Returns the largest stub drop in percent."""
        die = self.block.getDieArea()
        core = self.block.getCoreArea()
        largest = 0.0
        layers = set()
        for (layer, box), milliamperes in zip(sources, fed):
            layers.add(layer)
            if box[1] <= die.yMin() or box[3] >= die.yMax():
                width, depth = box[2] - box[0], box[3] - box[1]
            elif box[0] <= die.xMin() or box[2] >= die.xMax():
                width, depth = box[3] - box[1], box[2] - box[0]
            else:
                failures.append(f"{name} feed on {layer} at {where((box[0] / self.units, box[1] / self.units))} touches no die edge")
                continue
            if resistances is None or layer not in resistances:
                stop(f"the solver's script gives {layer} no resistance, which the taps' stubs need")
            width_um = width / self.units
            use = milliamperes / width_um / (SHARE * self.rating(layer).limit(width_um))
            percent = 100 * milliamperes * 1e-3 * resistances[layer] * depth / width / REFERENCE_VOLTS
            largest = max(largest, percent)
            if use > 1:
                failures.append(f"{name} stub on {layer} at {where((box[0] / self.units, box[1] / self.units))}: use {use:.3f}")
            self.stubs.append({"level": self.block.getName(), "net": name, "layer": layer,
                               "at": ((box[0] + box[2]) / 2 / self.units, (box[1] + box[3]) / 2 / self.units),
                               "current_ma": f"{milliamperes:.4g}", "size": f"{width_um:g} x {depth / self.units:g} um",
                               "use": f"{use:.3f}", "drop_pct": f"{percent:.3f}"})
        if len(layers) != 1:
            stop(f"{name} is fed on {len(layers)} layers, one expected with taps")
        cut = self.block.getTech().findLayer(layers.pop()).getLowerLayer()
        below = cut.getLowerLayer().getName()
        bridges = [shape for shape in grid.shapes if shape.layer == below and not shape.pad
                   and (shape.box[3] <= core.yMin() or shape.box[1] >= core.yMax())]
        for shape in bridges:
            if id(shape) not in shape_use:
                failures.append(f"{name} bridge on {below} at {where((shape.box[0] / self.units, shape.box[1] / self.units))} "
                                "carries no segment of the solver")
                continue
            use, milliamperes = shape_use[id(shape)]
            vias = [via for via in grid.all_vias if via.box[0] < shape.box[2] and shape.box[0] < via.box[2]
                    and via.box[1] < shape.box[3] and shape.box[1] < via.box[3] and via.cut == cut.getName()]
            via_use = max((via.milliamperes / via.count / (SHARE * self.rating(via.cut).limit(via.area)) for via in vias),
                          default=None)
            self.bridges.append({"level": self.block.getName(), "net": name, "layer": below,
                                 "at": ((shape.box[0] + shape.box[2]) / 2 / self.units, (shape.box[1] + shape.box[3]) / 2 / self.units),
                                 "size": f"{(shape.box[2] - shape.box[0]) / self.units:g} x {(shape.box[3] - shape.box[1]) / self.units:g} um",
                                 "worst": f"{milliamperes:.4g}", "use": f"{use:.3f}", "vias": len(vias),
                                 "via_use": f"{via_use:.3f}" if via_use is not None else "--"})
        return largest

    def cell_pin_segment(self, grid, layer, start, end):
        """The solver's own model of cells' pins: from a rail into a pin, or between pins."""
        on_start, on_end = grid.on_wire(layer, start), grid.on_wire(layer, end)
        pin_start, pin_end = grid.pin_at(layer, start), grid.pin_at(layer, end)
        if on_start != on_end and (pin_end if on_start else pin_start):
            return "cell pin stub", pin_end if on_start else pin_start
        if not on_start and not on_end and pin_start and pin_end:
            return "inside cell pins", min(pin_start, pin_end)
        return None, None


LAYER_COLUMNS = [("level", "level"), ("net", "net"), ("layer", "layer"), ("kind", "kind"), ("segments", "segments"),
                 ("vias", "vias"), ("drop_pct", "drop %"), ("use", "use"), ("worst", "worst"), ("limit", "limit"),
                 ("unit", "unit"), ("size", "width or cuts"), ("at", "at (um)")]
STUB_COLUMNS = [("level", "level"), ("net", "net"), ("layer", "layer"), ("at", "at (um)"), ("size", "width x depth"),
                ("current_ma", "mA"), ("use", "use"), ("drop_pct", "drop %")]
BRIDGE_COLUMNS = [("level", "level"), ("net", "net"), ("layer", "layer"), ("at", "at (um)"), ("size", "size"),
                  ("worst", "worst mA"), ("use", "use"), ("vias", "vias"), ("via_use", "via use")]
FEED_COLUMNS = [("level", "level"), ("net", "net"), ("layer", "layer"), ("at", "at (um)"), ("current_ma", "mA"),
                ("share_pct", "share %")]


def rst_table(rows, columns):
    cells = [[where(row[key]) if key == "at" and key in row else str(row.get(key, "")) or "--" for key, _ in columns] for row in rows]
    widths = [max([len(heading)] + [len(row[index]) for row in cells]) for index, (_, heading) in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(heading.ljust(width) for (_, heading), width in zip(columns, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells]
    return "\n".join(lines + [rule])


def write_csv(path, rows, columns):
    keys = [key for key, _ in columns if key != "at"] + ["x_um", "y_um"]
    with open(path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, keys, extrasaction="ignore")
        writer.writeheader()
        for row in rows:
            point = row.get("at")
            writer.writerow({**row, "x_um": f"{point[0]:g}" if point else "", "y_um": f"{point[1]:g}" if point else ""})


def main():
    parser = argparse.ArgumentParser(description="Drop and current density of one level at 1.25 times peak.")
    parser.add_argument("--layout", required=True, help="the routed level, an odb or a DEF with every LEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--ir", required=True, help="folder of the solver's NET.current.csv, NET.voltage.csv and NET.tcl")
    parser.add_argument("--drop-limit", type=float, required=True, help="percent of 1.08 V at 1.0 times peak")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--net", action="append", default=[])
    parser.add_argument("--taps", action="store_true", help="the feeds are stubs from the die edge, with bridges")
    options = parser.parse_args(sys.argv[1:])

    for path in [options.layout, *options.lef]:
        if not Path(path).is_file():
            stop(f"missing {path}")
    ratings, kinds = read_ratings(options.lef[0])

    tech = Tech()
    design = Design(tech)
    if options.layout.endswith(".odb"):
        design.readDb(options.layout)
    else:
        for lef in options.lef:
            tech.readLef(lef)
        design.readDef(options.layout)
    block = design.getBlock()
    if block is None:
        stop(f"no design in {options.layout}")
    nets = options.net or [net.getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    if not nets:
        stop(f"{options.layout} has no supply net")

    level = Level(block, ratings, kinds, options.drop_limit, options.taps)
    for name in nets:
        level.judge(name, Path(options.ir))
    if options.taps and not level.bridges:
        failures.append("no bridge north or south of the core")

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    tables = [rst_table(level.layers, LAYER_COLUMNS), rst_table(level.feeds, FEED_COLUMNS)]
    if options.taps:
        tables += [rst_table(level.stubs, STUB_COLUMNS), rst_table(level.bridges, BRIDGE_COLUMNS)]
        write_csv(out / f"{block.getName()}_stubs.csv", level.stubs, STUB_COLUMNS)
        write_csv(out / f"{block.getName()}_bridges.csv", level.bridges, BRIDGE_COLUMNS)
    text = "\n\n".join(tables)
    (out / f"{block.getName()}.rst").write_text(text + "\n")
    write_csv(out / f"{block.getName()}.csv", level.layers, LAYER_COLUMNS)
    write_csv(out / f"{block.getName()}_feeds.csv", level.feeds, FEED_COLUMNS)
    print(f"drop at most {level.drop_limit:.3f}% of {REFERENCE_VOLTS} V and current at most {SHARE:g} of the LEF's rating, "
          f"both at {SCALE} times peak. Segments on cells' own pins are counted and not rated, since the solver "
          "draws the current of many cells through them.")
    print(text)
    for line in level.summary:
        print(line)
    if failures:
        for line in failures[:20]:
            print(f"ir_em: FAIL {line}")
        stop(f"{len(failures)} findings")
    print("ir_em: passes")


main()
