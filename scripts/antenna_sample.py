# ------------------------------------------------------------------
# antenna_sample.py   Two small layouts for the antenna check's self-test
# ------------------------------------------------------------------
# Run by klayout -b with -rd kind=plate|small -rd output=FILE. Both hold
# one transistor whose gate (0.2 um2) reaches a Metal1 shape through a
# contact on field poly, with no diffusion on that net. 'plate' gives it
# 5000 um2 of Metal1 (ratio 25,000), 'small' 0.16 um2 (ratio 0.8).

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("sample")


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(pya.DBox(x1, y1, x2, y2))


box(1, 0.0, 0.0, 2.0, 1.0)
box(5, 0.9, -0.5, 1.1, 3.0)
box(6, 0.92, 2.5, 1.08, 2.66)

if kind == "plate":
    box(8, -50.0, 2.4, 50.0, 52.4)
elif kind == "small":
    box(8, 0.8, 2.4, 1.2, 2.8)
else:
    raise RuntimeError(f"unknown kind {kind}")

layout.write(output)
