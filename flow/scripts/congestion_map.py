# klayout -zz -r flow/scripts/congestion_map.py -rd guides=FILE -rd db_def=DEF -rd flow_vars=FILE
#   -rd route_log=LOG -rd image=PNG
import math
import os
import re
import sys

import numpy
import pya

ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def fail(message):
    sys.stdout.flush()
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(1)


for name in ("guides", "db_def", "flow_vars", "route_log", "image"):
    if name not in globals():
        fail(f"no -rd {name}= given")
count = globals().get("count", "gcells")
if count not in ("gcells", "boundaries"):
    fail(f"count={count} is neither gcells nor boundaries")


def read_text(path, what):
    if not path or not os.path.isfile(path):
        fail(f"{what} {path} does not exist")
    with open(path) as source:
        return source.read()


# flow settings
flow_env = {}
for line in read_text(flow_vars, "flow settings").splitlines():
    match = re.match(r'set env\((\w+)\) "(.*)"$', line.strip())
    if match:
        flow_env[match.group(1)] = match.group(2)
for name in ["TECH_LEF", "ADDITIONAL_LEFS", "FASTROUTE_TCL"]:
    if name not in flow_env:
        fail(f"{flow_vars} does not set {name}")


def expand(text):
    return re.sub(r"\$::env\((\w+)\)", lambda match: flow_env.get(match.group(1), match.group(0)), text)


# layer rules from the technology LEF
layer_rules = {}
layer_order = []
current = None
for line in read_text(flow_env["TECH_LEF"], "technology LEF").splitlines():
    fields = line.split("#")[0].split()
    if len(fields) == 2 and fields[0] == "LAYER":
        current = {"name": fields[1]}
    elif current and len(fields) == 2 and fields[0] == "END" and fields[1] == current["name"]:
        if current.get("type") == "ROUTING":
            layer_rules[current["name"]] = current
            layer_order.append(current["name"])
        current = None
    elif current and len(fields) >= 3 and fields[-1] == ";":
        keyword = fields[0]
        if keyword == "TYPE":
            current["type"] = fields[1]
        elif keyword == "DIRECTION":
            current["direction"] = fields[1]
        elif keyword == "WIDTH" and "width" not in current and len(fields) == 3:
            current["width"] = float(fields[1])
for layer in ROUTING_LAYERS:
    rules = layer_rules.get(layer)
    if not rules or "direction" not in rules or "width" not in rules:
        fail(f"the technology LEF has no direction and width for {layer}")

# memory macros and their obstructions
macros = {}
for lef in flow_env["ADDITIONAL_LEFS"].split():
    macro = None
    obstruction_layer = None
    in_obstruction = False
    for line in read_text(lef, "macro LEF").splitlines():
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            macro = {"name": fields[1], "class": None, "size": None, "obstructions": []}
        elif macro is None:
            continue
        elif fields[0] == "CLASS" and macro["class"] is None:
            macro["class"] = fields[1]
        elif fields[0] == "SIZE":
            macro["size"] = (float(fields[1]), float(fields[3]))
        elif fields[0] == "OBS":
            in_obstruction = True
        elif in_obstruction and fields[0] == "LAYER":
            obstruction_layer = fields[1]
        elif in_obstruction and fields[0] == "RECT":
            macro["obstructions"].append((obstruction_layer, *map(float, fields[1:5])))
        elif fields[0] == "END" and len(fields) == 1:
            in_obstruction = False
        elif fields[0] == "END" and fields[1] == macro["name"]:
            if macro["class"] == "BLOCK":
                macros[macro["name"]] = macro
            macro = None

# routing adjustments
adjustments = {}
for line in read_text(flow_env["FASTROUTE_TCL"], "routing settings").splitlines():
    fields = expand(line).split()
    if not fields or fields[0] != "set_global_routing_layer_adjustment":
        continue
    match = re.fullmatch(r"(\w+)(?:-(\w+))?", fields[1]) if len(fields) == 3 else None
    if not match or match.group(1) not in layer_order or (match.group(2) or match.group(1)) not in layer_order:
        fail(f"unparsed adjustment in {flow_env['FASTROUTE_TCL']}: {line.strip()}")
    first = layer_order.index(match.group(1))
    last = layer_order.index(match.group(2) or match.group(1))
    for layer in layer_order[first:last + 1]:
        adjustments[layer] = float(fields[2])

# die, tracks, memories, blockages and power grid from the DEF
def_text = read_text(db_def, "DEF")
match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
if not match:
    fail(f"{db_def} has no UNITS line")
units = int(match.group(1))
match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", def_text, re.M)
if not match:
    fail(f"{db_def} has no rectangular DIEAREA")
die = tuple(map(int, match.groups()))


def section(name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", def_text, re.M | re.S)
    return match.group(1) if match else ""


tracks = {layer: [] for layer in ROUTING_LAYERS}
for axis, start, number, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+) ;",
                                                  def_text, re.M):
    if layer in tracks and (axis == "Y") == (layer_rules[layer]["direction"] == "HORIZONTAL"):
        tracks[layer].extend(int(start) + index * int(step) for index in range(int(number)))
for layer in ROUTING_LAYERS:
    if not tracks[layer]:
        fail(f"{db_def} has no tracks for {layer}")
    low, high = (die[1], die[3]) if layer_rules[layer]["direction"] == "HORIZONTAL" else (die[0], die[2])
    tracks[layer] = numpy.unique([position for position in tracks[layer] if low <= position <= high])

# rectangles that take tracks, in database units
obstructions = {layer: [] for layer in ROUTING_LAYERS}
orientations = {"N": pya.Trans.R0, "W": pya.Trans.R90, "S": pya.Trans.R180, "E": pya.Trans.R270,
                "FS": pya.Trans.M0, "FE": pya.Trans.M45, "FN": pya.Trans.M90, "FW": pya.Trans.M135}
memories = []
for statement in section("COMPONENTS").split(";"):
    match = re.search(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                      statement, re.S)
    if not match or match.group(2) not in macros:
        continue
    macro = macros[match.group(2)]
    rotation = orientations[match.group(5)]
    footprint = pya.Box(0, 0, round(macro["size"][0] * units), round(macro["size"][1] * units))
    outline = rotation * footprint
    place = pya.Trans(int(match.group(3)) - outline.left, int(match.group(4)) - outline.bottom) * rotation
    memories.append(place * footprint)
    for layer, *corners in macro["obstructions"]:
        if layer in obstructions:
            box = place * pya.Box(*(round(value * units) for value in corners))
            obstructions[layer].append((box.left, box.bottom, box.right, box.top))
if not memories:
    fail(f"{db_def} places no memory macro")

blocked_rectangles = 0
for statement in section("BLOCKAGES").split(";"):
    match = re.search(r"-\s+LAYER\s+(\w+)", statement)
    if not match:
        continue
    for corners in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
        if match.group(1) in obstructions:
            xl, yl, xh, yh = map(int, corners)
            obstructions[match.group(1)].append((min(xl, xh), min(yl, yh), max(xl, xh), max(yl, yh)))
            blocked_rectangles += 1

# Power wires are paths: a width and a chain of points, where "*" repeats the previous coordinate.
grid_wires = 0
for statement in section("SPECIALNETS").split(";"):
    for layer, width, body in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(.*?)(?=\bNEW\b|$)", statement, re.S):
        width = int(width)
        if layer not in obstructions or width == 0:
            continue
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", body):
            previous = points[-1] if points else (None, None)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            half = width // 2
            obstructions[layer].append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
            grid_wires += 1

# guides
guide_text = read_text(guides, "guides file")
box_line = re.compile(r"\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s*$")
boxes = {}
nets = 0
net = None
state = "name"
for number, line in enumerate(guide_text.splitlines(), 1):
    match = box_line.match(line) if state == "boxes" else None
    if match:
        if match.group(5) not in layer_rules:
            fail(f"{guides} line {number}: net {net} has a box on unknown layer {match.group(5)}")
        xl, yl, xh, yh = map(int, match.group(1, 2, 3, 4))
        if not (die[0] <= xl < xh <= die[2] and die[1] <= yl < yh <= die[3]):
            fail(f"{guides} line {number}: box of net {net} is empty or outside the die: {line.strip()}")
        boxes.setdefault(match.group(5), []).append((xl, yl, xh, yh))
        continue
    fields = line.split()
    if state == "name" and len(fields) == 1 and fields[0] not in "()":
        net = fields[0]
        nets += 1
        state = "open"
    elif state == "open" and fields == ["("]:
        state = "boxes"
    elif state == "boxes" and fields == [")"]:
        state = "name"
    else:
        fail(f"{guides} line {number}: unparsed line: {line.strip()[:80]}")
if state != "name":
    fail(f"{guides} ends inside the guides of net {net}")
if not any(boxes.get(layer) for layer in ROUTING_LAYERS):
    fail(f"{guides} holds no box on {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]}")

# The guides are whole gcells from the die's corner, and the last row and column take the remainder.
steps = {}
for axis, low, high in ((0, die[0], die[2]), (1, die[1], die[3])):
    edges = {value - low for layer_boxes in boxes.values() for box in layer_boxes
             for value in (box[axis], box[axis + 2]) if value != high}
    steps[axis] = math.gcd(*edges)
    if steps[axis] < units // 10:
        fail(f"{guides} is not on a gcell grid: its {'xy'[axis]} edges share a step of {steps[axis]} units")
gcell_x, gcell_y = steps[0], steps[1]
columns = (die[2] - die[0]) // gcell_x
rows = (die[3] - die[1]) // gcell_y


def gcell_range(low, high, origin, step, number):
    return min((low - origin) // step, number - 1), min(-(-(high - origin) // step), number)


# Capacity is counted for each gcell and for each boundary between gcells along the layer: the tracks
# there, less those that a memory obstruction, a routing blockage or a power wire takes, less the layer
# adjustment, rounded down. A rectangle takes a track where it covers a wire of the layer's width on it, and
# in a gcell only the share of the track that it covers, so a memory edge inside a gcell leaves the
# boundary before it free for the wires to the memory pins.
capacity = {}
boundary_capacity = {}
for layer in ROUTING_LAYERS:
    horizontal = layer_rules[layer]["direction"] == "HORIZONTAL"
    along_origin, along_step, along_count = (die[0], gcell_x, columns) if horizontal else (die[1], gcell_y, rows)
    across_origin, across_step, across_count = (die[1], gcell_y, rows) if horizontal else (die[0], gcell_x, columns)
    along_end = die[2] if horizontal else die[3]
    positions = tracks[layer]
    covered = numpy.zeros((len(positions), along_count))
    cut = numpy.zeros((len(positions), along_count - 1), dtype=bool)
    half_width = round(layer_rules[layer]["width"] * units / 2)
    for xl, yl, xh, yh in obstructions[layer]:
        along_low, along_high, across_low, across_high = (xl, xh, yl, yh) if horizontal else (yl, yh, xl, xh)
        first = numpy.searchsorted(positions, across_low + half_width, side="left")
        last = numpy.searchsorted(positions, across_high - half_width, side="right")
        if first >= last or along_high <= along_origin or along_low >= along_end:
            continue
        low, high = gcell_range(max(along_low, along_origin), min(along_high, along_end), along_origin, along_step,
                                along_count)
        starts = along_origin + numpy.arange(low, high) * along_step
        ends = numpy.where(numpy.arange(low, high) < along_count - 1, starts + along_step, along_end)
        share = (numpy.minimum(ends, along_high) - numpy.maximum(starts, along_low)) / (ends - starts)
        covered[first:last, low:high] = numpy.maximum(covered[first:last, low:high], share)
        crossed = numpy.arange(low, high)[(starts > along_low) & (numpy.arange(low, high) > 0)] - 1
        cut[first:last, crossed] = True

    track_gcell = numpy.minimum((positions - across_origin) // across_step, across_count - 1)
    keep = 1 - adjustments.get(layer, 0.0)
    free = numpy.zeros((across_count, along_count))
    numpy.add.at(free, track_gcell, 1 - covered)
    free_boundary = numpy.zeros((across_count, along_count - 1))
    numpy.add.at(free_boundary, track_gcell, ~cut)
    usable = numpy.floor(free * keep + 1e-6).astype(numpy.int32)
    usable_boundary = numpy.floor(free_boundary * keep + 1e-6).astype(numpy.int32)
    capacity[layer] = usable if horizontal else usable.T
    boundary_capacity[layer] = usable_boundary if horizontal else usable_boundary.T

# Demand is counted either on gcells, where every box adds one track to each gcell that it covers, or on the
# boundaries between gcells as the router counts it, where a box adds one track to each boundary that it
# crosses along the layer and a gcell takes the fuller of its two boundaries.
box_demand = {}
boundary_demand = {}
gcell_demand = {}
gcell_capacity = {}
for layer in ROUTING_LAYERS:
    horizontal = layer_rules[layer]["direction"] == "HORIZONTAL"
    box_demand[layer] = numpy.zeros((rows, columns), dtype=numpy.int32)
    crossings = numpy.zeros((rows, columns - 1) if horizontal else (rows - 1, columns), dtype=numpy.int32)
    for xl, yl, xh, yh in boxes.get(layer, []):
        column_low, column_high = gcell_range(xl, xh, die[0], gcell_x, columns)
        row_low, row_high = gcell_range(yl, yh, die[1], gcell_y, rows)
        box_demand[layer][row_low:row_high, column_low:column_high] += 1
        if horizontal:
            crossings[row_low:row_high, column_low:column_high - 1] += 1
        else:
            crossings[row_low:row_high - 1, column_low:column_high] += 1
    boundary_demand[layer] = crossings
    if count == "gcells":
        gcell_demand[layer] = box_demand[layer]
        gcell_capacity[layer] = capacity[layer]
        continue
    sides = []
    for before in (True, False):
        padding = ((0, 0), (1, 0) if before else (0, 1)) if horizontal else ((1, 0) if before else (0, 1), (0, 0))
        sides.append((numpy.pad(crossings, padding), numpy.pad(boundary_capacity[layer], padding)))
    with numpy.errstate(divide="ignore", invalid="ignore"):
        ratios = [numpy.nan_to_num(demand / cap, nan=-1.0, posinf=numpy.inf) for demand, cap in sides]
    fuller = ratios[0] >= ratios[1]
    gcell_demand[layer] = numpy.where(fuller, sides[0][0], sides[1][0])
    gcell_capacity[layer] = numpy.where(fuller, sides[0][1], sides[1][1])

# usage per gcell: no value where a layer has neither capacity nor demand
usage = {}
with numpy.errstate(divide="ignore", invalid="ignore"):
    for layer in ROUTING_LAYERS:
        ratio = gcell_demand[layer] / gcell_capacity[layer]
        ratio[(gcell_capacity[layer] == 0) & (gcell_demand[layer] == 0)] = numpy.nan
        usage[layer] = ratio
stack = numpy.stack([usage[layer] for layer in ROUTING_LAYERS])
has_value = ~numpy.all(numpy.isnan(stack), axis=0)
worst = numpy.full((rows, columns), numpy.nan)
worst[has_value] = numpy.nanmax(stack[:, has_value], axis=0)
worst_layer = numpy.argmax(numpy.where(numpy.isnan(stack), -1, stack), axis=0)

# router's own table: the last final congestion report in the log
router = {}
table = None
for line in read_text(route_log, "route log").splitlines():
    if "GRT-0096] Final congestion report" in line:
        table = {}
    elif table is not None:
        match = re.match(r"(\S+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$", line.strip())
        if match:
            table[match.group(1)] = tuple(int(value) for value in match.group(2, 3))
            if match.group(1) == "Total":
                router = table
                table = None
        elif line.strip() and not re.match(r"Layer\s+Resource|-+$", line.strip()):
            fail(f"unparsed line in the congestion table of {route_log}: {line.strip()}")
missing = [layer for layer in ROUTING_LAYERS if layer not in router]
if missing:
    fail(f"{route_log} has no complete final congestion report with rows for {' '.join(missing)}")

# summary
def percent(value):
    return "inf" if math.isinf(value) else f"{100 * value:.0f}%"


def difference(estimate, reference):
    return f"{100 * (estimate - reference) / reference:+.0f}%" if reference else "n/a"


def location(row, column):
    return f"({(die[0] + column * gcell_x) / units:.3f}, {(die[1] + row * gcell_y) / units:.3f}) um"


if count == "gcells":
    rule = ["Every guide box adds one track of demand to each gcell that it covers, so a via stack counts as",
            "a wire on every layer that it passes."]
    map_capacity = {layer: int(capacity[layer].sum()) for layer in ROUTING_LAYERS}
    map_demand = {layer: int(box_demand[layer].sum()) for layer in ROUTING_LAYERS}
else:
    rule = ["Every guide box adds one track of demand to each gcell boundary that it crosses along its layer,",
            "as the router counts, and a gcell shows the fuller of its two boundaries."]
    map_capacity = {layer: int(boundary_capacity[layer].sum()) for layer in ROUTING_LAYERS}
    map_demand = {layer: int(boundary_demand[layer].sum()) for layer in ROUTING_LAYERS}
lines = [
    f"Routing congestion of frx from the global route guides in {guides}",
    "Written by flow/scripts/congestion_map.py.",
    "",
    "This is an estimate from the guides and not the router's own figure.",
    *rule,
    "Capacity counts the tracks of the database in each gcell, less the parts taken by memory obstructions,",
    "routing blockages (the reserved M7 tracks) and power wires, less the layer adjustment, rounded down.",
    "",
    f"gcells {gcell_x / units:.3f} by {gcell_y / units:.3f} um, {columns} by {rows} over a die of "
    f"{(die[2] - die[0]) / units:.3f} by {(die[3] - die[1]) / units:.3f} um",
    f"{nets} nets, {sum(len(boxes.get(layer, [])) for layer in ROUTING_LAYERS)} boxes on M2 to M7, "
    f"{sum(len(value) for layer, value in boxes.items() if layer not in ROUTING_LAYERS)} boxes on other layers ignored",
    f"{len(memories)} memories, {blocked_rectangles} routing blockages, {grid_wires} power wire segments",
    "",
    f"{'layer':6} {'dir':4} {'adjust':>6} {'capacity':>9} {'demand':>9} {'mean':>6} {'max':>6} "
    f"{'>80%':>6} {'>100%':>6}",
]
for layer in ROUTING_LAYERS:
    ratio = usage[layer]
    valid = ratio[~numpy.isnan(ratio)]
    finite = valid[numpy.isfinite(valid)]
    lines.append(
        f"{layer:6} {layer_rules[layer]['direction'][0]:4} {adjustments.get(layer, 0.0):6.2f} "
        f"{map_capacity[layer]:9d} {map_demand[layer]:9d} "
        f"{percent(float(finite.mean())) if finite.size else 'n/a':>6} "
        f"{percent(float(valid.max())) if valid.size else 'n/a':>6} "
        f"{int((valid > 0.8).sum()):6d} {int((valid > 1.0).sum()):6d}")
lines.append(f"{'worst':6} {'':4} {'':6} {'':9} {'':9} {percent(float(numpy.mean(worst[numpy.isfinite(worst)]))):>6} "
             f"{percent(float(numpy.nanmax(worst))):>6} {int((worst > 0.8).sum()):6d} {int((worst > 1.0).sum()):6d}")
lines += ["", f"gcells over 80% on their worst layer: {int((worst > 0.8).sum())}",
          f"gcells over 100% on their worst layer: {int((worst > 1.0).sum())}"]

order = numpy.argsort(numpy.where(numpy.isnan(worst), -1, worst), axis=None, kind="stable")[::-1][:10]
lines += ["", "fullest gcells (lower left corner, worst layer, demand over capacity)"]
for flat in order:
    row, column = divmod(int(flat), columns)
    layer = ROUTING_LAYERS[worst_layer[row, column]]
    lines.append(f"  {location(row, column)} {layer} {gcell_demand[layer][row, column]} / "
                 f"{gcell_capacity[layer][row, column]} {percent(float(worst[row, column]))}")

lines += ["", f"against the router's last final congestion report in {route_log}",
          f"{'layer':6} {'capacity':>9} {'router':>9} {'diff':>6} {'demand':>9} {'router':>9} {'diff':>6} "
          f"{'gcells':>9} {'bounds':>9}"]
comparison = {layer: numpy.array([map_capacity[layer], router[layer][0], map_demand[layer], router[layer][1],
                                  int(box_demand[layer].sum()), int(boundary_demand[layer].sum())])
              for layer in ROUTING_LAYERS}
comparison["total"] = sum(comparison.values())
for name, values in comparison.items():
    lines.append(f"{name:6} {values[0]:9d} {values[1]:9d} {difference(values[0], values[1]):>6} "
                 f"{values[2]:9d} {values[3]:9d} {difference(values[2], values[3]):>6} "
                 f"{values[4]:9d} {values[5]:9d}")
lines += ["The gcells and bounds columns give the demand under each count. The router counts on the boundaries",
          "and rounds the tracks of a gcell down to whole pitches. Its table is the last one in the log, which can",
          "belong to an earlier global route of the stage than the guides."]

summary = os.path.splitext(image)[0] + ".txt"
with open(summary, "w") as target:
    target.write("\n".join(lines) + "\n")
print("\n".join(lines))

# picture
bands = [(0.0, 0.1, 0x2040c0, "0-10%"), (0.1, 0.2, 0x2070b0, "10-20%"), (0.2, 0.3, 0x20a0a0, "20-30%"),
         (0.3, 0.4, 0x30b070, "30-40%"), (0.4, 0.5, 0x40c040, "40-50%"), (0.5, 0.8, 0xf0e030, "50-80%"),
         (0.8, 1.0, 0xf09020, "80-100%"), (1.0, math.inf, 0xd02020, "over 100%")]
layout = pya.Layout()
layout.dbu = 1 / units
top = layout.create_cell("frx")
band_layers = [layout.layer(index + 1, 0) for index in range(len(bands))]
empty_layer = layout.layer(50, 0)
outline_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)

for row in range(rows):
    y_low = die[1] + row * gcell_y
    y_high = die[3] if row == rows - 1 else y_low + gcell_y
    for column in range(columns):
        x_low = die[0] + column * gcell_x
        x_high = die[2] if column == columns - 1 else x_low + gcell_x
        value = worst[row, column]
        box = pya.Box(x_low, y_low, x_high, y_high)
        if math.isnan(value):
            top.shapes(empty_layer).insert(box)
            continue
        band = next(index for index, (low, high, *_) in enumerate(bands) if value <= high)
        top.shapes(band_layers[band]).insert(box)
top.shapes(outline_layer).insert(pya.Box(*die))
for memory in memories:
    top.shapes(outline_layer).insert(memory)

# legend and title
generator = pya.TextGenerator.default_generator()
text_height = (die[3] - die[1]) / 30
magnification = text_height / generator.text("0", layout.dbu, 1).bbox().height()
legend_x = die[2] + (die[3] - die[1]) // 20
swatch = round(text_height * 1.4)
for index, (low, high, colour, label) in enumerate(reversed(bands)):
    y = die[3] - (index + 1) * round(swatch * 1.5)
    top.shapes(band_layers[len(bands) - 1 - index]).insert(pya.Box(legend_x, y, legend_x + swatch, y + swatch))
    text = generator.text(label, layout.dbu, magnification)
    top.shapes(text_layer).insert(text.moved(legend_x + round(swatch * 1.4), y + round((swatch - text_height) / 2)))
title = generator.text(f"worst layer usage, M2 to M7, from guides, counted on {count}", layout.dbu, magnification)
top.shapes(text_layer).insert(title.moved(die[0], die[3] + round(text_height * 0.8)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for index, (low, high, colour, label) in enumerate(bands):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
for source, fill, frame, pattern in (("50/0", 0xd0d0d0, 0xd0d0d0, 0), ("100/0", 0x000000, 0x000000, 1),
                                     ("101/0", 0x000000, 0x000000, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 2 if source == "100/0" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame = top.bbox().enlarged(round(text_height), round(text_height))
view.zoom_box(pya.DBox(frame.left * layout.dbu, frame.bottom * layout.dbu, frame.right * layout.dbu, frame.top * layout.dbu))
width = 900
view.save_image(image, width, round(width * frame.height() / frame.width()))
print(f"congestion_map: wrote {image} and {summary}")
