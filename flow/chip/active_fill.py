# ------------------------------------------------------------------
# active_fill.py   Activ and GatPoly fill outside every cell
# ------------------------------------------------------------------
# klayout -b -r active_fill.py -rd input=IN.gds -rd output=OUT.gds
#
# The kit's filler.py fills Activ and GatPoly over the whole die,
# which takes most of an hour here and puts device layers over cells.
# This fill uses the kit's patterns and spacings, but only where no
# cell lies: the core ring channel, and around the pads and bond pads.

import re

import klayout.db as db

# ------------------------------------------------------------------
# Layers and kit rules
# ------------------------------------------------------------------
ACTIV, ACTIV_FILL, ACTIV_NOFILL = (1, 0), (1, 22), (1, 23)
GATPOLY, GATPOLY_FILL, GATPOLY_NOFILL = (5, 0), (5, 22), (5, 23)
CONT, NWELL, PSD, NSD_BLOCK = (6, 0), (31, 0), (14, 0), (7, 21)
SALBLOCK, TRANS, PWELL_BLOCK = (28, 0), (26, 0), (46, 21)
EDGE_SEAL = (39, 0)

# Keep-out around each cell outline; 1.1 um is the largest of the
# kit's fill spacings to device layers.
CELL_MARGIN_UM = 1.1

layout = db.Layout()
layout.read(input)  # noqa: F821 (klayout -rd)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def region(layer, near=None):
    if near is None:
        return db.Region(top.begin_shapes_rec(layout.layer(*layer)))
    return db.Region(db.RecursiveShapeIterator(layout, top, layout.layer(*layer), near, True))


def grown(layer, by):
    return region(layer, near).sized(um(by), um(by), 2)


def edge_band(layer, by):
    shapes = region(layer, near)
    return shapes.sized(um(by), um(by), 2) - shapes.sized(-um(by), -um(by), 2)


# ------------------------------------------------------------------
# Free area
# ------------------------------------------------------------------
# Inside the seal ring and outside every cell of the netlist. The seal
# ring, the vias and the metal fill are cells too, but they are taken
# by their shapes.
inside = region(EDGE_SEAL).holes()
outlines = db.Region()
for instance in top.each_inst():
    if not re.search(r"^sealring|^VIA|^via|_FILL_CELL$", instance.cell.name):
        outlines.insert(instance.bbox())
free = inside - outlines.sized(um(CELL_MARGIN_UM))

# Shapes are only read near the free area
near = free.sized(um(2.0))

# ------------------------------------------------------------------
# Keep-outs, as in the kit's Activ and GatPoly fill
# ------------------------------------------------------------------
activ_keepout = (grown(GATPOLY, 1.1) | grown(CONT, 1.1) | grown(ACTIV, 0.42)
                 | grown(TRANS, 1.0) | edge_band(NWELL, 1.0)
                 | edge_band(PWELL_BLOCK, 1.5) | region(ACTIV_NOFILL))
gatpoly_keepout = (grown(GATPOLY_FILL, 0.8) | grown(ACTIV, 1.1) | grown(GATPOLY, 1.1)
                   | grown(CONT, 1.1) | grown(PSD, 1.1) | grown(NSD_BLOCK, 1.1)
                   | grown(SALBLOCK, 1.1) | grown(TRANS, 1.1) | edge_band(NWELL, 1.1)
                   | region(GATPOLY_NOFILL))
target = free - activ_keepout - gatpoly_keepout

# ------------------------------------------------------------------
# Fill patterns
# ------------------------------------------------------------------
# Activ squares of 3.4 um at a 5 um pitch, every other row offset by
# 2.5 um; GatPoly bars of 5 x 1.4 um at 10 x 2.5 um.
def fill(name, layer, box, step_x, step_y, shift):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(*layer)).insert(db.Box(*[um(value) for value in box]))
    frame = db.Box(0, 0, um(step_x), um(step_y))
    row = db.Vector(um(step_x), 0)
    column = db.Vector(um(shift), um(step_y))
    top.fill_region(target, cell.cell_index(), frame, row, column, db.Point(0, 0), None, db.Vector(), None)


fill("activ_fill", ACTIV_FILL, (0.8, 0.8, 4.2, 4.2), 5.0, 5.0, 2.5)
fill("gatpoly_fill", GATPOLY_FILL, (2.5, 0.55, 7.5, 1.95), 10.0, 2.5, 5.0)

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821 (klayout -rd)
