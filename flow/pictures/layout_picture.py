# Layout picture of a routed design
# Run as: klayout -zz -r flow/pictures/layout_picture.py -rd def=D.def -rd lefs=A.lef,B.lef -rd layers=M1,M2 -rd detail=X,Y,SIZE -rd out=P.png

import re
from collections import Counter

import pya

# Unit colours by instance name prefix
UNITS = [
    ("u_input_fifo", 0x1F77B4),
    ("u_parser", 0xFF7F0E),
    ("u_header_queue", 0x8C564B),
    ("u_factor_proc", 0xE377C2),
    ("u_domain_gen", 0xBCBD22),
    ("u_distributor", 0x17BECF),
    ("u_output_buffer", 0xD62728),
    ("u_reset_ctrl", 0x7F7F7F),
    ("u_fill", 0x1F77B4),
    ("u_gather", 0xFF7F0E),
    ("u_weights", 0x2CA02C),
    ("g_fma[0]", 0xD62728),
    ("g_fma[1]", 0x9467BD),
    ("g_fma[2]", 0xE377C2),
    ("u_result", 0x17BECF),
]
CLOCK = "clock tree"
OTHER = "other"
COLOURS = dict(UNITS, **{CLOCK: 0x000000, OTHER: 0xC8C8C8})
MACRO = 0x505050
ROW = 0xE6E6E6
LAYER_COLOURS = [0x9EDAE5, 0x1F77B4, 0x2CA02C, 0xFF7F0E, 0xD62728, 0x9467BD, 0x8C564B]
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
CLOCK_NAMES = re.compile(r"^(clkbuf|clknet|clkload|gclk_|sclk_|lane_clock_|register_clock_)|_clk_buffer$|_icg_")
LARGEST_NET = 16

width = int(globals().get("width", "1600"))
routing_layers = globals().get("layers", "M1,M2,M3,M4,M5,M6").split(",")
layer_colours = dict(zip(routing_layers, LAYER_COLOURS))


def read_lefs(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and not line[0].isspace():
                    name = words[1]
                elif words[0] == "CLASS" and name and words[1] == "BLOCK":
                    blocks.add(name)
                elif words[0] == "SIZE" and name and len(words) >= 4:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes, blocks


def unit_of(name):
    if CLOCK_NAMES.search(name):
        return CLOCK
    for unit, colour in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "_"):
            return unit
    return None


# Read the views and the DEF
print("picture: reading {}".format(globals()["def"]))
sizes, blocks = read_lefs(globals()["lefs"].split(","))
with open(globals()["def"]) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = pya.Box(*[int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()])

# Collect rows
rows = []
for site, x, y, count, step in re.findall(r"\nROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text):
    rows.append(pya.Box(int(x), int(y), int(x) + int(count) * int(step), int(y) + int(round(sizes[site][1] * units))))

# Collect placed components
components = {}
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
for name, master, x, y, orient in pattern.findall(section):
    if master.startswith(PHYSICAL) or master not in sizes:
        continue
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    box = pya.Box(int(x), int(y), int(x) + int(round(cell_width * units)), int(y) + int(round(cell_height * units)))
    components[name.replace("\\", "")] = (master, box)
print("picture: {} components, {} rows".format(len(components), len(rows)))

# Collect connections and wires of every signal net
nets = []
wires = {layer: [] for layer in routing_layers}
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
section = text[text.index("\nNETS"):text.index("END NETS")]
del text
pins = []
clock_net = False
routed = False
for line in section.splitlines():
    words = line.strip()
    if words.startswith("- "):
        if pins and not clock_net:
            nets.append(pins)
        pins = []
        clock_net = False
        routed = False
        words = words[2:].partition(" ")[2]
    if "+ USE CLOCK" in words:
        clock_net = True
    if not routed and "+ ROUTED" not in words:
        pins.extend(instance.replace("\\", "") for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", words) if instance != "PIN")
        continue
    routed = True
    words = words.replace("+ ROUTED", "NEW").split("RECT")[0].split()
    if len(words) < 2 or words[0] != "NEW" or words[1] not in wires:
        continue
    previous = None
    for x, y in point.findall(" ".join(words)):
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
        if previous is not None and (x, y) != previous:
            wires[words[1]].append(pya.Edge(previous[0], previous[1], x, y))
        previous = (x, y)
if pins and not clock_net:
    nets.append(pins)
print("picture: {} signal nets, {} wire segments".format(len(nets), sum(len(edges) for edges in wires.values())))

# Name the unit of every standard cell
# Synthesis flattens the logic, so mostly registers keep a unit prefix. A cell without one takes
# the most common unit of its neighbours, spreading outwards from the named cells one step at a time.
label = {}
for name, (master, box) in components.items():
    if master not in blocks:
        label[name] = unit_of(name)
neighbours = {name: [] for name in label}
for pins in nets:
    cells = [pin for pin in pins if pin in label]
    if len(cells) > LARGEST_NET:
        continue
    for cell in cells:
        neighbours[cell].extend(other for other in cells if other != cell)
while True:
    found = {}
    for name, unit in label.items():
        if unit is not None:
            continue
        votes = Counter(label[other] for other in neighbours[name] if label[other] not in (None, CLOCK))
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    label.update(found)
for name, unit in label.items():
    if unit is None:
        label[name] = OTHER
print("picture: {} of {} cells in no unit".format(sum(1 for unit in label.values() if unit == OTHER), len(label)))

# Lay out the panels
# A long outline gets its wire panel below the cell panel, a square one beside it.
# The detail window, if given, is magnified to the right of both.
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
gap = max(die.width(), die.height()) // 25
if die.width() > 2 * die.height():
    wire_panel = pya.Trans(0, -(die.height() + gap))
else:
    wire_panel = pya.Trans(die.width() + gap, 0)
panels = die + die.transformed(wire_panel)
window = None
if globals().get("detail"):
    x, y, size = [float(value) * units for value in globals()["detail"].split(",")]
    window = pya.Box(int(x), int(y), int(x + size), int(y + size))
    magnification = panels.height() / window.height()
    detail_panel = pya.ICplxTrans(magnification, 0, False, panels.right + gap - window.left * magnification, panels.bottom - window.bottom * magnification)
    panels += window.transformed(detail_panel)
text_height = 14 * panels.width() / width
generator = pya.TextGenerator.default_generator()
layer_numbers = {}


def shapes(key):
    if key not in layer_numbers:
        layer_numbers[key] = layout.layer(len(layer_numbers) + 1, 0)
    return top.shapes(layer_numbers[key])


def lettering(words, size=1.0):
    return generator.text(words, layout.dbu, size * text_height * layout.dbu / generator.dheight())


def write(words, x, y, key="text", size=1.0):
    region = lettering(words, size).moved(int(x), int(y))
    shapes(key).insert(region)
    return region.bbox().width()


# Draw standard cells by unit and macros as blocks
for name, (master, box) in components.items():
    if master not in blocks:
        shapes(COLOURS[label[name]]).insert(box)
for name, (master, box) in components.items():
    if master not in blocks:
        continue
    shapes(MACRO).insert(box)
    if unit_of(name) in COLOURS:
        shapes(("edge", COLOURS[unit_of(name)])).insert(box)
    shapes("frame").insert(box.transformed(wire_panel))
    title = name.split(".u_")[0]
    size = min(1.0, 0.85 * box.width() / lettering(title).bbox().width())
    if size > 0.5:
        write(title, box.left + (box.width() - lettering(title, size).bbox().width()) / 2, box.top - 2 * text_height, "label", size)

# Draw wires by layer, lowest first
for layer, edges in wires.items():
    for edge in edges:
        shapes(layer).insert(edge.transformed(wire_panel))
shapes("frame").insert(die)
shapes("frame").insert(die.transformed(wire_panel))

# Magnify the detail window with rows, cells in light colours and wires
if window:
    for row in rows:
        if row.overlaps(window) and (row.bottom // row.height()) % 2:
            shapes(("row", ROW)).insert((row & window).transformed(detail_panel))
    for name, (master, box) in components.items():
        if box.overlaps(window):
            key = ("detail", MACRO if master in blocks else COLOURS[label[name]])
            shapes(key).insert((box & window).transformed(detail_panel))
    for layer, edges in wires.items():
        for edge in edges:
            wire = edge.clipped(window)
            if wire:
                shapes(("detail", layer)).insert(wire.transformed(detail_panel))
    shapes("frame").insert(window.transformed(detail_panel))
    shapes("window").insert(window)
    shapes("window").insert(window.transformed(wire_panel))

# Write panel titles and the legend
write("cells by unit", die.left, die.top + text_height / 2)
write("signal wires by layer", die.transformed(wire_panel).left, die.transformed(wire_panel).top + text_height / 2)
if window:
    write("marked window", window.transformed(detail_panel).left, die.top + text_height / 2)
x = panels.left
y = panels.bottom - 2 * text_height
used = [unit for unit, colour in UNITS if unit in label.values()] + [CLOCK, OTHER]
for title, key in [(unit, COLOURS[unit]) for unit in used] + [(layer, layer) for layer in routing_layers]:
    if title == routing_layers[0]:
        x += 2 * text_height
        layer_legend = sum(2.4 * text_height + lettering(layer).bbox().width() for layer in routing_layers)
        if x + layer_legend > panels.right:
            x = panels.left
            y -= 1.8 * text_height
    if x + 2.4 * text_height + lettering(title).bbox().width() > panels.right:
        x = panels.left
        y -= 1.8 * text_height
    shapes(key).insert(pya.Box(int(x), int(y), int(x + text_height), int(y + text_height)))
    x += 1.4 * text_height
    x += write(title, x, y) + text_height

# Colour the layers
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for key, number in layer_numbers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "{}/0@{}".format(layout.get_info(number).layer, index + 1)
    properties.dither_pattern = 0
    properties.width = 1
    group, key = key if isinstance(key, tuple) else (None, key)
    colour = {"text": 0x000000, "frame": 0x000000, "window": 0x000000, "label": 0xFFFFFF}.get(key, layer_colours.get(key, key))
    properties.fill_color = colour
    properties.frame_color = colour
    if key in ("frame", "window") or group == "edge":
        properties.dither_pattern = 1
        properties.width = {"window": 2, "frame": 1}.get(key, 3)

    # Lighten cells in the detail so that the wires over them stand out
    if group == "detail" and key in COLOURS.values():
        red, green, blue = colour >> 16, (colour >> 8) & 0xFF, colour & 0xFF
        properties.fill_color = ((red + 255) // 2 << 16) | ((green + 255) // 2 << 8) | (blue + 255) // 2
        properties.frame_color = 0xFFFFFF
    view.insert_layer(view.end_layers(), properties)

# Save
view.max_hier()
target = (panels + pya.Box(panels.left, int(y), panels.left, int(y)) + pya.Box(die.left, die.top, die.left, int(die.top + 2 * text_height))).enlarged(int(text_height))
target = pya.DBox(target) * layout.dbu
height = int(round(width * target.height() / target.width()))
view.save_image_with_options(globals()["out"], width, height, 0, 1, 0, target, False)
print("picture: wrote {}, {} x {} pixels".format(globals()["out"], width, height))
