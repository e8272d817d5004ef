# Walker layout picture from the final DEF: units, macros, pin groups
import re
import pya

# colours by unit
# Synthesis flattens the walker, so only flops and wrapper cells keep a
# hierarchical name. Every other cell takes the unit of the nearest named
# cells that it shares signal nets with. The cache port control (u_cache)
# holds no flops, so its gates show under the units around it.
units = [
    ("u_scheduler", "u_scheduler", 0x1f77b4),
    ("u_pipe", "u_pipe", 0xff7f0e),
    ("u_mshr", "u_mshr", 0x2ca02c),
    ("u_fill", "u_fill", 0xd62728),
    ("u_rank", "u_rank", 0x9467bd),
    ("u_input", "u_input", 0x8c564b),
    ("u_request", "u_request", 0xf49ad2),
    ("u_sample", "u_sample", 0xc8c000),
    ("u_control", "u_control", 0x17becf),
    ("u_node", "u_node", 0x9cc8ff),
    ("u_mbist", "u_mbist", 0x2b2f8f),
    ("wrapper", "SRAM wrapper MBIST", 0x00e0a0),
    ("top", "walker top level", 0xff40ff),
    ("clock", "clock tree and gates", 0x000000),
    ("other", "not attributed", 0xffffff),
    ("scan", "scan input flops", 0x606060),
    ("tap", "taps and end caps", 0xa0a0a0),
    ("filler", "fillers and decaps", 0xe4e4e4),
]
unit_names = [unit[0] for unit in units]
wrappers = ("u_data0", "u_data1", "u_context", "u_tag")

# pin groups by edge
pin_groups = [
    ("response", "S", r"mem_rsp_", 0xd62728),
    ("request", "S", r"mem_req_", 0xe377c2),
    ("walk", "S", r"walk_", 0x8c564b),
    ("sample", "S", r"smp_", 0xb8b000),
    ("epoch", "S", r"epoch$", 0x555555),
    ("resets", "W", r"(core|ring)_rst_n$", 0x555555),
    ("test", "W", r"(scan_|test_mode|mbist_)", 0x393b79),
    ("core clock", "W", r"core_clk$", 0x000000),
    ("ring clock", "W", r"ring_clk$", 0x000000),
    ("ring in", "W", r"ring_in_", 0x17becf),
    ("ring out", "E", r"ring_out_", 0x17becf),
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
        if words[0] == "DIEAREA":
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

# classes from names
index = {component[0]: number for number, component in enumerate(components)}
unit_of = [None] * len(components)
macros = []
for number, (name, cell, x, y, orient) in enumerate(components):
    first = name.split(".")[0]
    if cell.startswith("fake"):
        macros.append(number)
        unit_of[number] = "macro"
    elif cell.startswith(("FILLER", "DECAP")):
        unit_of[number] = "filler"
    elif cell.startswith("TAPCELL") or name.startswith(("TAP_", "PHY_")):
        unit_of[number] = "tap"
    elif name.startswith(("clkbuf_", "clkload")):
        unit_of[number] = "clock"
    elif name.startswith("scan_"):
        unit_of[number] = "scan"
    elif first in unit_names:
        unit_of[number] = first
    elif first in wrappers:
        unit_of[number] = "wrapper"
    elif "." not in name and not name.startswith("_") and "$" in name:
        unit_of[number] = "top"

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
# pixels and the scale is chosen to make the picture 1400 pixels wide.
def font(size, bold=False):
    face = pya.QFont("DejaVu Sans")
    face.setPixelSize(size)
    face.setBold(bold)
    return face

def pixels(string, size, bold=False):
    return pya.QFontMetrics(font(size, bold)).horizontalAdvance(string)

picture_width = 1400
pin_size = 16
legend_size = 15
west_labels = [label for label, side, pattern, colour in pin_groups if side == "W"]
east_labels = [label for label, side, pattern, colour in pin_groups if side == "E"]
west_pixels = max(pixels(label, pin_size) for label in west_labels) + 16
east_pixels = max(pixels(label, pin_size) for label in east_labels) + 40
legend_pixels = 30 + max(pixels(description, legend_size) for unit, description, colour in units) + 70
edge_margin = 7.0
scale = (picture_width - west_pixels - east_pixels - legend_pixels) / (die.width() + 2 * edge_margin)
left = die.left - edge_margin - west_pixels / scale
legend_left = die.right + edge_margin + east_pixels / scale
title_size = 22
picture = pya.DBox(left, die.bottom - 9.0 - 60 / scale, left + picture_width / scale, die.top + 60 / scale)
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

# macros, labelled inside where the names fit and above the macro otherwise
name_size = 20
kit_size = 15
for number in macros:
    name, cell, x, y, orient = components[number]
    box = footprint(cell, x, y, orient)
    top.shapes(layer("macro")).insert(box)
    instance = name.split(".")[0]
    rotate = box.height() > box.width()
    length = box.height() if rotate else box.width()
    across = box.width() if rotate else box.height()
    needed = max(width(instance, name_size, True), width(cell, kit_size))
    centre = box.center()
    offset = 11 / scale
    if needed + 2 < length and (name_size + kit_size + 12) / scale < across:
        if rotate:
            text(instance, centre.x - offset, centre.y, name_size, "centre", True, True)
            text(cell, centre.x + offset, centre.y, kit_size, "centre", True)
        else:
            text(instance, centre.x, centre.y + offset, name_size, "centre", False, True)
            text(cell, centre.x, centre.y - offset, kit_size, "centre")
    else:
        back = pya.DBox(centre.x - needed / 2 - 1, box.top + 0.6,
                        centre.x + needed / 2 + 1, box.top + 0.6 + (name_size + kit_size + 14) / scale)
        top.shapes(layer("backing")).insert(back)
        text(instance, centre.x, back.center().y + offset, name_size, "centre", False, True)
        text(cell, centre.x, back.center().y - offset, kit_size, "centre")

# pins, a tick per pin outside the edge and a bar, lead and name per group
tick = 1.2
spans = []
for label, side, pattern, colour in pin_groups:
    members = [pin for pin in pins if re.match(pattern, pin[0])]
    if not members:
        raise RuntimeError("no pins in group " + label)
    for name, x, y in members:
        if side == "S":
            shape = pya.DBox(x - 0.06, die.bottom - tick, x + 0.06, die.bottom)
        elif side == "W":
            shape = pya.DBox(die.left - tick, y - 0.06, die.left, y + 0.06)
        else:
            shape = pya.DBox(die.right, y - 0.06, die.right + tick, y + 0.06)
        top.shapes(layer("pin " + label)).insert(shape)
    along = [x for name, x, y in members] if side == "S" else [y for name, x, y in members]
    spans.append((side, label, min(along), max(along)))
named = set()
for label, side, pattern, colour in pin_groups:
    named.update(pin[0] for pin in pins if re.match(pattern, pin[0]))
if len(named) != len(pins):
    raise RuntimeError("pins in no group: %s" % sorted(set(pin[0] for pin in pins) - named)[:10])

# Group names are spread along each edge so that short neighbouring groups
# (resets and test, walk and sample) do not print over one another.
for side in ("S", "W", "E"):
    groups = sorted([span for span in spans if span[0] == side], key=lambda span: span[2] + span[3])
    places = []
    for side_name, label, low, high in groups:
        size = width(label, pin_size) if side == "S" else (pin_size + 4) / scale
        centre = (low + high) / 2
        if places:
            previous_centre, previous_size = places[-1]
            centre = max(centre, previous_centre + (previous_size + size) / 2 + 8 / scale)
        places.append((centre, size))
    for (side_name, label, low, high), (centre, size) in zip(groups, places):
        middle = (low + high) / 2
        if side == "S":
            bar = pya.DBox(low - 0.1, die.bottom - tick - 0.9, high + 0.1, die.bottom - tick - 0.5)
            lead = pya.DPath([pya.DPoint(middle, bar.bottom), pya.DPoint(centre, die.bottom - 5.0)], 0.2)
            text(label, centre, die.bottom - 5.2 - pin_size / 2 / scale, pin_size, "centre")
        elif side == "W":
            bar = pya.DBox(die.left - tick - 0.9, low - 0.1, die.left - tick - 0.5, high + 0.1)
            lead = pya.DPath([pya.DPoint(bar.left, middle), pya.DPoint(die.left - 5.0, centre)], 0.2)
            text(label, die.left - 5.6, centre, pin_size, "right")
        else:
            bar = pya.DBox(die.right + tick + 0.5, low - 0.1, die.right + tick + 0.9, high + 0.1)
            lead = pya.DPath([pya.DPoint(bar.right, middle), pya.DPoint(die.right + 5.0, centre)], 0.2)
            text(label, die.right + 5.6, centre, pin_size, "left")
        top.shapes(layer("ink")).insert(bar)
        top.shapes(layer("ink")).insert(lead)

# title and scale bar
text("jloc_walker   die %.2f x %.2f um, core %.2f x %.2f um" % (die.width(), die.height(), core.width(), core.height()),
     die.left, die.top + 30 / scale, title_size, bold=True)
bar_length = 20.0
bar_y = die.bottom - 9.0 - 36 / scale
top.shapes(layer("ink")).insert(pya.DBox(die.left, bar_y, die.left + bar_length, bar_y + 0.5))
for step in range(5):
    position = die.left + step * bar_length / 4
    top.shapes(layer("ink")).insert(pya.DBox(position - 0.15, bar_y, position + 0.15, bar_y + 1.8))
text("%d um" % bar_length, die.left + bar_length + 8 / scale, bar_y + 0.4, pin_size)

# legend
row_pitch = 25 / scale
swatch = 9 / scale
row = die.top - 10 / scale
text("standard cells by unit", legend_left, row, legend_size + 2, bold=True)
row -= 30 / scale
count_right = picture.right - 10 / scale
for unit, description, colour in units:
    if unit not in counts:
        continue
    top.shapes(layer("swatch " + unit)).insert(
        pya.DBox(legend_left, row - swatch, legend_left + 2 * swatch, row + swatch))
    text(description, legend_left + 30 / scale, row, legend_size)
    text("%d" % counts[unit], count_right, row, legend_size, "right")
    row -= row_pitch
row -= 10 / scale
top.shapes(layer("macro")).insert(pya.DBox(legend_left, row - swatch, legend_left + 2 * swatch, row + swatch))
text("SRAM macro", legend_left + 30 / scale, row, legend_size)
row -= row_pitch
top.shapes(layer("core")).insert(pya.DBox(legend_left, row - swatch, legend_left + 2 * swatch, row + swatch))
text("core outline", legend_left + 30 / scale, row, legend_size)
row -= row_pitch
top.shapes(layer("die")).insert(pya.DBox(legend_left, row - swatch, legend_left + 2 * swatch, row + swatch))
text("die outline", legend_left + 30 / scale, row, legend_size)
row -= row_pitch + 8 / scale
for line in ("Gates without a hierarchical name", "take the unit of the named cells", "on their signal nets."):
    text(line, legend_left, row, 13)
    row -= 18 / scale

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
colour_of = {unit: colour for unit, description, colour in units}
for unit in reversed(unit_names):
    if unit in layers:
        show(unit, colour_of[unit])
    if "swatch " + unit in layers:
        show("swatch " + unit, colour_of[unit], 0x000000, 1)
for label, side, pattern, colour in pin_groups:
    show("pin " + label, colour)
show("core", 0x000000, 0x000000, 2, 1, 2)
show("macro", 0xfff4d0, 0x000000, 3)
show("die", 0x000000, 0x000000, 3, 1)
show("backing", 0xffffff, 0x000000, 1)
show("ink", 0x000000)

image = view.get_image_with_options(picture_width, picture_height, 1, 2, 0, picture, False)

# labels
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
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

print("picture %s: %d x %d px, %.2f px/um, %d components, %d macros, %d pins"
      % (png, picture_width, picture_height, scale, len(components), len(macros), len(pins)))
for unit in unit_names:
    if unit in counts:
        print("  %-12s %6d" % (unit, counts[unit]))
