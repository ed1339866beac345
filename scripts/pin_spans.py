#!/usr/bin/env python3
"""Pins of a routed DEF by edge and port group, for the integration notes:
count, span along the edge, layers with their counts and the smallest
pitch between neighbours on one layer. A group is a port name up to its
first '_' (with the '_'), or the whole name where it has none; supply pins
are left out. Stops on a missing file, a DEF without PINS, or a pin whose
centre is not within 1 um of the die edge.
usage: pin_spans.py DEF [--ports]   (--ports: one group a port)"""
import re
import sys
from collections import defaultdict


def stop(text):
    sys.exit(f"pin_spans: FAIL {text}")


def main():
    if len(sys.argv) not in (2, 3) or (len(sys.argv) == 3 and sys.argv[2] != "--ports"):
        sys.exit(__doc__)
    by_port = len(sys.argv) == 3
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        stop(f"cannot read {sys.argv[1]}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and pins):
        stop("no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    groups = defaultdict(list)
    for block in pins.group(1).split(";\n"):
        name = re.search(r"^\s*- (\S+)", block, re.M)
        if not name:
            continue
        if re.search(r"\+ USE (POWER|GROUND)", block):
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if not (layer and place):
            stop(f"pin {name.group(1)} has no layer or place")
        x, y = int(place.group(1)), int(place.group(2))
        reach = dbu  # a pin's centre stands within 1 um of its edge
        if x - x0 <= reach:
            edge, along = "west", y
        elif x1 - x <= reach:
            edge, along = "east", y
        elif y - y0 <= reach:
            edge, along = "south", x
        elif y1 - y <= reach:
            edge, along = "north", x
        else:
            stop(f"pin {name.group(1)} at ({x / dbu}, {y / dbu}) is within 1 um of the die edge")
        port = re.sub(r"\\?\[.*", "", name.group(1))
        group = port if by_port else port.split("_")[0] + "_" if "_" in port else port
        groups[(edge, group)].append((along / dbu, layer.group(1), port))
    print("pin_spans: edge\tgroup\tpins\tfrom_um\tto_um\tlayers\tmin_pitch_um\tports")
    for (edge, group), items in sorted(groups.items()):
        layers = defaultdict(list)
        for along, layer, _ in items:
            layers[layer].append(along)
        pitch = min((b - a for values in layers.values() for a, b in zip(sorted(values), sorted(values)[1:])),
                    default=0.0)
        alongs = [item[0] for item in items]
        names = sorted({item[2] for item in items})
        print(f"pin_spans: {edge}\t{group}\t{len(items)}\t{min(alongs):.2f}\t{max(alongs):.2f}\t"
              + ",".join(f"{layer}({len(values)})" for layer, values in sorted(layers.items()))
              + f"\t{pitch:.2f}\t{' '.join(names) if len(names) <= 6 else str(len(names)) + ' ports'}")


if __name__ == "__main__":
    main()
