# ============================================================================
#  antenna_bad.py      Gates on large metal, for the antenna summary
# ============================================================================
import sys

import klayout.db as db

gds_file = sys.argv[1]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")

layers = {name: layout.layer(number, 0) for name, number in {
    "Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Metal2": 10,
    "Via1": 19, "Via2": 29, "Metal3": 30}.items()}


def box(layer, x1, y1, x2, y2):
    top.shapes(layers[layer]).insert(db.DBox(x1, y1, x2, y2))


# Gate of 0.5 um2 (0.5 um poly across 1 um of Activ) with its poly pad,
# contact and Metal1 landing, which ends in a Via1 at (x0 + 1, y0 + 2.3)
def gate(x0, y0):
    box("Activ", x0, y0, x0 + 2.0, y0 + 1.0)
    box("GatPoly", x0 + 0.75, y0 - 0.5, x0 + 1.25, y0 + 2.6)
    box("Cont", x0 + 0.92, y0 + 2.22, x0 + 1.08, y0 + 2.38)
    box("Metal1", x0 + 0.75, y0 + 2.05, x0 + 1.25, y0 + 2.55)
    box("Via1", x0 + 0.905, y0 + 2.205, x0 + 1.095, y0 + 2.395)


# N diffusion of 1 um2 with a contact and a Metal1 landing
def diode(x0, y0):
    box("Activ", x0, y0, x0 + 1.0, y0 + 1.0)
    box("Cont", x0 + 0.42, y0 + 0.42, x0 + 0.58, y0 + 0.58)
    box("Metal1", x0 + 0.25, y0 + 0.25, x0 + 0.75, y0 + 0.75)


# ----------------------------------------------------------------------------
#  Structures, 100 um apart
# ----------------------------------------------------------------------------
# Each Metal2 plate starts at the gate's Via1. Ratios count the Metal1
# landing (0.25 um2) and the plate against the 0.5 um2 gate.

# bare: 500 um2 of Metal2 and no diode, ratio 1000.5
gate(0, 0)
box("Metal2", 0.5, 2.0, 20.5, 27.0)

# late_diode: the same plate, with a diode that only a Metal3 bridge
# joins. The kit's own deck counts that diode for the whole net.
gate(100, 0)
box("Metal2", 100.5, 2.0, 120.5, 27.0)
diode(140, 0)
box("Via1", 140.405, 0.405, 140.595, 0.595)
box("Metal2", 140.25, 0.25, 140.75, 0.75)
box("Via2", 140.405, 0.405, 140.595, 0.595)
box("Via2", 120.105, 20.105, 120.295, 20.295)
box("Metal3", 120.0, 0.25, 140.75, 20.4)

# margin: 104.5 um2 of Metal2, ratio 209.5, inside the 220 that may stand
gate(200, 0)
box("Metal2", 200.5, 2.0, 210.5, 12.45)

# early_diode: 500 um2 of Metal2 with a diode on Metal1, no violation
gate(300, 0)
box("Metal2", 300.5, 2.0, 320.5, 27.0)
diode(303, 3)
box("Metal1", 301.0, 2.05, 303.5, 3.5)

# Die on the layer of the platform's DEF map, 360 x 50 um
top.shapes(layout.layer(189, 4)).insert(db.DBox(-10.0, -10.0, 350.0, 40.0))

layout.write(gds_file)
