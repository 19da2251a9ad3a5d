# Routed top with the routed slice drawn into each slice instance
# klayout -zz -r flow/common/picture_block.py -rd top_def=DEF -rd slice_def=DEF -rd lefs="LEF..." -rd out=PNG

import re

import pya

# LEF sizes and signal pin shapes
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        skip_pin = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "pins": []}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    skip_pin = False
                elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                    skip_pin = True
                elif words[0] == "RECT" and pin and not skip_pin:
                    macro["pins"].append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


# DEF orientations as a map of a rectangle in a (width, height) macro
def place(rect, origin, orientation, size):
    x1, y1, x2, y2 = rect
    width, height = size
    if orientation == "N":
        corners = [(x1, y1), (x2, y2)]
    elif orientation == "S":
        corners = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orientation == "FN":
        corners = [(width - x1, y1), (width - x2, y2)]
    elif orientation == "FS":
        corners = [(x1, height - y1), (x2, height - y2)]
    elif orientation == "W":
        corners = [(height - y1, x1), (height - y2, x2)]
    elif orientation == "E":
        corners = [(y1, width - x1), (y2, width - x2)]
    else:
        raise ValueError("orientation " + orientation)
    (ax, ay), (bx, by) = corners
    return (origin[0] + min(ax, bx), origin[1] + min(ay, by),
            origin[0] + max(ax, bx), origin[1] + max(ay, by))


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    for match in pattern.finditer(section):
        name, master, x, y, orientation = match.groups()
        components.append((name, master, float(x) / units, float(y) / units, orientation))
    stripes = []
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    pattern = re.compile(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    for match in pattern.finditer(section):
        layer, width, x1, y1, x2, y2 = match.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        half = float(width) / 2
        x1, y1, x2, y2 = (float(value) for value in (x1, y1, x2, y2))
        if x1 == x2:
            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        else:
            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        stripes.append((layer, tuple(value / units for value in box)))
    pins = []
    section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for block in section.split("\n    - ")[1:]:
        rect = re.search(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        spot = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if "+ USE POWER" in block or "+ USE GROUND" in block or not rect or not spot:
            continue
        x1, y1, x2, y2 = (float(value) / units for value in rect.groups())
        x, y = float(spot.group(1)) / units, float(spot.group(2)) / units
        pins.append((x + x1, y + y1, x + x2, y + y2))
    return die, components, stripes, pins


def kind_of(master):
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        return None
    if master.startswith("fakeram_"):
        return "index"
    if master.startswith("fakeram7"):
        return "cache"
    if master.startswith("fakeregfile"):
        return "delay"
    if master == "lrm_slice":
        return "slice"
    return "cells"


# Pin edge of a macro, widened so that it shows at the scale of the picture
def pin_edge(pins, widen):
    x1 = min(rect[0] for rect in pins)
    y1 = min(rect[1] for rect in pins)
    x2 = max(rect[2] for rect in pins)
    y2 = max(rect[3] for rect in pins)
    if x2 - x1 < y2 - y1:
        return (x1, y1, max(x2, x1 + widen), y2) if x1 < widen else (min(x1, x2 - widen), y1, x2, y2)
    return (x1, y1, x2, max(y2, y1 + widen)) if y1 < widen else (x1, min(y1, y2 - widen), x2, y2)


macros = read_lefs(lefs.split())
top_die, top_components, top_stripes, top_pins = read_def(top_def)
slice_die, slice_components, _, _ = read_def(slice_def)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("block")
layers = {}
for number, name in enumerate(["grid", "slice_area", "slice_cells", "top_cells", "index", "cache",
                               "delay", "ram_pins", "slice_pins", "top_pins", "outline"], 1):
    layers[name] = layout.layer(number, 0)


def add(layer, rect):
    top.shapes(layers[layer]).insert(pya.DBox(*rect))


edge = 0.6
left, bottom, right, upper = top_die
for rect in [(left, bottom, right, bottom + edge), (left, upper - edge, right, upper),
             (left, bottom, left + edge, upper), (right - edge, bottom, right, upper)]:
    add("outline", rect)
for layer, rect in top_stripes:
    if layer in ("M8", "M9"):
        add("grid", rect)
for rect in top_pins:
    add("top_pins", (rect[0] - 0.4, rect[1] - 0.4, rect[2] + 0.4, rect[3] + 0.4))

slice_size = macros["lrm_slice"]["size"]
slice_pin_edge = pin_edge(macros["lrm_slice"]["pins"], 1.5)


def draw_macro(master, kind, origin, orientation, transform):
    size = macros[master]["size"]
    add(kind, transform(place((0, 0, size[0], size[1]), origin, orientation, size)))
    if kind in ("index", "cache", "delay"):
        edge = pin_edge(macros[master]["pins"], 1.2)
        add("ram_pins", transform(place(edge, origin, orientation, size)))


for name, master, x, y, orientation in top_components:
    kind = kind_of(master)
    if kind is None:
        continue
    if kind == "cells":
        width, height = macros[master]["size"]
        add("top_cells", (x, y, x + width, y + height))
        continue
    if kind != "slice":
        draw_macro(master, kind, (x, y), orientation, lambda rect: rect)
        continue

    # The routed slice, mapped through this instance's placement
    def into(rect, origin=(x, y), orientation=orientation):
        return place(rect, origin, orientation, slice_size)

    add("slice_area", into((0, 0, slice_size[0], slice_size[1])))
    add("slice_pins", into(slice_pin_edge))
    for _, inner_master, inner_x, inner_y, inner_orientation in slice_components:
        inner_kind = kind_of(inner_master)
        if inner_kind is None:
            continue
        if inner_kind == "cells":
            width, height = macros[inner_master]["size"]
            add("slice_cells", into((inner_x, inner_y, inner_x + width, inner_y + height)))
        else:
            draw_macro(inner_master, inner_kind, (inner_x, inner_y), inner_orientation, into)

# Colours, from the bottom layer up
styles = [
    ("slice_area", "#e9ecef", "#6c757d", 1),
    ("grid", "#d0d0d0", "#d0d0d0", 0),
    ("slice_cells", "#9fb4cc", "#9fb4cc", 0),
    ("top_cells", "#1d4f91", "#1d4f91", 0),
    ("index", "#f2a93b", "#a8650a", 1),
    ("cache", "#3f9e55", "#1f5e2e", 1),
    ("delay", "#9b59b6", "#5b2c6f", 1),
    ("ram_pins", "#202020", "#202020", 0),
    ("slice_pins", "#d62728", "#d62728", 0),
    ("top_pins", "#d62728", "#d62728", 0),
    ("outline", "#343a40", "#343a40", 0),
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, fill, frame, frame_width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layout.get_info(layers[name]).layer, index + 1)
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.width = frame_width
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

image_width = int(globals().get("pixels", 1000))
margin = 2.0
area = pya.DBox(top_die[0] - margin, top_die[1] - margin, top_die[2] + margin, top_die[3] + margin)
if "window" in globals():
    area = pya.DBox(*(float(value) for value in window.split(",")))
image_height = int(round(image_width * area.height() / area.width()))
view.save_image_with_options(out, image_width, image_height, 0, 1, 0, area, False)
print("picture: %s, %d x %d px" % (out, image_width, image_height))
