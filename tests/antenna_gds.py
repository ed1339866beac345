#!/usr/bin/env python3
"""Small layouts for the strict antenna deck's fault test: one gate of
0.13 x 2 um whose net carries a Metal1 plate of 10 x 10 um (a ratio of
385 against the limit of 200), and a diode of 1 um2.
  joined_m1  the diode joins the plate on Metal1: protected from Metal1 on
  joined_m2  the diode joins only through Metal2: the plate charges the
             gate before Metal2 exists, which the kit's deck lets pass
  none       no diode at all
usage: antenna_gds.py CASE OUT.gds"""
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
          "Metal2": (10, 0), "Via1": (19, 0)}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("joined_m1", "joined_m2", "none"):
        sys.exit(__doc__)
    case, path = sys.argv[1:]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    index = {name: layout.layer(*pair) for name, pair in LAYERS.items()}

    def box(name, x0, y0, x1, y1):
        top.shapes(index[name]).insert(db.DBox(x0, y0, x1, y1))

    # the gate, its poly landing and the contact onto the plate
    box("Activ", 0.0, 0.0, 1.0, 2.0)
    box("GatPoly", 0.435, -0.5, 0.565, 3.2)
    box("GatPoly", 0.2, 2.6, 0.8, 3.2)
    box("Cont", 0.42, 2.82, 0.58, 2.98)
    box("Metal1", 0.0, 2.6, 10.0, 12.6)
    if case != "none":
        # the diode, n diffusion of 1 um2 with its contact and Metal1 pad
        box("Activ", 20.0, 0.0, 21.0, 1.0)
        box("Cont", 20.42, 0.42, 20.58, 0.58)
        if case == "joined_m1":
            box("Metal1", 10.0, 0.2, 20.8, 0.8)
            box("Metal1", 9.0, 0.2, 10.0, 2.6)
        else:
            box("Metal1", 20.2, 0.2, 20.8, 0.8)
            box("Via1", 20.41, 0.41, 20.59, 0.59)
            box("Metal2", 9.0, 0.2, 20.8, 0.8)
            box("Metal2", 9.0, 0.2, 9.6, 3.5)
            box("Via1", 9.21, 3.01, 9.39, 3.19)
    layout.write(path)


if __name__ == "__main__":
    main()
