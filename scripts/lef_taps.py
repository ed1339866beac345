#!/usr/bin/env python3
"""Supply pins of a block's abstract LEF at the die edge.

cut:   writes a copy of an abstract whose obstruction on a supply pin's layer
       is cut back around each supply pin, from the die edge to the pin's
       inner end and the layer's spacing to each side of it.
check: every supply pin touches the die boundary, lies clear of obstruction
       on its own layer by that spacing along the edge, and each rail has
       the number of pins given.

Coordinates are taken in nanometres, as integers.
"""
import argparse
import functools
import re
import sys
from pathlib import Path

from check_views import report


def stop(text):
    sys.exit(f"lef_taps: FAIL {text}")


def nm(text, path, line):
    try:
        return round(float(text) * 1000)
    except ValueError:
        stop(f"{path} line {line}: unparsed number '{text}'")


@functools.lru_cache(maxsize=None)
def spacing(tech_lef, layer):
    """The layer's minimum spacing in the technology LEF, in nm."""
    try:
        text = Path(tech_lef).read_text()
    except OSError as error:
        stop(f"cannot read {tech_lef}: {error}")
    body = re.search(rf"^LAYER {re.escape(layer)}\s*$(.*?)^END {re.escape(layer)}\s*$", text, re.M | re.S)
    if body is None:
        stop(f"{tech_lef}: no layer {layer}")
    found = re.search(r"^\s*SPACING\s+([0-9.]+)\s*;", body.group(1), re.M)
    if found is None:
        stop(f"{tech_lef}: layer {layer} states no SPACING")
    return round(float(found.group(1)) * 1000)


class Abstract:
    """One MACRO of a LEF: its size, each pin's use and rectangles, and the
    obstruction's rectangles by layer, with the line numbers of the OBS
    section."""

    def __init__(self, path):
        self.path = Path(path)
        try:
            self.lines = self.path.read_text().splitlines()
        except OSError as error:
            stop(f"cannot read {path}: {error}")
        self.size = None
        self.pins = {}
        self.obs = {}
        self.obs_span = None
        macros = 0
        pin = None
        layer = None
        section = None
        for number, line in enumerate(self.lines, 1):
            words = line.replace(";", " ;").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                macros += 1
            elif key == "SIZE" and section is None:
                if len(words) < 4 or words[2] != "BY":
                    stop(f"{path} line {number}: unparsed SIZE")
                self.size = (nm(words[1], path, number), nm(words[3], path, number))
            elif key == "PIN":
                pin = {"use": None, "rects": []}
                self.pins[words[1]] = pin
                section = "pin"
            elif key == "USE" and section == "pin":
                pin["use"] = words[1]
            elif key == "OBS":
                section = "obs"
                start = number
            elif key == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
            elif key == "RECT" and section in ("pin", "obs"):
                values = [word for word in words[1:] if word != ";"]
                if len(values) != 4 or layer is None:
                    stop(f"{path} line {number}: unparsed RECT")
                box = tuple(nm(value, path, number) for value in values)
                if section == "pin":
                    pin["rects"].append((layer, box))
                else:
                    self.obs.setdefault(layer, []).append(box)
            elif key in ("POLYGON", "VIA") and section in ("pin", "obs"):
                stop(f"{path} line {number}: {key} is not read")
            elif key == "END" and len(words) > 1 and section == "pin" and words[1] in self.pins:
                section = None
                layer = None
            elif key == "END" and len(words) == 1 and section == "obs":
                self.obs_span = (start, number)
                section = None
                layer = None
        if macros != 1 or self.size is None:
            stop(f"{path}: {macros} macros, or no SIZE")

    def supplies(self):
        """{net: [(layer, box)]} of the pins with USE POWER or GROUND."""
        return {name: pin["rects"] for name, pin in self.pins.items() if pin["use"] in ("POWER", "GROUND")}

    def edge(self, box):
        """The die edge that a box touches, or None."""
        width, height = self.size
        x0, y0, x1, y1 = box
        if y0 <= 0:
            return "south"
        if y1 >= height:
            return "north"
        if x0 <= 0:
            return "west"
        if x1 >= width:
            return "east"
        return None

    def clearance(self, box, space):
        """The pin's box widened by the spacing along the edge it touches."""
        x0, y0, x1, y1 = box
        if self.edge(box) in ("south", "north"):
            return (max(0, x0 - space), y0, min(self.size[0], x1 + space), y1)
        return (x0, max(0, y0 - space), x1, min(self.size[1], y1 + space))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(rects, holes):
    """The rectangles' area less the holes', as rectangles in vertical slabs,
    neighbouring slabs with the same spans joined."""
    xs = sorted({x for box in rects + holes for x in (box[0], box[2])})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        def spans(boxes):
            found = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
            merged = []
            for low, high in found:
                if merged and low <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], high)
                else:
                    merged.append([low, high])
            return merged
        kept = []
        for low, high in spans(rects):
            for cut_low, cut_high in spans(holes):
                if cut_high <= low or cut_low >= high:
                    continue
                if cut_low > low:
                    kept.append((low, cut_low))
                low = max(low, cut_high)
                if low >= high:
                    break
            if low < high:
                kept.append((low, high))
        if slabs and slabs[-1][2] == kept and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, kept])
    return [(left, low, right, high) for left, right, kept in slabs for low, high in kept]


def um(value):
    return f"{value / 1000:g}"


def cut(options):
    abstract = Abstract(options.lef)
    supplies = abstract.supplies()
    if not supplies:
        stop(f"{options.lef}: no supply pin")
    if abstract.obs_span is None:
        stop(f"{options.lef}: no OBS section")
    holes = {}
    for name, rects in supplies.items():
        for layer, box in rects:
            if abstract.edge(box) is None:
                stop(f"{name} pin at {[um(value) for value in box]} on {layer} touches no die edge")
            holes.setdefault(layer, []).append(abstract.clearance(box, spacing(options.tech_lef, layer)))
    start, end = abstract.obs_span
    body = ["  OBS"]
    for layer, rects in abstract.obs.items():
        body.append(f"    LAYER {layer} ;")
        for box in subtract(rects, holes.get(layer, [])) if layer in holes else rects:
            body.append(f"     RECT  {' '.join(um(value) for value in box)} ;")
    body.append("  END")
    lines = abstract.lines[:start - 1] + body + abstract.lines[end:]
    Path(options.out).write_text("\n".join(lines) + "\n")
    cut_layers = ", ".join(f"{len(boxes)} pins on {layer}" for layer, boxes in holes.items())
    print(f"lef_taps: {Path(options.out).name}: obstruction cut back around {cut_layers}")
    return 0


def check(options):
    abstract = Abstract(options.lef)
    supplies = abstract.supplies()
    expected = {}
    for item in options.pins:
        name, _, count = item.partition("=")
        if not count.isdigit():
            stop(f"--pins {item} is not NET=COUNT")
        expected[name] = int(count)
    failures = []
    for name, count in expected.items():
        found = len(supplies.get(name, []))
        if found != count:
            failures.append(f"{name} has {found} supply pins, {count} expected")
    for name in sorted(set(supplies) - set(expected)):
        failures.append(f"supply pin {name} is not expected")
    for name, rects in sorted(supplies.items()):
        for layer, box in rects:
            where = f"{name} pin on {layer} at {', '.join(um(value) for value in box)}"
            if abstract.edge(box) is None:
                failures.append(f"{where} does not touch the die boundary")
                continue
            clear = abstract.clearance(box, spacing(options.tech_lef, layer))
            blocked = [obs for obs in abstract.obs.get(layer, []) if overlap(obs, clear)]
            if blocked:
                failures.append(f"{where} lies under or beside obstruction on its layer "
                                f"({', '.join(um(value) for value in blocked[0])})")
    if failures:
        return report("lef_taps", abstract.path.name, failures)
    counts = ", ".join(f"{name} {len(rects)}" for name, rects in sorted(supplies.items()))
    print(f"lef_taps: {abstract.path.name}: supply pins at the die edge and clear of obstruction ({counts})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    cutting = commands.add_parser("cut", help="cut the obstruction back around the supply pins")
    cutting.add_argument("lef")
    cutting.add_argument("out")
    cutting.add_argument("--tech-lef", required=True)
    checking = commands.add_parser("check", help="supply pins at the die edge, clear of obstruction")
    checking.add_argument("lef")
    checking.add_argument("--tech-lef", required=True)
    checking.add_argument("--pins", nargs="+", required=True, metavar="NET=COUNT")
    options = parser.parse_args()
    return cut(options) if options.command == "cut" else check(options)


if __name__ == "__main__":
    sys.exit(main())
