"""Fill rectangles of a filled GDS for the layout tool, one a line: layer xmin ymin xmax ymax in database units."""

import argparse
import sys

import klayout.db as db

FILL_DATATYPE = 22
LAYERS = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}


def fail(message):
    sys.exit(f"fill_rects: FAIL {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells, not one")
    top = tops[0]
    units = round(1 / layout.dbu)

    lines, counts = [f"units {units}"], {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != FILL_DATATYPE or top.shapes(index).is_empty():
            continue
        if info.layer not in LAYERS:
            fail(f"fill on {info.layer}/{info.datatype}, which is no fill layer of the kit")
        name = LAYERS[info.layer]
        # a fill shape that is not a box is cut into boxes; a slanted edge stops the run
        for shape in top.shapes(index).each():
            if shape.is_text():
                continue
            if shape.is_box():
                boxes = [shape.box]
            else:
                polygon = shape.polygon
                if not polygon.is_rectilinear():
                    fail(f"{name} fill shape at {polygon.bbox()} is not rectilinear")
                boxes = [piece.bbox() for piece in db.Region(polygon).decompose_trapezoids(db.Polygon.TD_htrapezoids)]
            for box in boxes:
                lines.append(f"{name} {box.left} {box.bottom} {box.right} {box.top}")
                counts[name] = counts.get(name, 0) + 1

    if not counts:
        fail(f"{args.gds} holds no shape on datatype {FILL_DATATYPE} in its top cell {top.name}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"fill_rects: {top.name}: " + ", ".join(f"{name} {count}" for name, count in counts.items()))


if __name__ == "__main__":
    main()
