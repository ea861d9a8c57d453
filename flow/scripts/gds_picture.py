# ------------------------------------------------------------------
# gds_picture.py   Small picture of a routed layout
# ------------------------------------------------------------------
# klayout -zz -r flow/scripts/gds_picture.py -rd gds=FILE -rd png=FILE

import pya

LAYERS = [
    ("Metal1",    8, 0, "#3050ff"),
    ("Metal2",   10, 0, "#e03030"),
    ("Metal3",   30, 0, "#30b030"),
    ("Metal4",   50, 0, "#d0a000"),
    ("Metal5",   67, 0, "#b030d0"),
    ("TopMetal1", 126, 0, "#20c0c0"),
    ("TopMetal2", 134, 0, "#808080"),
]

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

for name, layer, datatype, color in LAYERS:
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}"
    props.name = name
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(png, 900, 900)
print(f"gds_picture: {png}")
