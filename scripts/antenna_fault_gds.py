"""Write a small layout that breaks the strict antenna reading.

One gate (GatPoly across Activ, 0.13 um2) is joined on Metal1 and Metal2 to
a 10 x 5 um Metal2 plate, a cumulative ratio of 385.8 at Metal2 and 388.9
at Metal3 against the limit of 200. A diffusion joins the same net only
through Metal4. The kit's own deck counts that diffusion on every layer and
passes the gate; the strict copy counts it only from Metal4 up and must
fail the gate from Metal2 up.

Usage: antenna_fault_gds.py OUTPUT.gds (with the Python that has klayout)
"""

import sys

import klayout.db as db

LAYERS = {
    "activ": (1, 0), "gatpoly": (5, 0), "cont": (6, 0), "metal1": (8, 0),
    "via1": (19, 0), "metal2": (10, 0), "via2": (29, 0), "metal3": (30, 0),
    "via3": (49, 0), "metal4": (50, 0),
}


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_fault")
    index = {name: layout.layer(*pair) for name, pair in LAYERS.items()}

    def box(name, x1, y1, x2, y2):
        top.shapes(index[name]).insert(db.DBox(x1, y1, x2, y2))

    # The gate, its contact outside the active area, and the plate
    box("activ", 0, 0, 1, 1)
    box("gatpoly", 0.45, -0.5, 0.58, 1.8)
    box("cont", 0.42, 1.4, 0.58, 1.56)
    box("metal1", 0.3, 1.3, 0.7, 1.7)
    box("via1", 0.42, 1.42, 0.61, 1.61)
    box("metal2", 0.3, 1.3, 10.3, 6.3)
    # A diffusion stacked up to Metal3
    box("activ", 20, 0, 22, 2)
    box("cont", 20.9, 0.9, 21.06, 1.06)
    for layer in ("metal1", "metal2", "metal3"):
        box(layer, 20.8, 0.8, 21.2, 1.2)
    for layer in ("via1", "via2", "via3"):
        box(layer, 20.9, 0.9, 21.09, 1.09)
    # Metal4 across to a stack down to the plate
    box("metal4", 5, 0.8, 21.2, 1.8)
    box("via3", 5.1, 1.5, 5.29, 1.69)
    box("metal3", 5.0, 0.8, 5.4, 1.8)
    box("via2", 5.1, 1.5, 5.29, 1.69)
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
