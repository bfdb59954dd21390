#!/usr/bin/env python3
"""Writes the antenna check's test layouts: one GDS with three top cells (run with $PYTHON_EXE).

Each cell is one n-channel gate of 0.13 x 2.0 um (0.26 um2) whose poly is contacted to a Metal1
strip 400 x 0.2 um (80 um2, a Metal1 ratio of about 308 against the kit's 200):

  ant_bare   no diffusion on the net at all. Both the kit's deck and the strict check must flag it.
  ant_late   a 1 x 1 um n+ diffusion joins the net only through Via1 and Metal2 at the strip's far
             end. The kit's deck takes the gate as protected; the strict check must flag Metal1.
  ant_early  the same diffusion joined on Metal1 itself. Both must pass it.

Layers are the kit's drawing layers: Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0, Metal2 10/0,
Via1 19/0. The file is generated into the build folder; this script is the committed input.
Usage: make_cases.py OUT.gds
"""
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Metal2": (10, 0),
          "Via1": (19, 0)}


def case(layout, name, diode):
    cell = layout.create_cell(name)
    li = {k: layout.layer(*v) for k, v in LAYERS.items()}

    def box(layer, x1, y1, x2, y2):
        cell.shapes(li[layer]).insert(db.DBox(x1, y1, x2, y2))

    # The transistor: active 1.0 x 2.0 um, poly across it, poly landing pad with one contact.
    box("Activ", 0.0, 0.0, 1.0, 2.0)
    box("GatPoly", 0.435, -0.2, 0.565, 2.6)
    box("GatPoly", 0.25, 2.6, 0.75, 3.1)
    box("Cont", 0.42, 2.77, 0.58, 2.93)
    # The long Metal1 strip from the contact.
    box("Metal1", 0.35, 2.75, 400.0, 2.95)
    if diode is None:
        return
    # The diode: n+ active of 1 x 1 um with one contact and its own Metal1 landing.
    dx = 405.0 if diode == "late" else 399.0
    box("Activ", dx, 4.0, dx + 1.0, 5.0)
    box("Cont", dx + 0.42, 4.42, dx + 0.58, 4.58)
    if diode == "late":
        box("Metal1", dx + 0.3, 4.3, dx + 0.7, 4.7)
        box("Via1", dx + 0.405, 4.405, dx + 0.595, 4.595)
        box("Via1", 399.705, 2.755, 399.895, 2.945)
        box("Metal2", 399.6, 2.7, 400.0, 3.0)
        box("Metal2", 399.6, 2.7, dx + 0.7, 3.0)
        box("Metal2", dx + 0.3, 2.7, dx + 0.7, 4.7)
    else:
        box("Metal1", dx + 0.3, 2.75, dx + 0.7, 4.7)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    layout = db.Layout()
    layout.dbu = 0.001
    case(layout, "ant_bare", None)
    case(layout, "ant_late", "late")
    case(layout, "ant_early", "early")
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
