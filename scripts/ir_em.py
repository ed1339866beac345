# Runs in OpenROAD's Python (openroad -python -exit ir_em.py ...), which
# brings odb for reading the DEF.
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


# supply shapes of the DEF
class Grid:
    def __init__(self, block, net):
        self.units = block.getDbUnitsPerMicron()
        self.wires = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        self.cuts = {}
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    self.add_via(box)
                else:
                    self.add(self.wires, box.getTechLayer().getName(), self.corners(box))
        for port in net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    self.add(self.wires, box.getTechLayer().getName(), self.corners(box))
        # Macros' own supply pins are part of the grid, cells' pins lie on the rails.
        self.cells = defaultdict(list)
        for iterm in net.getITerms():
            if not iterm.getInst().getMaster().isBlock():
                outline = self.corners(iterm.getInst().getBBox())
                for key in self.keys(outline):
                    self.cells[key].append(outline)
                continue
            transform = iterm.getInst().getTransform()
            for pin in iterm.getMTerm().getMPins():
                for box in pin.getGeometry():
                    if box.isVia() or box.getTechLayer() is None:
                        continue
                    points = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                    for point in points:
                        transform.apply(point)
                    xs, ys = [point.getX() for point in points], [point.getY() for point in points]
                    shape = (min(xs), min(ys), max(xs), max(ys))
                    self.add(self.wires, box.getTechLayer().getName(), tuple(value / self.units for value in shape))

    def corners(self, box):
        return tuple(value / self.units for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    def add(self, table, layer, box):
        for key in self.keys(box):
            table[layer][key].append(box)

    def keys(self, box):
        left, low, right, high = (int(value // BUCKET_UM) for value in box)
        return [(x, y) for x in range(left, right + 1) for y in range(low, high + 1)]

    def add_via(self, box):
        via = box.getBlockVia() or box.getTechVia()
        params = box.getBlockVia().getViaParams() if box.getBlockVia() and box.getBlockVia().hasParams() else None
        if params:
            cut = params.getCutLayer().getName()
            count = params.getNumCutRows() * params.getNumCutCols()
            size = (params.getXCutSize() / self.units) * (params.getYCutSize() / self.units)
        else:
            cut_boxes = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
            if not cut_boxes:
                stop(f"via {via.getName()} has no cut")
            cut = cut_boxes[0].getTechLayer().getName()
            count = len(cut_boxes)
            size = (cut_boxes[0].getDX() / self.units) * (cut_boxes[0].getDY() / self.units)
        corners = self.corners(box)
        self.cuts[corners + (cut,)] = (count, size)
        self.add(self.vias, cut, corners)

    def in_cell(self, start, end):
        """Whether each end lies inside the outline of a cell on the net."""
        def inside(point):
            boxes = self.cells.get(self.keys(point + point)[0], [])
            return any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in boxes)
        return inside(start) and inside(end)

    def wire_at(self, layer, start, end):
        """The widest shape on the layer that holds the segment, and its width across it."""
        found = None
        for box in self.wires[layer].get(self.keys(start + start)[0], []):
            if not all(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in (start, end)):
                continue
            if start[1] == end[1] and start[0] != end[0]:
                width = box[3] - box[1]
            elif start[0] == end[0] and start[1] != end[1]:
                width = box[2] - box[0]
            else:
                width = min(box[2] - box[0], box[3] - box[1])
            if found is None or width > found:
                found = width
        return found

    def via_at(self, cut, point):
        for box in self.vias[cut].get(self.keys(point + point)[0], []):
            if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]:
                return box + (cut,)
        return None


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
            if len(row) != 7 or None in values:
                stop(f"{path}: unparsed line {line}: {','.join(row)}")
            rows.append((line, row[0].strip(), (values[0], values[1]), row[3].strip(), (values[2], values[3]), abs(values[4])))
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
            rows.append((row["Instance"], *values))
    if not rows:
        stop(f"{path} holds no pin")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Drop and current density of one level at 1.25 times peak.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--ir", required=True, help="folder of NET.current.csv and NET.voltage.csv")
    parser.add_argument("--drop-limit", type=float, required=True, help="percent of 1.08 V at 1.0 times peak")
    parser.add_argument("--supply", type=float, required=True, help="volts of the power net in the solver")
    parser.add_argument("--net", action="append", default=[])
    options = parser.parse_args(sys.argv[1:])

    for path in [options.def_file, *options.lef]:
        if not Path(path).is_file():
            stop(f"missing {path}")
    ratings, kinds = read_ratings(options.lef[0])

    tech = Tech()
    for lef in options.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(options.def_file)
    block = design.getBlock()
    if block is None:
        stop(f"no design in {options.def_file}")
    nets = options.net or [net.getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    if not nets:
        stop(f"{options.def_file} has no supply net")
    layers = list(block.getTech().getLayers())
    order = {layer.getName(): index for index, layer in enumerate(layers)}
    levels = {layer.getName(): layer.getRoutingLevel() for layer in layers if layer.getType() == "ROUTING"}
    cut_above = {}
    for layer in layers:
        if layer.getType() == "ROUTING" and layer.getUpperLayer() is not None:
            cut_above[layer.getName()] = layer.getUpperLayer().getName()

    print(f"{'net':6} {'layer':10} {'worst':>10} {'limit':>10} {'use':>6}  where")
    for name in nets:
        net = block.findNet(name)
        if net is None or net.getSigType() not in ("POWER", "GROUND"):
            stop(f"{name} is no supply net of {options.def_file}")
        grid = Grid(block, net)
        currents = read_currents(Path(options.ir) / f"{name}.current.csv")
        voltages = read_voltages(Path(options.ir) / f"{name}.voltage.csv")

        # current density
        worst = {}
        via_current = defaultdict(float)
        stubs = 0
        stub_worst = 0.0
        pins = 0
        pin_worst = 0.0
        for line, layer_a, point_a, layer_b, point_b, amperes in currents:
            for layer in (layer_a, layer_b):
                if layer not in kinds:
                    stop(f"{name}.current.csv line {line}: layer {layer} is not in the technology LEF")
            milliamperes = amperes * 1e3 * SCALE
            where = f"({point_a[0]:g}, {point_a[1]:g})"
            if layer_a == layer_b:
                width = grid.wire_at(layer_a, point_a, point_b)
                on_a = grid.wire_at(layer_a, point_a, point_a) is not None
                on_b = grid.wire_at(layer_a, point_b, point_b) is not None
                if width is None and on_a != on_b:
                    # the solver's stub from a rail into a cell's own pin,
                    # which is no wire of the grid; counted, not rated
                    stubs += 1
                    stub_worst = max(stub_worst, milliamperes)
                    continue
                if width is None and not on_a and not on_b and grid.in_cell(point_a, point_b):
                    # the solver's model of cells' own pins, inside their outlines
                    pins += 1
                    pin_worst = max(pin_worst, milliamperes)
                    continue
                if width is None:
                    failures.append(f"{name}.current.csv line {line}: segment on {layer_a} at {where} lies on no wire of {name}")
                    continue
                if layer_a not in ratings:
                    stop(f"layer {layer_a} has no DCCURRENTDENSITY in the technology LEF")
                density = milliamperes / width
                limit = SHARE * ratings[layer_a].limit(width)
                entry = (density / limit, layer_a, density, limit, "mA/um", where)
                if entry[0] > worst.get(layer_a, (-1,))[0]:
                    worst[layer_a] = entry
                if entry[0] > 1:
                    failures.append(f"{name} {layer_a} at {where}: {density:.3g} mA/um over {limit:.3g}")
                continue
            low, high = sorted((layer_a, layer_b), key=lambda layer: levels.get(layer, -1))
            if low not in levels or high not in levels:
                stop(f"{name}.current.csv line {line}: {layer_a} to {layer_b} joins no routing layers")
            layer = low
            while layer != high:
                cut = cut_above[layer]
                via = grid.via_at(cut, point_a) or grid.via_at(cut, point_b)
                if via is None:
                    failures.append(f"{name}.current.csv line {line}: no {cut} via of {name} at {where}")
                    break
                via_current[via] += milliamperes
                layer = next(upper for upper, level in levels.items() if level == levels[layer] + 1)
        for via, milliamperes in via_current.items():
            cut = via[4]
            if cut not in ratings:
                stop(f"layer {cut} has no DCCURRENTDENSITY in the technology LEF")
            count, size = grid.cuts[via]
            per_cut = milliamperes / count
            limit = SHARE * ratings[cut].limit(size)
            where = f"({(via[0] + via[2]) / 2:g}, {(via[1] + via[3]) / 2:g})"
            entry = (per_cut / limit, cut, per_cut, limit, "mA/cut", where)
            if entry[0] > worst.get(cut, (-1,))[0]:
                worst[cut] = entry
            if entry[0] > 1:
                failures.append(f"{name} {cut} at {where}: {per_cut:.3g} mA a cut over {limit:.3g}")

        # drop at the cells' supply pins
        power = net.getSigType() == "POWER"
        instance, volts, x, y = max(voltages, key=lambda row: (options.supply - row[1]) if power else row[1])
        drop = SCALE * ((options.supply - volts) if power else volts)
        percent = 100 * drop / REFERENCE_VOLTS
        limit = SCALE * options.drop_limit
        print(f"{name:6} {'drop':10} {percent:9.3f}% {limit:9.3f}% {percent / limit:6.2f}  {instance} ({x:g}, {y:g}), {drop * 1e3:.2f} mV")
        if percent > limit:
            failures.append(f"{name} drops {percent:.3f}% at {instance}, over {limit:.3f}%")
        for layer in sorted(worst, key=order.get):
            ratio, _, value, rated, unit, where = worst[layer]
            print(f"{name:6} {layer:10} {value:10.4g} {rated:10.4g} {ratio:6.2f}  {unit} at {where}")
        print(f"{name:6} {'pin stubs':10} {stubs} from rails into cell pins, worst {stub_worst:.3g} mA, not rated")
        print(f"{name:6} {'cell pins':10} {pins} inside cells' own pins, worst {pin_worst:.3g} mA, not rated")

    if failures:
        for text in failures[:20]:
            print(f"ir_em: FAIL {text}")
        stop(f"{len(failures)} findings")
    print("ir_em: passes")


main()
