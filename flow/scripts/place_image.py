# klayout -zz -r flow/scripts/place_image.py -rd boxes=FILE -rd image=PNG
import pya

colours = {
    "memory": 0x808080, "receiver": 0x1f77b4, "read": 0x17becf, "deskew": 0xff7f0e,
    "locator": 0xd62728, "column0": 0x2ca02c, "column1": 0x98df8a, "column2": 0x9467bd,
    "column3": 0xc5b0d5, "egress": 0xe377c2, "csr": 0xbcbd22, "other": 0x404040,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("frx")
layers = {}
for index, unit in enumerate(colours):
    layers[unit] = layout.layer(index + 1, 0, unit)
outline = layout.layer(100, 0, "die")

with open(boxes) as source:
    for line in source:
        unit, *corners = line.split()
        box = pya.Box(*map(int, corners))
        if unit == "die":
            top.shapes(outline).insert(box)
        else:
            top.shapes(layers[unit]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for index, (unit, colour) in enumerate(colours.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "100/0"
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1400, 1000)
