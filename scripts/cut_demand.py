#!/usr/bin/env python3
"""Horizontal routing demand across vertical cut lines of a globally routed
level, from the router's guides (route.guide): for each cut line and band
of heights, the number of guide segments on each horizontal layer that
cross the line. Cut lines are put on gcell edges, where a segment that
crosses is a wire and not a pin's own gcell.

With --nets, also writes the names of the nets that cross one cut line in
one band of heights, for flow/tcl/cut_units.tcl to sort by unit.

Stops on a missing or empty file, an unparsed line, or a layer or cut line
that no segment uses."""
import argparse
import sys
from collections import defaultdict


def stop(text):
    sys.exit(f"cut_demand: FAIL {text}")


def parse_bands(text):
    bands = []
    for item in text.split(","):
        try:
            name, low, high = item.split(":")
            bands.append((name, float(low), float(high)))
        except ValueError:
            stop(f"band '{item}' is not name:low:high")
    return bands


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guide", help="route.guide of the level")
    parser.add_argument("--gcell", type=float, required=True, help="gcell size in um")
    parser.add_argument("--cuts", required=True, help="x of the cut lines in um, comma-separated")
    parser.add_argument("--bands", required=True, help="name:y0:y1 of each band of heights, comma-separated")
    parser.add_argument("--layers", default="Metal3,Metal5", help="horizontal layers")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--nets", help="cut:band:file, names of the nets crossing there")
    args = parser.parse_args()

    layers = args.layers.split(",")
    bands = parse_bands(args.bands)
    cuts = []
    for text in args.cuts.split(","):
        x = float(text)
        edge = round(x / args.gcell) * args.gcell
        cuts.append(round(edge, 3))
    wanted = None
    if args.nets:
        try:
            cut_text, band_name, nets_file = args.nets.split(":")
        except ValueError:
            stop("--nets is not cut:band:file")
        wanted = (round(round(float(cut_text) / args.gcell) * args.gcell, 3), band_name, nets_file)

    counts = defaultdict(int)
    crossing = set()
    net = None
    depth = 0
    segments = 0
    try:
        lines = open(args.guide).read().splitlines()
    except OSError as error:
        stop(f"cannot read {args.guide}: {error}")
    if not lines:
        stop(f"{args.guide} is empty")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if fields == ["("]:
            depth += 1
            continue
        if fields == [")"]:
            depth -= 1
            continue
        if len(fields) == 1 and depth == 0:
            net = fields[0]
            continue
        if len(fields) != 5 or depth != 1 or net is None:
            stop(f"{args.guide}:{number}: unparsed line '{line}'")
        try:
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
        except ValueError:
            stop(f"{args.guide}:{number}: unparsed line '{line}'")
        segments += 1
        layer = fields[4]
        if layer not in layers or (y1 - y0) > args.gcell * args.dbu * 1.01:
            continue
        y = (y0 + y1) / 2 / args.dbu
        for cut in cuts:
            if x0 < cut * args.dbu < x1:
                for name, low, high in bands:
                    if low <= y < high:
                        counts[(cut, name, layer)] += 1
                        if wanted and (cut, name) == wanted[:2]:
                            crossing.add(net)
    if depth != 0:
        stop(f"{args.guide}: unbalanced brackets")
    if not segments:
        stop(f"{args.guide} holds no guide")
    for layer in layers:
        if not any(key[2] == layer for key in counts):
            stop(f"no segment on {layer} crosses any cut line")
    for cut in cuts:
        if not any(key[0] == cut for key in counts):
            stop(f"no segment crosses x = {cut}")

    print("cut_demand: segments crossing each cut line, by band and layer")
    print("x_um\t" + "\t".join(f"{name}:{layer}" for name, _, _ in bands for layer in layers))
    for cut in cuts:
        row = [str(counts[(cut, name, layer)]) for name, _, _ in bands for layer in layers]
        print(f"{cut:.1f}\t" + "\t".join(row))
    if wanted:
        with open(wanted[2], "w") as file:
            file.write("".join(f"{name}\n" for name in sorted(crossing)))
        print(f"cut_demand: {len(crossing)} nets cross x = {wanted[0]:.1f} in band {wanted[1]}, in {wanted[2]}")


if __name__ == "__main__":
    main()
