# Layout picture
#
# Run as: klayout -zz -r flow/scripts/picture.py -rd gds_file=GDS -rd out_file=PNG

import pya

# Routing layers only, drawn as outlines over a light fill so that the macros and the L stay visible
LAYERS = [
    ("met1", 68, 20, 0x4060ff),
    ("met2", 69, 20, 0xe04040),
    ("met3", 70, 20, 0x30b030),
    ("met4", 71, 20, 0xc09000),
    ("met5", 72, 20, 0x8040c0),
]
WIDTH = 1200
HEIGHT = 640

view = pya.LayoutView()
index = view.load_layout(gds_file, False)
view.max_hier()
view.clear_layers()
for name, layer, datatype, color in LAYERS:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@{index + 1}"
    properties.name = name
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out_file, WIDTH, HEIGHT)
print(f"picture: wrote {out_file}")
