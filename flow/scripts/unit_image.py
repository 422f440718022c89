# klayout -zz -r flow/scripts/unit_image.py -rd boxes=FILE -rd image=PNG
import sys
import pya

# unit colours as in the placement picture, registers solid and the logic assigned to them lighter
units = {
    "receiver": (0x1f77b4, "plane receiver"), "read": (0x17becf, "plane read"),
    "deskew": (0xff7f0e, "deskew control"), "locator": (0xd62728, "locator"),
    "column0": (0x2ca02c, "column 0"), "column1": (0x98df8a, "column 1"),
    "column2": (0x9467bd, "column 2"), "column3": (0xc5b0d5, "column 3"),
    "egress": (0xe377c2, "egress"), "csr": (0xbcbd22, "CSR, reset sync"),
    "other": (0x404040, "no unit found"),
}
clocks = {
    "load": (0x606060, 0.8, "tree dummy load"),
    "buffer": (0x000000, 1.1, "clock buffer"),
    "gate": (0xffd700, 2.2, "clock gate (ICG)"),
}


# KLayout ends with status 0 on SystemExit with a message, so failures print and exit with 1
def fail(message):
    print(f"unit_image: {message}", file=sys.stderr)
    sys.exit(1)


def lighter(colour):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [value + (255 - value) // 2 for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("frx")

# layer list from bottom to top of the drawing
styles = []
for unit, (colour, _) in units.items():
    styles.append((f"logic {unit}", lighter(colour), colour, 0, 0))
for unit, (colour, _) in units.items():
    styles.append((f"named {unit}", colour, colour, 0, 0))
styles.append(("memory", 0xe8e8e8, 0x000000, 0, 2))
styles.append(("label", 0x000000, 0x000000, 0, 0))
for clock, (colour, _, _) in clocks.items():
    styles.append((clock, colour, 0x000000, 0, 1))
styles.append(("die", 0x000000, 0x000000, 1, 2))
layers = {}
for index, (name, *_) in enumerate(styles):
    layers[name] = layout.layer(index + 1, 0, name)

text = pya.TextGenerator.default_generator()


def label(words, x, y, height, rotate=False):
    region = text.text(words, layout.dbu, height)
    if rotate:
        region.transform(pya.Trans(pya.Trans.R90))
    region.move(round(x / layout.dbu), round(y / layout.dbu))
    top.shapes(layers["label"]).insert(region)
    return region.bbox()


def marker(clock, x, y):
    half = round(clocks[clock][1] / 2 / layout.dbu)
    if clock == "gate":
        shape = pya.Polygon([pya.Point(x - half, y), pya.Point(x, y + half),
                             pya.Point(x + half, y), pya.Point(x, y - half)])
    else:
        shape = pya.Box(x - half, y - half, x + half, y + half)
    top.shapes(layers[clock]).insert(shape)


# cells, memories and die
die = None
counts = {}
with open(boxes) as source:
    for line in source:
        fields = line.split()
        if len(fields) != 6:
            fail(f"unparsed line in {boxes}: {line.strip()}")
        kind, unit = fields[:2]
        box = pya.Box(*map(int, fields[2:]))
        counts[kind] = counts.get(kind, 0) + 1
        if kind == "die":
            die = box
            top.shapes(layers["die"]).insert(box)
        elif kind == "memory":
            top.shapes(layers["memory"]).insert(box)
            plane = unit.replace("plane", "plane ")
            centre = box.center()
            words = text.text(plane, layout.dbu, 2.4).bbox()
            label(plane, centre.x * layout.dbu + words.height() * layout.dbu / 2,
                  centre.y * layout.dbu - words.width() * layout.dbu / 2, 2.4, rotate=True)
        elif kind in clocks:
            marker(kind, box.center().x, box.center().y)
        elif kind in ("named", "logic") and unit in units:
            top.shapes(layers[f"{kind} {unit}"]).insert(box)
        else:
            fail(f"unknown class or unit in {boxes}: {line.strip()}")
if die is None or not counts.get("memory") or not counts.get("named"):
    fail(f"{boxes} lacks the die, the memories or the cells")

# legend right of the die
row = 5.2
swatch = 3.0
left = die.right * layout.dbu + 6
y = die.top * layout.dbu
for unit, (colour, name) in units.items():
    y -= row
    top.shapes(layers[f"named {unit}"]).insert(pya.DBox(left, y, left + swatch, y + swatch).to_itype(layout.dbu))
    top.shapes(layers[f"logic {unit}"]).insert(
        pya.DBox(left + swatch + 3, y, left + 2 * swatch + 3, y + swatch).to_itype(layout.dbu))
    label(name, left + 2 * swatch + 6, y + 0.3, 2.4)
y -= row
top.shapes(layers["memory"]).insert(pya.DBox(left, y, left + swatch, y + swatch).to_itype(layout.dbu))
label("memory", left + 2 * swatch + 6, y + 0.3, 2.4)
for clock, (_, size, name) in clocks.items():
    y -= row
    marker(clock, round((left + swatch / 2) / layout.dbu), round((y + swatch / 2) / layout.dbu))
    label(name, left + 2 * swatch + 6, y + 0.3, 2.4)
y -= row
label("solid: registers, named by unit", left, y + 0.3, 1.8)
label("light: other cells, by the unit", left, y - 2.2, 1.8)
label("of most cells on their nets", left, y - 4.7, 1.8)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for index, (name, fill, frame, dither, width) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1700, 1000)
