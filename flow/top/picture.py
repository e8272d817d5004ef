# Top layout picture from the final DEF: units, macros, walker blocks, pin groups
import re
import pya

# colours by unit
# Synthesis flattens the top outside the walkers, so only flops and wrapper
# cells keep a hierarchical name. Every other cell takes the unit of the
# nearest named cells that it shares signal nets with. The pin registers of
# the top level carry no instance prefix and are given to the unit of their
# interface (ivl_ to u_intervals, sample_ to u_sample, pos_ to u_reorder,
# ring_ to u_node, the request and response registers to their channel).
units = [
    ("channel0", "channel 0 (mem_w0)", 0xd62728),
    ("channel1", "channel 1 (mem_w1)", 0xff7f0e),
    ("channel2", "channel 2 (mem_w2)", 0x2ca02c),
    ("channel3", "channel 3 (mem_w3)", 0x1f77b4),
    ("u_intervals", "u_intervals", 0x8c564b),
    ("u_dispatch", "u_dispatch", 0x9467bd),
    ("u_engine", "u_engine", 0x17becf),
    ("u_sample", "u_sample", 0xc8c000),
    ("u_reorder", "u_reorder", 0xf49ad2),
    ("u_node", "u_node", 0x9cc8ff),
    ("u_mbist", "u_mbist", 0x2b2f8f),
    ("wrapper", "register file wrappers", 0x00e0a0),
    ("top", "reset synchronizers", 0xff40ff),
    ("clock", "clock tree and gates", 0x000000),
    ("scan", "scan input flops", 0x606060),
    ("other", "not attributed", 0xffffff),
    ("tap", "taps and end caps", 0xa0a0a0),
    ("filler", "fillers and decaps", 0xf0f0f0),
]
unit_names = [unit[0] for unit in units]
colour_of = {unit: colour for unit, description, colour in units}
wrappers = ("u_queue", "u_rob0", "u_rob1")
registers = [
    (r"ivl_", "u_intervals"),
    (r"sample_", "u_sample"),
    (r"pos_", "u_reorder"),
    (r"ring_reset_n", "top"),
    (r"(ring_|count_events|core_status)", "u_node"),
    (r"scan_", "scan"),
]
channel_registers = r"(req|rsp)_\w+_q\[(\d+)\]"
channels = 4

# pins, coloured by interface and named by group
interfaces = [
    (r"mem_w0_", colour_of["channel0"]),
    (r"mem_w1_", colour_of["channel1"]),
    (r"mem_w2_", colour_of["channel2"]),
    (r"mem_w3_", colour_of["channel3"]),
    (r"mem_s_", colour_of["u_sample"]),
    (r"ivl_", colour_of["u_intervals"]),
    (r"pos_", colour_of["u_reorder"]),
    (r"(core|ring)_clk$", 0x000000),
    (r"(core|ring)_rst_n$", 0x555555),
    (r"ring_", colour_of["u_node"]),
    (r"(scan_|test_mode|mbist_)", colour_of["u_mbist"]),
]
pin_groups = [
    ("mem_w0 to mem_w3 returns, byte by byte", "S", r"mem_w\d_rsp_"),
    ("requests", "S", r"mem_w\d_req_"),
    ("ivl", "S", r"ivl_"),
    ("mem_s", "S", r"mem_s_"),
    ("pos", "S", r"pos_"),
    ("ring out", "W", r"ring_out_"),
    ("scan out", "W", r"scan_out"),
    ("scan in", "W", r"scan_in"),
    ("test", "W", r"(scan_en|test_mode|mbist_)"),
    ("resets", "W", r"(core|ring)_rst_n$"),
    ("clocks", "W", r"(core|ring)_clk$"),
    ("ring in", "W", r"ring_in_"),
]

# library
sizes = {}
outputs = {}
for lef in lefs.split():
    macro = None
    pin = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            outputs[macro] = set()
        elif words[0] == "SITE" and ";" not in words:
            macro = None
        elif macro and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and words[0] == "PIN":
            pin = words[1]
        elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
            outputs[macro].add(pin)

# layout
die = None
core = None
design = None
components = []
pins = []
nets = []
section = None
statement = ""
for line in open(defname):
    words = line.split()
    if not words:
        continue
    if words[0] == "END" and len(words) > 1 and words[1] == section:
        section = None
        continue
    if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
        section = words[0]
        continue
    if section is None:
        if words[0] == "DESIGN":
            design = words[1]
        elif words[0] == "DIEAREA":
            die = pya.DBox(int(words[2]) * 1e-3, int(words[3]) * 1e-3,
                           int(words[6]) * 1e-3, int(words[7]) * 1e-3)
        elif words[0] == "UNITS":
            if words[3] != "1000":
                raise RuntimeError("unexpected DEF units: " + line)
        elif words[0] == "ROW":
            site = sizes.get(words[2], (0.054, 0.27))
            x = int(words[3]) * 1e-3
            y = int(words[4]) * 1e-3
            row = pya.DBox(x, y, x + int(words[7]) * float(words[11]) * 1e-3, y + site[1])
            core = row if core is None else core + row
        continue
    if section == "COMPONENTS":
        statement += " " + line.strip()
        if not statement.endswith(";"):
            continue
        match = re.search(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            raise RuntimeError("unplaced or unparsed component: " + statement[:120])
        components.append((match.group(1).replace("\\", ""), match.group(2),
                           int(match.group(3)) * 1e-3, int(match.group(4)) * 1e-3, match.group(5)))
        statement = ""
    elif section == "PINS":
        statement += " " + line.strip()
        if not statement.endswith(";"):
            continue
        name = statement.split()[1]
        if "+ SPECIAL" not in statement:
            shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not shape or not place:
                raise RuntimeError("unplaced or unparsed pin: " + statement[:120])
            x = int(place.group(1)) * 1e-3
            y = int(place.group(2)) * 1e-3
            pins.append((name.replace("\\", ""), x, y))
        statement = ""
    elif section == "NETS":
        if words[0] == "-":
            statement = line
            header = "+" not in words
        elif header:
            statement += line
            header = "+" not in words
        else:
            continue
        if not header:
            head = statement.split("+", 1)[0]
            use = "CLOCK" if "+ USE CLOCK" in statement else "SIGNAL"
            nets.append((use, re.findall(r"\( (\S+) (\S+) \)", head)))

if die is None or core is None or not components or not pins or not nets:
    raise RuntimeError("DEF without die, rows, components, pins or nets: " + defname)
for component in components:
    if component[1] not in sizes:
        raise RuntimeError("no LEF macro for " + component[1])

# Packed channel arrays are flattened channel by channel, so a bit's channel
# follows from its index and the array's width.
widths = {}
for name, cell, x, y, orient in components:
    match = re.match(channel_registers, name)
    if match:
        stem = name[:name.index("[")]
        widths[stem] = max(widths.get(stem, 0), int(match.group(2)) + 1)
widths = {stem: -(-size // channels) for stem, size in widths.items()}

# classes from names
index = {component[0]: number for number, component in enumerate(components)}
unit_of = [None] * len(components)
macros = []
blocks = []
for number, (name, cell, x, y, orient) in enumerate(components):
    first = name.split(".")[0]
    channel = re.match(r"gen_channel\[(\d+)\]$", first)
    register = re.match(channel_registers, name)
    if cell.startswith("fake"):
        macros.append(number)
        unit_of[number] = "macro"
    elif cell == "jloc_walker":
        blocks.append(number)
        unit_of[number] = "macro"
    elif cell.startswith(("FILLER", "DECAP")):
        unit_of[number] = "filler"
    elif cell.startswith("TAPCELL") or name.startswith(("TAP_", "PHY_")):
        unit_of[number] = "tap"
    elif name.startswith(("clkbuf_", "clkload")):
        unit_of[number] = "clock"
    elif first in unit_names:
        unit_of[number] = first
    elif first in wrappers:
        unit_of[number] = "wrapper"
    elif first.endswith("_reset_sync"):
        unit_of[number] = "top"
    elif channel:
        unit_of[number] = "channel" + channel.group(1)
    elif "." not in name and "$" in name:
        if register:
            stem = name[:name.index("[")]
            unit_of[number] = "channel%d" % (int(register.group(2)) // widths[stem])
        for pattern, unit in registers:
            if unit_of[number] is None and re.match(pattern, name):
                unit_of[number] = unit
if len(blocks) != 4 or not macros:
    raise RuntimeError("expected four walker blocks and the register files, found %d and %d"
                       % (len(blocks), len(macros)))

# clock tree: every cell that drives a clock net
drivers = 0
for use, connections in nets:
    if use != "CLOCK":
        continue
    for instance, pin in connections:
        number = index.get(instance.replace("\\", ""))
        if number is not None and unit_of[number] != "macro" and pin in outputs[components[number][1]]:
            unit_of[number] = "clock"
            drivers += 1
if not drivers:
    raise RuntimeError("no cell drives a clock net, so the LEF pin directions were not read")

# units for the flat cells
# Scan stitching, clock pins and wide nets (resets, enables) join unrelated
# units, so they carry no unit across.
neighbours = [[] for _ in components]
for use, connections in nets:
    if use == "CLOCK" or len(connections) > 48:
        continue
    members = []
    for instance, pin in connections:
        if instance == "PIN" or pin in ("SI", "SE"):
            continue
        number = index.get(instance.replace("\\", ""))
        if number is not None and unit_of[number] not in ("macro", "clock", "filler", "tap"):
            members.append(number)
    if len(members) < 2:
        continue
    weight = 1.0 / (len(members) - 1)
    for number in members:
        if unit_of[number] is None:
            neighbours[number].append((members, weight))

pending = [number for number, unit in enumerate(unit_of) if unit is None]
while pending:
    decided = {}
    for number in pending:
        scores = {}
        for members, weight in neighbours[number]:
            for other in members:
                unit = unit_of[other]
                if other != number and unit is not None:
                    scores[unit] = scores.get(unit, 0.0) + weight
        if scores:
            decided[number] = max(sorted(scores), key=lambda unit: scores[unit])
    if not decided:
        break
    for number, unit in decided.items():
        unit_of[number] = unit
    pending = [number for number in pending if number not in decided]
for number in pending:
    unit_of[number] = "other"


# text metrics
# Text is painted over the rendered layout with Qt, so its sizes are in
# pixels. The strip is 3:1, so the legend goes below the die and the die
# takes the whole width of the picture.
def font(size, bold=False):
    face = pya.QFont("DejaVu Sans")
    face.setPixelSize(size)
    face.setBold(bold)
    return face

def pixels(string, size, bold=False):
    return pya.QFontMetrics(font(size, bold)).horizontalAdvance(string)

picture_width = 2400
pin_size = 16
legend_size = 15
title_size = 22
west_labels = [label for label, side, pattern in pin_groups if side == "W"]
west_pixels = max(pixels(label, pin_size) for label in west_labels) + 50
east_pixels = 20
scale = (picture_width - west_pixels - east_pixels) / die.width()
left = die.left - west_pixels / scale
legend_rows = 6
legend_top = die.bottom - 74 / scale
legend_bottom = legend_top - (34 + 25 * legend_rows + 10) / scale
picture = pya.DBox(left, legend_bottom, left + picture_width / scale, die.top + 56 / scale)
picture_height = int(round(picture.height() * scale))

texts = []
def text(string, x, y, size, align="left", rotate=False, bold=False, colour=0x000000):
    texts.append((string, x, y, size, align, rotate, bold, colour))

def width(string, size, bold=False):
    return pixels(string, size, bold) / scale

# drawing layers
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]

def footprint(cell, x, y, orient):
    cell_width, cell_height = sizes[cell]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    return pya.DBox(x, y, x + cell_width, y + cell_height)

counts = {}
for number, (name, cell, x, y, orient) in enumerate(components):
    unit = unit_of[number]
    if unit == "macro":
        continue
    counts[unit] = counts.get(unit, 0) + 1
    top.shapes(layer(unit)).insert(footprint(cell, x, y, orient))

top.shapes(layer("die")).insert(die)
top.shapes(layer("core")).insert(core)

# walker blocks, named in the middle
for number in blocks:
    name, cell, x, y, orient = components[number]
    box = footprint(cell, x, y, orient)
    top.shapes(layer("block")).insert(box)
    centre = box.center()
    text(name, centre.x, centre.y + 16 / scale, 30, "centre", bold=True)
    text("%s, %.2f x %.2f um" % (cell, box.width(), box.height()), centre.x, centre.y - 18 / scale, 18, "centre")

# Register files are narrow, so only the instance name goes inside, written
# along the macro, and the kit's macro names go in the legend.
macro_cells = {}
for number in macros:
    name, cell, x, y, orient = components[number]
    box = footprint(cell, x, y, orient)
    top.shapes(layer("macro")).insert(box)
    instance = name.split(".")[0]
    macro_cells.setdefault(cell, []).append(instance)
    rotate = box.height() > box.width()
    text(instance, box.center().x, box.center().y, 15, "centre", rotate, True)

# Units that gather in one place are also named on the layout, at the
# middle of their densest 30 um square when it holds 300 cells or more. The
# channels run along the whole south edge and are left to their pins and
# the legend.
tags = []
for unit in unit_names[channels:]:
    if unit in ("wrapper", "clock", "scan", "other", "tap", "filler"):
        continue
    cells = [components[number][2:4] for number, name in enumerate(unit_of) if name == unit]
    bins = {}
    for x, y in cells:
        key = (int(x // 10), int(y // 10))
        bins[key] = bins.get(key, 0) + 1
    squares = {key: sum(bins.get((key[0] + i, key[1] + j), 0) for i in (-1, 0, 1) for j in (-1, 0, 1))
               for key in bins}
    if not squares or max(squares.values()) < 300:
        continue
    best = max(sorted(squares), key=lambda key: squares[key])
    inside = [(x, y) for x, y in cells if abs(x // 10 - best[0]) <= 1 and abs(y // 10 - best[1]) <= 1]
    tags.append((unit, sum(x for x, y in inside) / len(inside), sum(y for x, y in inside) / len(inside)))

# pins, a tick per pin outside the edge and a bar, lead and name per group
tick = 9 / scale
pitch = 0.24
for name, x, y in pins:
    colour = None
    for pattern, interface_colour in interfaces:
        if re.match(pattern, name):
            colour = interface_colour
            break
    if colour is None:
        raise RuntimeError("pin of no interface: " + name)
    if y < die.bottom + 1.0:
        shape = pya.DBox(x - pitch / 2, die.bottom - tick, x + pitch / 2, die.bottom)
    elif x < die.left + 1.0:
        shape = pya.DBox(die.left - tick, y - pitch / 2, die.left, y + pitch / 2)
    else:
        raise RuntimeError("pin off the south and west edges: " + name)
    top.shapes(layer("pin %06x" % colour)).insert(shape)

# A group is split where its pins leave a gap, so the returns, which sit on
# both sides of the narrow interfaces, get a bar and a name on each side.
spans = []
named = set()
for label, side, pattern in pin_groups:
    members = [pin for pin in pins if re.match(pattern, pin[0])]
    if not members:
        raise RuntimeError("no pins in group " + label)
    named.update(pin[0] for pin in members)
    along = sorted(x if side == "S" else y for name, x, y in members)
    low = along[0]
    for previous, position in zip(along, along[1:] + [None]):
        if position is None or position - previous > 4.0:
            spans.append((side, label, low, previous))
            low = position
if len(named) != len(pins):
    raise RuntimeError("pins in no group: %s" % sorted(set(pin[0] for pin in pins) - named)[:10])

# Group names are spread along each edge so that short neighbouring groups
# (test, resets and clocks) do not print over one another.
for side in ("S", "W"):
    groups = sorted([span for span in spans if span[0] == side], key=lambda span: span[2] + span[3])
    places = []
    for side_name, label, low, high in groups:
        size = width(label, pin_size) if side == "S" else (pin_size + 4) / scale
        centre = (low + high) / 2
        if places:
            previous_centre, previous_size = places[-1]
            centre = max(centre, previous_centre + (previous_size + size) / 2 + 10 / scale)
        places.append((centre, size))
    for (side_name, label, low, high), (centre, size) in zip(groups, places):
        middle = (low + high) / 2
        inset = 2 / scale if high - low > 6 / scale else -1 / scale
        low += inset
        high -= inset
        if side == "S":
            bar = pya.DBox(low, die.bottom - tick - 5 / scale, high, die.bottom - tick - 3 / scale)
            lead = pya.DPath([pya.DPoint(middle, bar.bottom), pya.DPoint(centre, die.bottom - 34 / scale)], 1 / scale)
            text(label, centre, die.bottom - 34 / scale - pin_size / 2 / scale - 2 / scale, pin_size, "centre")
        else:
            bar = pya.DBox(die.left - tick - 5 / scale, low, die.left - tick - 3 / scale, high)
            lead = pya.DPath([pya.DPoint(bar.left, middle), pya.DPoint(die.left - 34 / scale, centre)], 1 / scale)
            text(label, die.left - 38 / scale, centre, pin_size, "right")
        top.shapes(layer("ink")).insert(bar)
        top.shapes(layer("ink")).insert(lead)

# title and scale bar
text("%s   die %.2f x %.2f um, core %.2f x %.2f um" % (design, die.width(), die.height(), core.width(), core.height()),
     die.left, die.top + 30 / scale, title_size, bold=True)
bar_length = 50.0
bar_y = die.top + 22 / scale
bar_left = die.right - bar_length - 70 / scale
top.shapes(layer("ink")).insert(pya.DBox(bar_left, bar_y, bar_left + bar_length, bar_y + 2 / scale))
for step in range(6):
    position = bar_left + step * bar_length / 5
    top.shapes(layer("ink")).insert(pya.DBox(position - 1 / scale, bar_y, position + 1 / scale, bar_y + 10 / scale))
text("%d um" % bar_length, bar_left + bar_length + 10 / scale, bar_y + 4 / scale, pin_size)

# legend, in columns below the die
row_pitch = 25 / scale
swatch = 9 / scale
column_pitch = 330 / scale
count_offset = 280 / scale
column_left = die.left
text("standard cells by unit", column_left, legend_top, legend_size + 2, bold=True)
shown = [unit for unit in units if unit[0] in counts]
for position, (unit, description, colour) in enumerate(shown):
    column = column_left + (position // legend_rows) * column_pitch
    row = legend_top - 34 / scale - (position % legend_rows) * row_pitch
    top.shapes(layer("swatch " + unit)).insert(pya.DBox(column, row - swatch, column + 2 * swatch, row + swatch))
    text(description, column + 30 / scale, row, legend_size)
    text("%d" % counts[unit], column + count_offset, row, legend_size, "right")

column = column_left + (-(-len(shown) // legend_rows)) * column_pitch + 20 / scale
text("outlines", column, legend_top, legend_size + 2, bold=True)
row = legend_top - 34 / scale
outlines = [("block", "hardened walker block")]
for cell in sorted(macro_cells):
    outlines.append(("macro", "%s (%s)" % (cell, ", ".join(sorted(macro_cells[cell])))))
outlines += [("core", "core outline"), ("die", "die outline")]
for name, description in outlines:
    top.shapes(layer(name)).insert(pya.DBox(column, row - swatch, column + 2 * swatch, row + swatch))
    text(description, column + 30 / scale, row, legend_size)
    row -= row_pitch

column += 420 / scale
row = legend_top
for line in ("Gates without a hierarchical name take the unit of the named",
             "cells on their signal nets. Pin registers of the top level count",
             "with the unit of their interface, and each pin is coloured by the",
             "unit or channel that it serves (scan and test in dark blue)."):
    text(line, column, row, 14)
    row -= 20 / scale

# layout rendering
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()

def show(name, fill, frame=None, line=0, pattern=0, style=0):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (list(layers).index(name) + 1)
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = pattern
    properties.width = line
    properties.line_style = style
    view.insert_layer(view.end_layers(), properties)

# Later entries of the layer list are painted over earlier ones.
for unit in reversed(unit_names):
    if unit in layers:
        show(unit, colour_of[unit])
    if "swatch " + unit in layers:
        show("swatch " + unit, colour_of[unit], 0x000000, 1)
for name in layers:
    if name.startswith("pin "):
        show(name, int(name[4:], 16))
show("core", 0x000000, 0x000000, 2, 1, 2)
show("block", 0xdfe6ee, 0x000000, 3)
show("macro", 0xfff4d0, 0x000000, 3)
show("die", 0x000000, 0x000000, 3, 1)
show("ink", 0x000000)

# The image is drawn without oversampling, so that cells thinner than a
# pixel keep their full colour rather than fading into the fillers.
image = view.get_image_with_options(picture_width, picture_height, 1, 1, 0, picture, False)

# labels
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
tag_face = font(16, True)
tag_metrics = pya.QFontMetrics(tag_face)
painter.setFont(tag_face)
for unit, x, y in tags:
    centre_x = (x - picture.left) * scale
    centre_y = (picture.top - y) * scale
    half = tag_metrics.horizontalAdvance(unit) / 2 + 5
    painter.fillRect(pya.QRectF(centre_x - half, centre_y - 12, 2 * half, 24), pya.QColor(255, 255, 255, 215))
    painter.setPen(pya.QColor(0x000000))
    painter.drawText(pya.QPointF(centre_x - half + 5, centre_y + (tag_metrics.ascent() - tag_metrics.descent()) / 2), unit)
for string, x, y, size, align, rotate, bold, colour in texts:
    face = font(size, bold)
    metrics = pya.QFontMetrics(face)
    painter.setFont(face)
    painter.setPen(pya.QColor(colour))
    along = {"left": 0, "centre": -metrics.horizontalAdvance(string) / 2,
             "right": -metrics.horizontalAdvance(string)}[align]
    painter.save()
    painter.translate((x - picture.left) * scale, (picture.top - y) * scale)
    if rotate:
        painter.rotate(-90)
    painter.drawText(pya.QPointF(along, (metrics.ascent() - metrics.descent()) / 2), string)
    painter.restore()
painter.end()
if not image.save(png):
    raise RuntimeError("cannot write " + png)

print("picture %s: %d x %d px, %.2f px/um, %d components, %d macros, %d blocks, %d pins"
      % (png, picture_width, picture_height, scale, len(components), len(macros), len(blocks), len(pins)))
for unit in unit_names:
    if unit in counts:
        print("  %-12s %6d" % (unit, counts[unit]))
