import os
import re
import sys

import klayout.db as kdb

views = os.environ["VIEWS_DIR"]
failures = 0


def check(name, passed, detail):
    global failures
    print(f"{'pass' if passed else 'FAIL':4} {name:22} {detail}")
    if not passed:
        failures += 1


def view(path):
    if not os.path.isfile(path):
        sys.exit(f"error: {path} does not exist")
    if os.path.getsize(path) == 0:
        sys.exit(f"error: {path} is empty")
    return path


# outline layer from the platform's layer map
with open(os.environ["LAYER_TECH"]) as stream:
    technology = stream.read()
outline_name = re.search(r"<cell-outline-layer>(\S+)</cell-outline-layer>", technology).group(1)
layer, datatype = re.search(rf"'{re.escape(outline_name)} : (\d+)/(\d+)'", technology).groups()

with open(view(f"{views}/frx.lef")) as stream:
    width, height = (float(value) for value in re.search(r"^\s*SIZE (\S+) BY (\S+) ;", stream.read(), re.M).groups())

layout = kdb.Layout()
try:
    layout.read(view(f"{views}/frx.gds"))
except RuntimeError as error:
    sys.exit(f"error: {views}/frx.gds cannot be read: {error}")
tops = [cell.name for cell in layout.top_cells()]
check("top_cell", tops == ["frx"], f"top cells {', '.join(tops)}")

top = layout.cell("frx")
index = layout.find_layer(kdb.LayerInfo(int(layer), int(datatype)))
outline = kdb.Region(top.shapes(index)).bbox() if top is not None and index is not None else kdb.Box()
found = (outline.left * layout.dbu, outline.bottom * layout.dbu, outline.right * layout.dbu, outline.top * layout.dbu)
check("outline", all(abs(a - b) < 0.0005 for a, b in zip(found, (0, 0, width, height))),
      f"{outline_name} ({', '.join(f'{value:.3f}' for value in found)}), LEF 0 0 {width:.3f} {height:.3f}")

if failures:
    sys.exit(f"check_gds: {failures} failed")
print("check_gds: passed")
