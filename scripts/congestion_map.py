#!/usr/bin/env python3
"""Picture of a placed level with the gcell edges that global routing left
over capacity: cell area per bin in blue, macros in grey, overflow in red
(horizontal) and yellow (vertical), brighter the more tracks are over."""
import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict


def stop(text):
    sys.exit(f"congestion_map: FAIL {text}")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            stop(f"cannot read {path}: {error}")
        for line in lines:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path, sizes):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die or "\nCOMPONENTS" not in text:
        stop(f"{path} has no units, die area or components")
    dbu = int(units.group(1))
    die = [int(value) / dbu for value in die.groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells, macros, unknown = [], [], set()
    pattern = r"-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for found in re.finditer(pattern, section):
        master = found.group(2)
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if found.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(found.group(3)) / dbu, int(found.group(4)) / dbu, width, height)
        if width * height > 2000.0:
            macros.append(box)
        elif not master.startswith("sg13g2_fill"):
            cells.append(box)
    if unknown:
        stop(f"no LEF size for {len(unknown)} masters, such as {sorted(unknown)[0]}")
    return die, cells, macros


def read_overflow(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    pattern = (r"violation type: (\w+) congestion\n\tsrcs:.*\n\tcomment: capacity:(\d+) usage:(\d+) "
               r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    edges = [(kind, int(over), *map(float, box))
             for kind, _, _, over, *box in re.findall(pattern, text)]
    if text.count("violation type:") != len(edges):
        stop(f"{path}: {text.count('violation type:')} violations, {len(edges)} parsed")
    return edges


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--window", help="x0,y0,x1,y1 in um, the whole die if not given")
    args = parser.parse_args()

    die, cells, macros = read_def(args.def_file, read_sizes(args.lef))
    edges = read_overflow(args.congestion)
    if args.window:
        try:
            die = [float(value) for value in args.window.split(",")]
        except ValueError:
            stop(f"window {args.window} is not x0,y0,x1,y1")
        if len(die) != 4 or die[2] <= die[0] or die[3] <= die[1]:
            stop(f"window {args.window} is not x0,y0,x1,y1")
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    scale = args.width / die_w
    width, height = args.width, max(1, round(die_h * scale))
    bin_um = max(1.0, 1.0 / scale)

    # cell area per pixel bin
    density = defaultdict(float)
    for x, y, w, h in cells:
        density[(int((x + w / 2 - die[0]) / bin_um), int((y + h / 2 - die[1]) / bin_um))] += w * h
    pixels = bytearray(width * height * 3)

    def paint(column, row, colour):
        if 0 <= column < width and 0 <= row < height:
            offset = ((height - 1 - row) * width + column) * 3
            pixels[offset:offset + 3] = bytes(colour)

    for x, y, w, h in macros:
        for column in range(int((x - die[0]) * scale), int((x + w - die[0]) * scale)):
            for row in range(int((y - die[1]) * scale), int((y + h - die[1]) * scale)):
                paint(column, row, (70, 70, 70))
    for (column, row), area in density.items():
        level = min(1.0, area / (bin_um * bin_um) / 0.9)
        paint(column, row, (0, int(60 + 120 * level), int(90 + 165 * level)))

    most = max((edge[1] for edge in edges), default=1)
    for kind, over, x0, y0, x1, y1 in edges:
        level = 0.5 + 0.5 * over / most
        colour = (int(255 * level), 0, 0) if kind == "Horizontal" else (int(255 * level), int(230 * level), 0)
        # at least three pixels, so that a single edge shows
        middle_x, middle_y = int(((x0 + x1) / 2 - die[0]) * scale), int(((y0 + y1) / 2 - die[1]) * scale)
        reach_x, reach_y = max(1, int((x1 - x0) * scale / 2)), max(1, int((y1 - y0) * scale / 2))
        for column in range(middle_x - reach_x, middle_x + reach_x + 1):
            for row in range(middle_y - reach_y, middle_y + reach_y + 1):
                paint(column, row, colour)

    write_png(args.out, width, height, pixels)
    print(f"congestion_map: {len(edges)} gcell edges over capacity by {sum(edge[1] for edge in edges)} tracks, "
          f"{len(cells)} cells, {len(macros)} macros, {args.out}")


if __name__ == "__main__":
    main()
