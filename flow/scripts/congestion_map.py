# CONGESTION MAP, PART 2
# klayout -zz -r congestion_map.py -rd dump=FILE -rd image=PNG
import sys
import pya


def fail(message):
    sys.stderr.write("congestion_map: %s: %s\n" % (dump, message))
    sys.exit(1)


# READ THE DUMP
header = {}
layers = []
macros = []
gcells = []
try:
    with open(dump) as stream:
        lines = stream.read().splitlines()
except (OSError, UnicodeDecodeError) as error:
    fail("cannot read (%s)" % error)
if not lines:
    fail("empty")
for number, line in enumerate(lines, 1):
    fields = line.split()
    try:
        if not fields:
            continue
        elif fields[0] == "database" and len(fields) == 2:
            header["database"] = fields[1]
        elif fields[0] == "die" and len(fields) == 5:
            header["die"] = [int(value) for value in fields[1:]]
        elif fields[0] == "layer" and len(fields) == 3 and fields[2] in ("horizontal", "vertical"):
            layers.append((fields[1], fields[2]))
        elif fields[0] in ("columns", "rows") and len(fields) > 1:
            header[fields[0]] = [int(value) for value in fields[1:]]
        elif fields[0] == "macro" and len(fields) == 5:
            macros.append([int(value) for value in fields[1:]])
        elif fields[0] == "gcell" and layers and len(fields) == 3 + 3 * len(layers):
            gcells.append((int(fields[1]), int(fields[2]), [float(value) for value in fields[3:]]))
        else:
            raise ValueError
    except ValueError:
        fail("line %d not understood: %s" % (number, line[:80]))
for key in ("database", "die", "columns", "rows"):
    if key not in header:
        fail("no %s line" % key)
if not layers:
    fail("no layer lines")
columns, rows = header["columns"], header["rows"]
if len(gcells) != len(columns) * len(rows):
    fail("%d GCells where the grid has %d" % (len(gcells), len(columns) * len(rows)))

# USAGE PER GCELL
# Wire demand over free tracks, each summed over the layers of one direction.
# The worse direction colours the GCell. Blocked tracks count in neither.
scores = {}
demand_total = [0.0] * len(layers)
free_total = [0.0] * len(layers)
for column, row, values in gcells:
    demand = {"horizontal": 0.0, "vertical": 0.0}
    free = {"horizontal": 0.0, "vertical": 0.0}
    for index, (name, direction) in enumerate(layers):
        capacity, usage, blocked = values[3 * index:3 * index + 3]
        # Macro pin access can leave a routed GCell with fewer blocked tracks
        # than the empty route gave it, so the difference is kept at zero or more.
        layer_demand = max(usage - blocked, 0.0)
        layer_free = max(capacity - blocked, 0.0)
        demand[direction] += layer_demand
        free[direction] += layer_free
        demand_total[index] += layer_demand
        free_total[index] += layer_free
    ratios = []
    for direction in demand:
        if free[direction] > 0:
            ratios.append(demand[direction] / free[direction])
        elif demand[direction] > 0:
            ratios.append(float("inf"))
    scores[(column, row)] = max(ratios) if ratios else None

if sum(demand_total) == 0:
    fail("no wire demand on any layer, so no net was routed")
drawn = [score for score in scores.values() if score is not None]
if not drawn:
    fail("no GCell has a free track")
finite = [score for score in drawn if score != float("inf")]
overflow = sum(1 for score in drawn if score > 1.0)
maximum = max(drawn)
mean = sum(finite) / len(finite) if finite else float("inf")
for index, (name, direction) in enumerate(layers):
    print("congestion_map: %s demand %.0f of %.0f free tracks" % (name, demand_total[index], free_total[index]))
print("congestion_map: %s, %d GCells, max %.1f%%, mean %.1f%%, %d over 100%%" %
      (header["database"], len(drawn), 100 * maximum, 100 * mean, overflow))

# SHAPES
bins = ["#2c3e94", "#2f6fbf", "#3aa0c8", "#4cbfa0", "#7fcf6a",
        "#c2d94a", "#f2d03a", "#f59a2a", "#e8552a", "#b8142a"]
styles = bins + ["#ff00ff", "#a0a0a0", "#000000", "#000000", "#000000"]
overflow_layer, blocked_layer, macro_layer, die_layer, text_layer = range(len(bins), len(styles))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layer_index = [layout.layer(index, 0) for index in range(len(styles))]
regions = [pya.Region() for _ in styles]
x0, y0, x1, y1 = header["die"]
for (column, row), score in scores.items():
    right = columns[column + 1] if column + 1 < len(columns) else x1
    top_edge = rows[row + 1] if row + 1 < len(rows) else y1
    box = pya.Box(columns[column], rows[row], right, top_edge)
    if score is None:
        regions[blocked_layer].insert(box)
    elif score > 1.0:
        regions[overflow_layer].insert(box)
    else:
        regions[min(int(score * len(bins)), len(bins) - 1)].insert(box)
for region, index in zip(regions, layer_index):
    top.shapes(index).insert(region.merged())


def outline(box, width, layer):
    points = [pya.Point(box.left, box.bottom), pya.Point(box.right, box.bottom),
              pya.Point(box.right, box.top), pya.Point(box.left, box.top), pya.Point(box.left, box.bottom)]
    top.shapes(layer_index[layer]).insert(pya.Path(points, width))


for macro in macros:
    outline(pya.Box(*macro), 600, macro_layer)
outline(pya.Box(x0, y0, x1, y1), 400, die_layer)

# LEGEND
# Swatches and text go below the die. Sizes are in database units, and the
# font cell is 0.6 by 0.8 um before magnification.
font = pya.TextGenerator.default_generator()


def label(text, x, y, centered=False):
    region = font.text(text, 0.001, 4.5)
    if centered:
        x -= region.bbox().width() // 2
    top.shapes(layer_index[text_layer]).insert(region.moved(int(x), int(y)))


def swatch(layer, x, y):
    top.shapes(layer_index[layer]).insert(pya.Box(x, y, x + 12000, y + 3000))


for index in range(len(bins)):
    swatch(index, x0 + 12000 * index, y0 - 9000)
for index in range(0, len(bins) + 1, 2):
    label("%d%%" % (100 * index // len(bins)), x0 + 12000 * index, y0 - 14500, centered=True)
swatch(overflow_layer, x0 + 132000, y0 - 9000)
label("over 100%", x0 + 146000, y0 - 9000)
swatch(blocked_layer, x0 + 132000, y0 - 16000)
label("no free track", x0 + 146000, y0 - 16000)
text_x = x0 + 196000
label("%s: routing usage of each GCell" % header["database"], text_x, y0 - 7500)
label("wire demand over free tracks, M2-M7 summed", text_x, y0 - 12500)
label("per direction, worse of H and V, macros outlined", text_x, y0 - 17500)
label("max %.0f%%, mean %.0f%%, %d GCells over 100%%" % (100 * maximum, 100 * mean, overflow), text_x, y0 - 22500)

# IMAGE
view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "congestion"
for index, color in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % index
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1200, 330)
