"""Picture of the routed clock tree, drawn from the final DEF.

Every net of the clk tree is drawn from its routed wires: the trunk from the clk pin to the
unit-level clock gates in black, each level below a unit gate in a colour of its own (a level
counts the clock cells, buffers and register-level gates, after the unit gate), and the leaf nets
that drive only registers and macros thin and faint; branches off the trunk that no unit gate
heads are drawn in cyan. The unit gates and their regional copies are marked and named (a copy
with its region's number), the
macros outlined, the other cells drawn faint, and the apb_clk tree in grey. The picture says nothing about delay; the clock report gives the arrivals.
"""
import collections
import os
import re

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram7_64x256.lef",
    "lef/fakeram_256x64.lef",
]
def_path = os.environ["PICTURE_DEF"]
picture = os.environ["PICTURE_PNG"]
width = int(os.environ["PICTURE_WIDTH"])
root_pin = "clk"
other_pins = ("apb_clk",)

# Levels below the unit gates take these colours in turn; deeper levels take the last one.
trunk_colour = 0x000000
level_colours = [0xD7301F, 0xF28E2B, 0xE6AB02, 0x1A9850, 0x2C7FB8, 0x7B2D8E]
leaf_colour = 0xC9B79C
ungated_colour = 0x17BECF
other_colour = 0x8A8A8A
cell_colour = 0xE4E4E4
macro_colour = 0x202020
text_colour = 0x202020
die_colour = 0x606060
# Widths in um, drawn wider than the metal so that the tree shows at the picture's size.
trunk_width, level_width, leaf_width, other_width = 1.6, 0.9, 0.3, 0.6
gate_size = 4.0       # um, the mark of a unit-level clock gate

# CELLS: size and output pins
sizes = {}
outputs = collections.defaultdict(set)
for name in lef_files:
    macro = pin = None
    with open(os.path.join(platform, name)) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))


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
masters = {}
cells = {}
macros = {}
for statement in statements(def_path, "COMPONENTS"):
    words = statement.split()
    name, master = words[1], words[2]
    masters[name] = master
    found = placement.search(statement)
    if not found or physical.match(name):
        continue
    x, y = int(found.group(1)) / dbu_per_micron, int(found.group(2)) / dbu_per_micron
    cell_width, cell_height = sizes[master]
    if found.group(3) in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    box = db.DBox(x, y, x + cell_width, y + cell_height)
    (macros if master.startswith("fakeram") else cells)[name] = box

# CLOCK NETS
# A clock net's driver is the port or the one output pin among its connections. Routed wires are
# read as centre lines; vias and patches are left out.
connection = re.compile(r"\( (\S+) (\S+) \)")
wire_start = re.compile(r"(?:\+ ROUTED|NEW) (\w+)")
point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
drivers = {}
loads = {}
wires = {}
for statement in statements(def_path, "NETS"):
    head, _, rest = statement.partition(" + ")
    if "+ USE CLOCK" not in statement:
        continue
    name = head.split()[1]
    members = connection.findall(head)
    driver = [member for member in members
              if member[0] == "PIN" or member[1] in outputs.get(masters.get(member[0]), ())]
    if len(driver) != 1:
        raise SystemExit(f"clock net {name} has {len(driver)} drivers")
    drivers[name] = driver[0]
    loads[name] = [member[0] for member in members if member != driver[0] and member[0] != "PIN"]
    segments = []
    for piece in re.split(r"(?=\+ ROUTED |NEW )", rest):
        layer = wire_start.match(piece.strip())
        if not layer:
            continue
        path = []
        x = y = None
        for px, py in point.findall(piece):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            path.append((x / dbu_per_micron, y / dbu_per_micron))
        if len(path) >= 2:
            segments.append(path)
    wires[name] = segments

# STAGES
# Each clock cell's output net is one stage past the net on its input.
net_of_driver = {driver[0]: net for net, driver in drivers.items() if driver[0] != "PIN"}
stage = {}
tree = {}
for pin_name in (root_pin,) + other_pins:
    roots = [net for net, driver in drivers.items() if driver == ("PIN", pin_name)]
    if len(roots) != 1:
        raise SystemExit(f"{len(roots)} clock nets start at the pin {pin_name}")
    front = roots
    stage[roots[0]] = 0
    while front:
        following = []
        for net in front:
            tree[net] = pin_name
            for load in loads[net]:
                if load in net_of_driver and net_of_driver[load] not in stage:
                    stage[net_of_driver[load]] = stage[net] + 1
                    following.append(net_of_driver[load])
        front = following
unreached = sorted(set(drivers) - set(stage))
if unreached:
    raise SystemExit(f"{len(unreached)} clock nets are not reached from a clock pin, such as {unreached[0]}")
deepest = max(stage[net] for net in stage if tree[net] == root_pin)
unit_gates = sorted(name for name in cells if re.fullmatch(r"u_\w+\.u_clock_gate(_region\d+)?\.u_icg", name))
print(f"{len(drivers)} clock nets, {deepest + 1} stages of the {root_pin} tree, {len(unit_gates)} unit gates")

# ROLES
# The trunk runs from the pin to the unit-level gates. Below each unit gate, a net's level counts
# the clock cells after the gate, and a leaf net drives only registers and macros.
below = {}
for name in unit_gates:
    net = net_of_driver[name]
    front = [net]
    below[net] = 0
    while front:
        following = []
        for net in front:
            for load in loads[net]:
                if load in net_of_driver:
                    below[net_of_driver[load]] = below[net] + 1
                    following.append(net_of_driver[load])
        front = following
leaves = {net for net in drivers if not any(load in net_of_driver for load in loads[net])}
deepest_level = max(below[net] for net in below if net not in leaves)
input_net = {load: net for net in drivers for load in loads[net] if load in net_of_driver}
trunk = set()
for name in unit_gates:
    net = input_net[name]
    while net not in trunk:
        trunk.add(net)
        driver = drivers[net][0]
        if driver == "PIN":
            break
        net = input_net[driver]
trunk_stages = max(stage[net] for net in trunk) + 1
print(f"{len(trunk)} trunk nets, {trunk_stages} stages to the unit gates, "
      f"{sum(1 for net in drivers if tree[net] == root_pin and net not in trunk and net not in below)} nets off the trunk; "
      f"{deepest_level} levels below the unit gates ahead of the leaves, "
      f"{len(leaves)} leaf nets")

# PICTURE LAYOUT
layout = db.Layout()
layout.dbu = 1.0 / dbu_per_micron
top = layout.create_cell("picture")
layers = []


def add_layer(colour, dither=0, frame=None):
    layers.append((len(layers) + 1000, colour, dither, colour if frame is None else frame))
    return layout.layer(layers[-1][0], 0)


cell_layer = add_layer(cell_colour)
for box in cells.values():
    top.shapes(cell_layer).insert(box)

leaf_layer = add_layer(leaf_colour)
other_layer = add_layer(other_colour)
level_layers = [add_layer(colour) for colour in level_colours]
ungated_layer = add_layer(ungated_colour)
trunk_layer = add_layer(trunk_colour)


def style(net):
    if tree[net] != root_pin:
        return other_layer, other_width
    if net in leaves:
        return leaf_layer, leaf_width
    if net in trunk:
        return trunk_layer, trunk_width
    if net not in below:
        return ungated_layer, level_width
    return level_layers[min(below[net], len(level_layers) - 1)], level_width


# Leaves first, then the levels from the deepest up, so that the trunk stays on top.
def order(net):
    layer, _ = style(net)
    return (layer != leaf_layer, tree[net] == root_pin, net in trunk, -below.get(net, 0))


for net in sorted(wires, key=order):
    layer, wire_width = style(net)
    for path in wires[net]:
        top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in path], wire_width))
    driver = drivers[net][0]
    if driver in cells and net not in leaves:
        top.shapes(layer).insert(cells[driver])

macro_layer = add_layer(0xF8F8F8, dither=1, frame=macro_colour)
label_layer = add_layer(text_colour)
die_layer = add_layer(die_colour, dither=1)
top.shapes(die_layer).insert(die)
font = db.TextGenerator.default_generator()
text_height = 0.8
label_height = die.height() / 26


def label(text, left, bottom, height=label_height, centre=False):
    glyphs = font.text(text, layout.dbu, height / text_height)
    if centre:
        left -= glyphs.bbox().width() * layout.dbu / 2
    top.shapes(label_layer).insert(glyphs.moved(db.Vector(round(left / layout.dbu), round(bottom / layout.dbu))))


for name, box in sorted(macros.items()):
    top.shapes(macro_layer).insert(box)

gate_frame = add_layer(0xFFFFFF, frame=0x000000)
for name in unit_gates:
    centre = cells[name].center()
    top.shapes(gate_frame).insert(db.DBox(centre.x - gate_size / 2, centre.y - gate_size / 2,
                                          centre.x + gate_size / 2, centre.y + gate_size / 2))
    region = re.search(r"_region(\d+)", name)
    text = name.split(".")[0][2:] + (f" {region.group(1)}" if region else "")
    label(text, centre.x, centre.y + gate_size * 0.7, label_height * 0.75, centre=True)

# LEGEND
entries = [(f"trunk, {trunk_stages} stages", trunk_colour), ("unit gate", 0xFFFFFF)]
entries += [(f"level {index + 1}" if index < len(level_colours) - 1 else f"level {index + 1}+", colour)
            for index, colour in enumerate(level_colours) if index < deepest_level]
entries += [("ungated branches", ungated_colour), ("leaf nets", leaf_colour), (f"{other_pins[0]} tree", other_colour)]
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
margin = label_height * 0.5
area = db.DBox(die.left - margin, legend_top - rows * row_height - margin, die.right + margin, die.top + margin)
height = round(width * area.height() / area.width())
view.save_image_with_options(picture, width, height, 0, 2, 0, area, False)
print(f"{picture}: {width} x {height} px")
