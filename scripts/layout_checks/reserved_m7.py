import os
import re
import sys

import klayout.db as kdb

TRACK_FIRST = 0.016
TRACK_PERIOD = 0.192
TRACK_WIDTH = 0.032

# A top-level wire on a reserved track needs the M7 spacing to every shape of the block. That band ends
# where the wires of the neighbouring tracks begin, so shapes are kept out of it too.
M7_SPACING = 0.032

failures = 0


def check(name, passed, detail):
    global failures
    print(f"{'pass' if passed else 'FAIL':4} {name:18} {detail}")
    if not passed:
        failures += 1


def stop(message):
    print(f"error: {message}")
    sys.exit(1)


# layers from the platform's map
technology = os.environ["LAYER_TECH"]
if not os.path.isfile(technology):
    stop(f"{technology} does not exist")
with open(technology) as stream:
    entries = dict(
        (name, (int(layer), int(datatype)))
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", stream.read())
    )
wanted = {"M7": ["M7", "M7.PIN"], "V6": ["V6"], "V7": ["V7"], "DIEAREA": ["DIEAREA"]}
for names in wanted.values():
    for name in names:
        if name not in entries:
            stop(f"{technology} maps no layer {name}")

gds = os.environ["FINAL_GDS"]
if not os.path.isfile(gds):
    stop(f"{gds} does not exist")
layout = kdb.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    stop(f"{gds} has {len(tops)} top cells, not one")
top = tops[0]


def region(names, recursive=True):
    shapes = kdb.Region()
    for name in names:
        index = layout.find_layer(kdb.LayerInfo(*entries[name]))
        if index is None:
            continue
        if recursive:
            shapes += kdb.Region(top.begin_shapes_rec(index))
        else:
            shapes += kdb.Region(top.shapes(index))
    return shapes


die = region(wanted["DIEAREA"], recursive=False).bbox()
if die.empty():
    stop(f"{gds} has no die area on {entries['DIEAREA'][0]}/{entries['DIEAREA'][1]}")


def units(microns):
    return round(microns / layout.dbu)


# reserved tracks, counted from the die's left edge, and the bands kept clear around them
tracks = kdb.Region()
bands = kdb.Region()
centre = die.left + units(TRACK_FIRST)
half = units(TRACK_WIDTH / 2)
count = 0
while centre < die.right:
    tracks.insert(kdb.Box(centre - half, die.bottom, centre + half, die.top))
    bands.insert(kdb.Box(centre - half - units(M7_SPACING), die.bottom, centre + half + units(M7_SPACING), die.top))
    centre += units(TRACK_PERIOD)
    count += 1
print(f"note {'tracks':18} {count} reserved M7 tracks in a die of {die.width() * layout.dbu:.3f} x "
      f"{die.height() * layout.dbu:.3f} um, cell {top.name}")

for group in ("M7", "V6", "V7"):
    shapes = region(wanted[group])
    if shapes.is_empty():
        stop(f"{gds} has no {group} shapes, so the layer map or the layout is wrong")
    on_track = shapes.overlapping(tracks)
    near = shapes.overlapping(bands).not_overlapping(tracks)
    listed = []
    for polygon in list(on_track.each())[:3] + list(near.each())[:3]:
        box = polygon.bbox()
        listed.append(f"({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) to "
                      f"({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f})")
    check(group, on_track.is_empty() and near.is_empty(),
          f"{shapes.count()} shapes, {on_track.count()} on a reserved track, {near.count()} within "
          f"{M7_SPACING} um of one" + "".join(f", {item}" for item in listed))

if failures:
    print(f"reserved_m7: {failures} failed")
    sys.exit(1)
print("reserved_m7: passed")
