"""Clock tree picture by level."""

# Run as: klayout -zz -r scripts/clock_tree_png.py -rd tree=TSV -rd outline=TSV -rd png=PNG -rd title=TEXT
import colorsys
import os

import pya

width = 1300
height = 800
legend_width = 900.0
row_pitch = 58.0
buffer_size = 8.0
marker_size = 18.0
gate_size = 28.0
TREE_COLUMNS = ["level", "kind", "instance", "master", "x_um", "y_um", "driver_x_um", "driver_y_um"]
OUTLINE_COLUMNS = ["kind", "name", "x_min_um", "y_min_um", "x_max_um", "y_max_um"]
DRIVERS = ("buffer", "pad", "gate")
LEAVES = ("register", "sram", "other")
GREY = "#a0a0a0"


def fail(reason):
    # klayout -zz ends with exit code 0 after sys.exit, so the script raises instead.
    raise RuntimeError(f"clock-tree-picture: FAIL ({reason})")


def read_table(path, columns):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path} does not begin with the header {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"unparsed line {number} of {path}: {line!r}")
        rows.append(dict(zip(columns, fields)))
    return rows


def number(row, column, path):
    try:
        return float(row[column])
    except ValueError:
        fail(f"{column} of {row.get('instance', row.get('name'))} in {path} is not a number: {row[column]!r}")


def level_colour(level, levels):
    # Run the hue from blue to red, darkening the greens and yellows that fade on white.
    hue = 0.70 * (1.0 - level / max(levels - 1, 1))
    value = 0.70 if 0.10 < hue < 0.45 else 0.90
    red, green, blue = colorsys.hsv_to_rgb(hue, 1.0, value)
    return (int(red * 255) << 16) | (int(green * 255) << 8) | int(blue * 255)


# Read the tree and the outline
tree_rows = read_table(tree, TREE_COLUMNS)
outline_rows = read_table(outline, OUTLINE_COLUMNS)
print(f"clock-tree-picture: read {len(tree_rows)} tree rows from {tree}")

# Sort the pins by level
# A driving cell takes the level of the net it drives, one below the net at its input.
ports = [row for row in tree_rows if row["kind"] == "port"]
if len(ports) != 1:
    fail(f"{tree} names {len(ports)} clock ports, expected 1")
port = ports[0]
sinks = []
for row in tree_rows:
    # Antenna diodes that routing put on clock nets are no part of the tree and are not drawn
    if row["kind"] in ("port", "diode"):
        continue
    if row["kind"] not in DRIVERS + LEAVES:
        fail(f"unknown kind {row['kind']!r} of {row['instance']} in {tree}")
    if not row["level"].isdigit():
        fail(f"level of {row['instance']} in {tree} is not a number: {row['level']!r}")
    sinks.append((int(row["level"]), row["kind"],
                  [number(row, column, tree) for column in ("x_um", "y_um", "driver_x_um", "driver_y_um")]))
levels = 1 + max((level + 1 if kind in DRIVERS else level for level, kind, _ in sinks), default=-1)
counts = [{kind: 0 for kind in DRIVERS} for _ in range(levels)]
for level, kind, _ in sinks:
    if kind in DRIVERS:
        counts[level + 1][kind] += 1
leaves = sum(1 for _, kind, _ in sinks if kind in LEAVES)
buffers = sum(count["buffer"] for count in counts)
if buffers == 0 or leaves == 0:
    fail(f"the tree in {tree} has {buffers} buffers and {leaves} registers or SRAMs")
print(f"clock-tree-picture: {levels} net levels, {buffers} buffers, {leaves} registers and SRAMs")

# Set up one layer for each level's tree wires, leaf wires and buffers
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("clock_tree")
micron = 1000
tree_layers = [picture.layer(1000 + level, 0) for level in range(levels)]
leaf_layers = [picture.layer(2000 + level, 0) for level in range(levels)]
buffer_layers = [picture.layer(3000 + level, 0) for level in range(levels)]
outline_layer = picture.layer(1, 0)
gate_layer = picture.layer(2, 0)
pad_layer = picture.layer(3, 0)
port_layer = picture.layer(4, 0)
text_layer = picture.layer(5, 0)


def point(x, y):
    return pya.Point(int(round(x * micron)), int(round(y * micron)))


def square(x, y, size):
    half = size / 2.0
    return pya.Box(point(x - half, y - half), point(x + half, y + half))


def diamond(x, y, size):
    half = size / 2.0
    return pya.Polygon([point(x - half, y), point(x, y + half), point(x + half, y), point(x, y - half)])


def write_text(text, x, y):
    label = pya.Text(text, pya.Trans(point(x, y)))
    label.valign = pya.Text.VAlignCenter
    canvas.shapes(text_layer).insert(label)


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


# Draw each pin as a line from its net's driver
for level, kind, (x, y, driver_x, driver_y) in sinks:
    layer = tree_layers[level] if kind in DRIVERS else leaf_layers[level]
    canvas.shapes(layer).insert(pya.Edge(point(driver_x, driver_y), point(x, y)))

# Mark the buffers, gates and pads
for level, kind, (x, y, _, _) in sinks:
    if kind == "buffer":
        canvas.shapes(buffer_layers[level + 1]).insert(square(x, y, buffer_size))
    elif kind == "gate":
        canvas.shapes(gate_layer).insert(square(x, y, gate_size))
    elif kind == "pad":
        canvas.shapes(pad_layer).insert(diamond(x, y, marker_size))
port_x = number(port, "x_um", tree)
port_y = number(port, "y_um", tree)
canvas.shapes(port_layer).insert(pya.Polygon([point(port_x - 25, port_y - 10), point(port_x + 25, port_y - 10),
                                             point(port_x, port_y + 35)]))

# Outline the die, the keep-out and the SRAMs
die = None
for row in outline_rows:
    box = pya.Box(point(number(row, "x_min_um", outline), number(row, "y_min_um", outline)),
                  point(number(row, "x_max_um", outline), number(row, "y_max_um", outline)))
    canvas.shapes(outline_layer).insert(box)
    if row["kind"] == "die":
        die = box
    elif row["kind"] == "keep-out":
        write_text("keep-out", box.left / micron + 12, box.center().y / micron)
    elif row["kind"] != "sram":
        fail(f"unknown kind {row['kind']!r} in {outline}")
if die is None:
    fail(f"{outline} gives no die")
die_left = die.left / micron
die_right = die.right / micron
die_top = die.top / micron
die_bottom = die.bottom / micron

# Write the legend east of the die
left = die_right + 60
y = die_top - 10
write_text(title, die_left, die_top + 45)
write_text(f"Net level from {port['instance']}", left, y)
y -= row_pitch * 0.7
write_text("(a cell has the level it drives)", left, y)
for level in range(levels):
    y -= row_pitch
    canvas.shapes(buffer_layers[level]).insert(pya.Box(point(left, y - 15), point(left + 60, y + 15)))
    count = counts[level]
    if level == 0:
        text = f"{level:2d}  port {port['instance']}"
    else:
        text = f"{level:2d}  " + plural(count["buffer"], "buffer")
        if count["gate"]:
            text += ", " + plural(count["gate"], "gate")
        if count["pad"]:
            text += ", " + plural(count["pad"], "pad")
    write_text(text, left + 90, y)
y -= row_pitch * 1.5
canvas.shapes(gate_layer).insert(square(left + 30, y, gate_size))
write_text(f"clock gate ({sum(count['gate'] for count in counts)})", left + 90, y)
y -= row_pitch
canvas.shapes(pad_layer).insert(diamond(left + 30, y, marker_size * 1.5))
write_text(f"padding cell clkpad_*, eco_clkpad_* ({sum(count['pad'] for count in counts)})", left + 90, y)
y -= row_pitch
write_text(f"thin lines: {leaves} registers, SRAMs", left, y)
y -= row_pitch
write_text("grey: die, keep-out, SRAMs", left, y)

# Set up the view
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()


def add_layer(layer_index, colour, width_px, fill, frame=None):
    properties = pya.LayerPropertiesNode()
    info = picture.get_info(layer_index)
    properties.source_layer = info.layer
    properties.source_datatype = info.datatype
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = 0 if fill else 1
    properties.width = width_px
    view.insert_layer(view.end_layers(), properties)


# Stack the layers from the bottom up
# A layer later in the list is drawn over the earlier ones, so leaf lines go first and markers last.
add_layer(outline_layer, int(GREY.lstrip("#"), 16), 1, False)
for level in range(levels):
    add_layer(leaf_layers[level], level_colour(level, levels), 1, True)
for level in range(levels):
    add_layer(tree_layers[level], level_colour(level, levels), 2, True)
for level in range(levels):
    add_layer(buffer_layers[level], level_colour(level, levels), 1, True)
add_layer(gate_layer, 0xffffff, 2, True, 0x000000)
add_layer(pad_layer, 0x000000, 1, True)
add_layer(port_layer, 0x000000, 1, True)
add_layer(text_layer, 0x000000, 0, True)

# Draw the die and the legend
# Texts have no extent, so the view is set to a box that holds the legend and the title.
margin = 20.0
view_left = die_left - margin
view_right = die_right + legend_width
view_top = die_top + 100
view_bottom = min(view_top - (view_right - view_left) * height / width, y - row_pitch)
view.zoom_box(pya.DBox(view_left, view_bottom, view_right, view_top))
view.save_image(png, width, height)
print(f"clock-tree-picture: wrote {png}")
