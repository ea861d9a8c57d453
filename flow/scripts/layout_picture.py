# ------------------------------------------------------------------
# layout_picture.py   Small PNG of a placed design for runs/
# ------------------------------------------------------------------
# klayout -zz -r flow/scripts/layout_picture.py -rd boxes=X.txt \
#   -rd png=OUT.png [-rd size=700]
#
# Draws the boxes that layout_boxes.tcl wrote, coloured by kind:
# standard cells, SRAMs and blocks, pads, and placement blockages.

import pya

size = int(globals().get("size", "700"))

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
kinds = {
    "cells":    (1, 0xb8c4d8, 0x8090b0, 0),
    "macros":   (2, 0x6a3d9a, 0x3c1f5e, 0),
    "pads":     (3, 0xe0a040, 0x906020, 0),
    "blockage": (4, 0xffffff, 0xd02020, 1),
    "die":      (5, 0xffffff, 0x202020, 1),
}
layers = {name: picture.layer(number, 0) for name, (number, _, _, _) in kinds.items()}

with open(boxes) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in kinds:
            raise RuntimeError(f"{boxes}:{number}: cannot read '{line.strip()}'")
        x0, y0, x1, y1 = (int(value) for value in fields[1:])
        canvas.shapes(layers[fields[0]]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for name, (number, fill, frame, hollow) in kinds.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if hollow else 0
    node.width = 2 if name == "die" else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, size, size)
