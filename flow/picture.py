import collections
import os
import re

import klayout.db as db
import klayout.lay as lay
import numpy

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram7_64x256.lef",
    "lef/fakeram_256x64.lef",
]
def_path = os.environ["PICTURE_DEF"]
picture = os.environ["PICTURE_PNG"]
width = int(os.environ["PICTURE_WIDTH"])
routed = os.environ.get("PICTURE_STYLE", "placed") == "routed"

# COLOURS
unit_colours = {
    "u_ingress": 0x4E79A7,
    "u_crc32c": 0xF28E2B,
    "u_order": 0x59A14F,
    "u_records": 0xE15759,
    "u_ackpath": 0xB07AA1,
    "u_pbuf": 0x76B7B2,
    "u_fbuf": 0xEDC948,
    "u_apb": 0x9C755F,
    "u_regs": 0xFF9DA7,
    "u_reset_ctrl": 0x17BECF,
}
spare_colours = [0x8CD17D, 0xD37295, 0x499894, 0xB6992D]
buffer_colour = 0xB0B0B0
signal_colours = {
    "M2": 0x8FA8C8,
    "M3": 0xC8A08F,
    "M4": 0x1F5FBF,
    "M5": 0xD35400,
    "M6": 0x1E8449,
    "M7": 0x8E44AD,
}
signal_opacity = {"M2": 0.35, "M3": 0.35, "M4": 0.6, "M5": 0.6, "M6": 0.6, "M7": 0.6}
power_colour = 0x808080
power_layers = ("M8", "M9")
power_opacity = 0.15
macro_colour = 0x202020
text_colour = 0x202020
die_colour = 0x606060

# CELL SIZES
sizes = {}
for name in lef_files:
    macro = None
    with open(os.path.join(platform, name)) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))


# DEF STATEMENTS
def statements(path, section):
    inside = False
    text = []
    with open(path) as design:
        for line in design:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            text.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(text)
                text = []


with open(def_path) as design:
    for line in design:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu_per_micron = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = db.DBox(*[value / dbu_per_micron for value in numbers[:4]])
            break

placement = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
physical = re.compile(r"(FILLER|TAP|PHY_EDGE|DECAP)")
anonymous = re.compile(r"(_\d+_$|clockgate\$|remap\d+$)")
unit_name = re.compile(r"(u_[A-Za-z0-9_]+)\.")

cells = {}
macros = {}
for statement in statements(def_path, "COMPONENTS"):
    words = statement.split()
    name, master = words[1], words[2]
    found = placement.search(statement)
    if not found or physical.match(name):
        continue
    x, y = int(found.group(1)) / dbu_per_micron, int(found.group(2)) / dbu_per_micron
    cell_width, cell_height = sizes[master]
    if found.group(3) in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    box = db.DBox(x, y, x + cell_width, y + cell_height)
    if master.startswith("fakeram"):
        macros[name] = box
    else:
        cells[name] = box

# PICTURE LAYOUT
layout = db.Layout()
layout.dbu = 1.0 / dbu_per_micron
top = layout.create_cell("picture")
layers = []


def add_layer(colour, dither=0, frame=None):
    layers.append((len(layers) + 1000, colour, dither, colour if frame is None else frame))
    return layout.layer(layers[-1][0], 0)


entries = []

# UNIT OF EACH CELL
# Synthesis flattens the hierarchy and keeps it only in register names, so an unnamed gate takes
# the unit of the nearest named cells through the netlist. Nets of more than 32 pins are skipped,
# because clocks, resets and enables would otherwise carry one unit over the whole block.
if not routed:
    units = {}
    for name in cells:
        named = unit_name.match(name)
        if named:
            units[name] = named.group(1)
        elif not anonymous.search(name):
            units[name] = None

    neighbours = collections.defaultdict(list)
    connection = re.compile(r"\( (\S+) \S+ \)")
    for statement in statements(def_path, "NETS"):
        members = [name for name in connection.findall(statement.split(" + ")[0]) if name in cells]
        if len(members) > 32:
            continue
        for name in members:
            neighbours[name].extend(member for member in members if member != name)

    front = [name for name, unit in units.items() if unit]
    while front:
        votes = collections.defaultdict(collections.Counter)
        for name in front:
            for neighbour in neighbours[name]:
                if neighbour not in units:
                    votes[neighbour][units[name]] += 1
        front = []
        for name, count in sorted(votes.items()):
            units[name] = sorted(count.items(), key=lambda item: (-item[1], item[0]))[0][0]
            front.append(name)

    found_units = sorted({unit for unit in units.values() if unit})
    for unit in found_units:
        if unit not in unit_colours:
            unit_colours[unit] = spare_colours[len(unit_colours) % len(spare_colours)]
    shown_units = [unit for unit in unit_colours if unit in found_units]

    # Buffers go first, so that a unit's cells are drawn over them.
    buffer_layer = add_layer(buffer_colour)
    unit_layers = {unit: add_layer(unit_colours[unit]) for unit in shown_units}
    for name, box in sorted(cells.items()):
        unit = units.get(name)
        top.shapes(unit_layers[unit] if unit in unit_layers else buffer_layer).insert(box)

    entries = [(unit, unit_colours[unit]) for unit in shown_units]
    entries.append(("buffers, clock", buffer_colour))
    print(f"{len(cells)} cells, {sum(1 for unit in units.values() if unit)} of them in units")

# ROUTING
# Wires are far thinner than a pixel, so each layer is drawn from its share of metal in each
# pixel, blended over the layers below it. Special routing is read onto a datatype of its own, and
# only the top cell's shapes are counted, so that the stacked vias of the power grid stay out.
if routed:
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform, name) for name in lef_files]
    config.produce_cell_outlines = False
    config.special_routing_suffix = ".SPNET"
    config.special_routing_datatype = 5
    wires = db.Layout()
    wires.read(def_path, options)
    wire_top = wires.top_cell()
    layer_indexes = {wires.get_info(index).name: index for index in wires.layer_indexes()}

    pixel = die.width() / (2 * width)
    columns = int(die.width() / pixel) + 1
    rows = int(die.height() / pixel) + 1

    def coverage(index):
        boxes = []
        for shape in wire_top.shapes(index).each():
            box = shape.dbbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
        boxes = numpy.array(boxes)
        if len(boxes) == 0:
            return numpy.zeros((rows, columns))
        first_column = numpy.floor((boxes[:, 0] - die.left) / pixel).astype(int)
        first_row = numpy.floor((boxes[:, 1] - die.bottom) / pixel).astype(int)
        end_column = numpy.maximum(numpy.ceil((boxes[:, 2] - die.left) / pixel).astype(int), first_column + 1)
        end_row = numpy.maximum(numpy.ceil((boxes[:, 3] - die.bottom) / pixel).astype(int), first_row + 1)
        first_column, end_column = numpy.clip(first_column, 0, columns), numpy.clip(end_column, 0, columns)
        first_row, end_row = numpy.clip(first_row, 0, rows), numpy.clip(end_row, 0, rows)
        spread = (boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1])
        spread /= numpy.maximum((end_column - first_column) * (end_row - first_row), 1) * pixel * pixel
        steps = numpy.zeros((rows + 1, columns + 1))
        numpy.add.at(steps, (first_row, first_column), spread)
        numpy.add.at(steps, (first_row, end_column), -spread)
        numpy.add.at(steps, (end_row, first_column), -spread)
        numpy.add.at(steps, (end_row, end_column), spread)
        return numpy.clip(steps.cumsum(0).cumsum(1)[:rows, :columns], 0.0, 1.0)

    def blend(image, share, colour, opacity):
        rgb = numpy.array([(colour >> 16) & 255, (colour >> 8) & 255, colour & 255]) / 255.0
        alpha = (opacity * share)[:, :, None]
        return image * (1 - alpha) + rgb * alpha

    # Signal metal rarely covers more than half a pixel, so its share is doubled before blending.
    image = numpy.ones((rows, columns, 3))
    for layer_name in power_layers:
        if layer_name + ".SPNET" in layer_indexes:
            image = blend(image, coverage(layer_indexes[layer_name + ".SPNET"]), power_colour, power_opacity)
    for layer_name, colour in signal_colours.items():
        image = blend(image, numpy.clip(2 * coverage(layer_indexes[layer_name]), 0, 1), colour, signal_opacity[layer_name])
        entries.append((layer_name, colour))
    entries.append(("power " + "-".join([power_layers[0], power_layers[-1]]), 0xC8C8C8))

    placement_trans = db.DCplxTrans(pixel, 0, False, die.left, die.bottom)
    channels = [image[:, :, channel].flatten().tolist() for channel in range(3)]
    routing_image = lay.Image(columns, rows, placement_trans, *channels)

# MACROS AND OUTLINE
font = db.TextGenerator.default_generator()
text_height = 0.8   # of the font at a magnification of one, in um
label_height = die.height() / 21
macro_layer = add_layer(0xF0F0F0, dither=0 if not routed else 1, frame=macro_colour)
label_layer = add_layer(text_colour)
die_layer = add_layer(die_colour, dither=1)
top.shapes(die_layer).insert(die)


def label(text, left, bottom):
    glyphs = font.text(text, layout.dbu, label_height / text_height)
    top.shapes(label_layer).insert(glyphs.moved(db.Vector(round(left / layout.dbu), round(bottom / layout.dbu))))


# Macros are named by their unit and slice, because the instance names are too long for the picture.
for name, box in sorted(macros.items()):
    top.shapes(macro_layer).insert(box)
    short = name.replace("\\", "")
    slice_number = re.search(r"g_slice\[(\d+)\]", short)
    if slice_number:
        text = unit_name.match(short).group(1)[2:] + slice_number.group(1)
    else:
        text = re.search(r"u_(\w+?)_ram", short).group(1)
    glyphs = font.text(text, layout.dbu, label_height / text_height)
    if glyphs.bbox().width() * layout.dbu > 0.95 * box.width():
        glyphs.transform(db.Trans(db.Trans.R90))
    shift = box.center() - glyphs.bbox().center().to_dtype(layout.dbu)
    top.shapes(label_layer).insert(glyphs.moved(db.Vector(round(shift.x / layout.dbu), round(shift.y / layout.dbu))))

# LEGEND
# Each column is as wide as its longest name, and the columns share out the rest of the width.
columns = 4
rows = (len(entries) + columns - 1) // columns
row_height = label_height * 1.7
legend_top = die.bottom - row_height * 0.3
text_widths = [font.text(text, layout.dbu, label_height / text_height).bbox().width() * layout.dbu
               for text, _ in entries]
column_widths = [label_height * 1.5 + max(text_widths[index::columns]) for index in range(columns)]
spacing = (die.width() - sum(column_widths)) / (columns - 1)
for index, (text, colour) in enumerate(entries):
    left = die.left + sum(column_widths[:index % columns]) + spacing * (index % columns)
    bottom = legend_top - (index // columns + 1) * row_height
    swatch = add_layer(colour, frame=0x404040)
    top.shapes(swatch).insert(db.DBox(left, bottom, left + label_height, bottom + label_height))
    label(text, left + label_height * 1.5, bottom)

# IMAGE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, colour, dither, frame in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
if routed:
    view.insert_image(routing_image)

margin = label_height * 0.5
area = db.DBox(die.left - margin, legend_top - rows * row_height - margin, die.right + margin, die.top + margin)
height = round(width * area.height() / area.width())
view.save_image_with_options(picture, width, height, 0, 2, 0, area, False)
print(f"{picture}: {len(macros)} macros, {width} x {height} px")
