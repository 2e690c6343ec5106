#!/usr/bin/env python3

import csv
import json
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

ir_dir = pathlib.Path(sys.argv[1])
picture = pathlib.Path(sys.argv[2])
nominal = float(sys.argv[3])
width = int(sys.argv[4]) if len(sys.argv) > 4 else 640
bin_um = 2.0

# WORST DROP PER BIN
# The drop is taken from the supply that the solver was given, which its log states.
panels = []
for net in ("VDD", "VSS"):
    log = (ir_dir / f"{net}.log").read_text()
    supply = float(re.search(r"Supply voltage\s*:\s*(\S+) V", log).group(1))
    total_power = float(re.search(r"Total power\s*:\s*(\S+) W", log).group(1))
    path = ir_dir / f"{net}.voltage.csv"
    worst = {}
    with path.open() as table:
        for row in csv.DictReader(table):
            key = (int(float(row["X location"]) / bin_um), int(float(row["Y location"]) / bin_um))
            drop = abs(supply - float(row["Voltage"]))
            worst[key] = max(worst.get(key, 0.0), drop)
    if not worst:
        sys.exit(f"{path} has no pins")
    panels.append((net, supply, total_power, worst))

columns = 1 + max(x for *_, worst in panels for x, _ in worst)
rows = 1 + max(y for *_, worst in panels for _, y in worst)
peak = max(drop for *_, worst in panels for drop in worst.values())

# SCALE
# Blue for no drop, through green and yellow, to red at the top of the scale.
steps = [0.5, 1.0, 2.0, 2.5, 5.0, 10.0, 20.0]
tick_mv = next(step for step in steps if 1000 * peak / step <= 5)
scale_top = tick_mv * numpy.ceil(1000 * peak / tick_mv) / 1000
stops = numpy.array([0.0, 0.35, 0.7, 1.0])
stop_colours = numpy.array([(20, 40, 160), (30, 170, 90), (240, 220, 40), (220, 30, 30)]) / 255.0
no_pins = numpy.array([0.85, 0.85, 0.85])


def colour(fractions):
    return numpy.stack([numpy.interp(fractions, stops, stop_colours[:, channel]) for channel in range(3)], -1)


# PICTURE LAYOUT
# Everything is placed in microns of the layout: the panels sit side by side with the scale and
# the caption below them.
gap = 12 * bin_um
panel_width = columns * bin_um
panel_height = rows * bin_um
text_size = panel_height / 13
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_map")
text_layer = layout.layer(1, 0)
frame_layer = layout.layer(2, 0)
font = db.TextGenerator.default_generator()


def label(text, x, y, size=text_size, centred=False):
    glyphs = font.text(text, layout.dbu, size / 0.8)
    if centred:
        x -= glyphs.bbox().width() * layout.dbu / 2
    top.shapes(text_layer).insert(glyphs.moved(db.Vector(round(x / layout.dbu), round(y / layout.dbu))))


images = []
for index, (net, supply, total_power, worst) in enumerate(panels):
    left = index * (panel_width + gap)
    drops = numpy.full((rows, columns), numpy.nan)
    for (x, y), drop in worst.items():
        drops[y, x] = drop
    pixels = colour(numpy.nan_to_num(drops) / scale_top)
    pixels[numpy.isnan(drops)] = no_pins
    images.append((columns, rows, db.DCplxTrans(bin_um, 0, False, left, 0), pixels))
    top.shapes(frame_layer).insert(db.DBox(left, 0, left + panel_width, panel_height))
    worst_drop = max(worst.values())
    label(f"{net}  worst {1000 * worst_drop:.2f} millivolts, {100 * worst_drop / nominal:.2f}%",
          left, panel_height + 0.5 * text_size)

# Colour bar across both panels, millivolts below it and percent of the nominal supply above it.
bar_width = 2 * panel_width + gap
bar_steps = 256
bar_rows = max(1, round(text_size * bar_steps / bar_width))
bar_height = bar_rows * bar_width / bar_steps
bar_bottom = -3.2 * text_size
bar = colour(numpy.tile(numpy.linspace(0, 1, bar_steps), (bar_rows, 1)))
images.append((bar_steps, bar_rows, db.DCplxTrans(bar_width / bar_steps, 0, False, 0, bar_bottom), bar))
top.shapes(frame_layer).insert(db.DBox(0, bar_bottom, bar_width, bar_bottom + bar_height))
tick = 0.0
while tick <= scale_top * 1000 + 1e-9:
    x = bar_width * tick / (1000 * scale_top)
    top.shapes(frame_layer).insert(db.DBox(x - 0.2, bar_bottom - 0.3 * text_size, x + 0.2, bar_bottom))
    label(f"{tick:g}", x, bar_bottom - 1.4 * text_size, centred=True)
    tick += tick_mv
percent_step = next(step for step in (0.1, 0.2, 0.25, 0.5, 1.0) if 100 * scale_top / nominal / step <= 6)
percent = 0.0
while percent <= 100 * scale_top / nominal + 1e-9:
    x = bar_width * percent / (100 * scale_top / nominal)
    top.shapes(frame_layer).insert(db.DBox(x - 0.2, bar_bottom + bar_height, x + 0.2, bar_bottom + bar_height + 0.3 * text_size))
    label(f"{percent:g}%", x, bar_bottom + bar_height + 0.4 * text_size, size=0.8 * text_size, centred=True)
    percent += percent_step

# CAPTION
report = ir_dir.parent / "report.json"
run = f"{ir_dir}"
if report.exists():
    version = json.loads(report.read_text()).get("version", "")
    run = f"the signoff {version} ir check in {ir_dir}"
# The font has capitals only, so millivolts are written out.
caption = [
    f"Drop in millivolts below the bar, in % of the {nominal:.2f} V supply above it, grey bins have no pins",
    f"Static drop for {1000 * panels[0][2]:.1f} milliwatts, worst pin in each {bin_um:g} um bin, "
    f"solved at {panels[0][1]:.2f} V",
    f"From {run}",
]
caption_bottom = bar_bottom - 2.0 * text_size
for line in caption:
    caption_bottom -= 1.3 * text_size
    label(line, 0, caption_bottom, size=0.75 * text_size)

# IMAGE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, fill, dither in ((1, 0x202020, 0), (2, 0x202020, 1)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = fill
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
for image_columns, image_rows, trans, pixels in images:
    channels = [pixels[:, :, channel].flatten().tolist() for channel in range(3)]
    view.insert_image(lay.Image(image_columns, image_rows, trans, *channels))

margin = text_size
area = db.DBox(-margin, caption_bottom - margin, bar_width + margin, panel_height + 1.6 * text_size + margin)
height = round(width * area.height() / area.width())
view.save_image_with_options(str(picture), width, height, 0, 2, 0, area, False)

for net, supply, _, worst in panels:
    worst_drop = max(worst.values())
    print(f"{net}: worst drop {1000 * worst_drop:.2f} mV ({100 * worst_drop / nominal:.2f}% of {nominal} V, "
          f"{100 * worst_drop / max(supply, panels[0][1]):.2f}% of the {panels[0][1]} V solved)")
print(f"IR map: {picture}, VDD left, VSS right, colour scale 0 to {1000 * scale_top:g} mV")
