# klayout -zz -r flow/scripts/layout_image.py -rd gds=FILE -rd layers=LYP -rd image=PNG
import re
import sys
import pya

# drawn routing layers, numbered as the platform's layer properties name them ("20 / 0 M2 drawing")
colours = {"M2": 0x1f77b4, "M3": 0xd62728, "M4": 0x2ca02c, "M5": 0xff7f0e, "M6": 0x9467bd, "M7": 0x17becf}
sources = {}
with open(layers) as source:
    for number, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(\S+) drawing<", source.read()):
        if name in colours:
            sources[name] = f"{number}/{datatype}"
missing = set(colours) - set(sources)
# KLayout ends with status 0 on SystemExit with a message, so print it and exit with 1
if missing:
    print(f"layout_image: no layer number for {sorted(missing)} in {layers}", file=sys.stderr)
    sys.exit(1)

view = pya.LayoutView()
view.load_layout(gds, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for name, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = sources[name]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(image, 1400, 1000)
