#!/usr/bin/env python3
"""Pin order of every edge of a level, from its final DEF.

usage: pin_order.py DEF CSV RST
"""

import csv
import os
import re
import sys

GENERATOR = "flow/handoff/pin_order.py"

# DEF orientations as functions of a shape's offset from the pin's origin
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = re.search(r"^DESIGN (\S+)", text, re.M).group(1)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = []
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry)
        use = use.group(1) if use else "SIGNAL"
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not shapes or not place:
            sys.exit(f"pin order: pin {name} has no placed shape")
        origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        boxes = []
        for layer, *corners in shapes:
            x1, y1, x2, y2 = (int(value) for value in corners)
            a = ORIENT[orient](x1, y1)
            b = ORIENT[orient](x2, y2)
            boxes.append((layer, origin_x + min(a[0], b[0]), origin_y + min(a[1], b[1]),
                          origin_x + max(a[0], b[0]), origin_y + max(a[1], b[1])))
        pins.append({"name": name, "direction": direction.lower(), "use": use.lower(), "boxes": boxes})
    return design, units, die, pins


def edge_of(box, die):
    layer, x1, y1, x2, y2 = box
    gaps = {"south": y1 - die[1], "north": die[3] - y2, "west": x1 - die[0], "east": die[2] - x2}
    return min(gaps, key=gaps.get)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    def_path, csv_path, rst_path = sys.argv[1:4]
    design, units, die, pins = read_pins(def_path)
    source = os.path.basename(def_path)

    # South and north run from west to east, west and east from south to north
    rows = []
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            continue
        if len(pin["boxes"]) != 1:
            sys.exit(f"pin order: signal pin {pin['name']} has {len(pin['boxes'])} shapes")
        box = pin["boxes"][0]
        x = (box[1] + box[3]) / 2 / units
        y = (box[2] + box[4]) / 2 / units
        rows.append({"edge": edge_of(box, die), "pin": pin["name"], "direction": pin["direction"],
                     "layer": box[0], "x": x, "y": y})
    order = {"south": "x", "north": "x", "west": "y", "east": "y"}
    edges = [edge for edge in ("south", "east", "north", "west") if any(row["edge"] == edge for row in rows)]
    table = []
    for edge in edges:
        on_edge = sorted((row for row in rows if row["edge"] == edge),
                         key=lambda row: (row[order[edge]], natural(row["pin"])))
        for index, row in enumerate(on_edge, 1):
            table.append(dict(row, index=index))

    # Supply pins, as straps
    supplies = []
    for pin in pins:
        if pin["use"] not in ("power", "ground"):
            continue
        by_layer = {}
        for layer, x1, y1, x2, y2 in pin["boxes"]:
            by_layer.setdefault(layer, []).append((x1, y1, x2, y2))
        for layer, boxes in sorted(by_layer.items()):
            # A strap may come as several shapes on one centre line, which
            # count as one strap over their joint extent
            upright = sum(y2 - y1 > x2 - x1 for x1, y1, x2, y2 in boxes) * 2 > len(boxes)
            straps = {}
            for x1, y1, x2, y2 in boxes:
                centre, width, low, high = ((x1 + x2, x2 - x1, y1, y2) if upright else (y1 + y2, y2 - y1, x1, x2))
                if centre in straps:
                    _, other_low, other_high = straps[centre]
                    low, high = min(low, other_low), max(high, other_high)
                straps[centre] = (width, low, high)
            centres = sorted(centre / 2 / units for centre in straps)
            widths = sorted({width / units for width, _, _ in straps.values()})
            spans = sorted({(low, high) for _, low, high in straps.values()})
            steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            supplies.append({"net": pin["name"], "layer": layer, "direction": "vertical" if upright else "horizontal",
                             "count": len(straps), "width": "/".join(f"{w:g}" for w in widths),
                             "pitch": "/".join(f"{s:g}" for s in steps) if steps else "-",
                             "first": centres[0], "last": centres[-1],
                             "span": ", ".join(f"{a / units:g} to {b / units:g}" for a, b in spans)})

    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "index", "pin", "direction", "layer", "x_um", "y_um"])
        for row in table:
            writer.writerow([row["edge"], row["index"], row["pin"], row["direction"], row["layer"],
                             f"{row['x']:.3f}", f"{row['y']:.3f}"])

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    title = f"{design} pin order"
    lines = [f".. generated by {GENERATOR} from {source}", "", title, "=" * len(title), "",
             f"The outline of ``{design}`` is {width:g} x {height:g} um, with its origin at the south-west "
             "corner. Pins along the south and north edges are counted from west to east, and pins along "
             "the west and east edges from south to north. Positions are the centres of the pin shapes.", ""]
    for edge in edges:
        on_edge = [row for row in table if row["edge"] == edge]
        heading = f"{edge.capitalize()} edge, {len(on_edge)} pins"
        lines += [heading, "-" * len(heading), "", ".. csv-table::",
                  "   :header: Index, Pin, Direction, Layer, x (um), y (um)", "   :widths: 8, 30, 12, 10, 12, 12", ""]
        for row in on_edge:
            lines.append(f"   {row['index']}, ``{row['pin']}``, {row['direction']}, {row['layer']}, "
                         f"{row['x']:.3f}, {row['y']:.3f}")
        lines.append("")
    if supplies:
        heading = "Supply pins"
        lines += [heading, "-" * len(heading), "", ".. csv-table::",
                  "   :header: Net, Layer, Straps, Width (um), Pitch (um), First centre (um), Last centre (um), Extent (um)",
                  ""]
        for item in supplies:
            lines.append(f"   {item['net']}, {item['layer']} {item['direction']}, {item['count']}, {item['width']}, "
                         f"{item['pitch']}, {item['first']:.3f}, {item['last']:.3f}, \"{item['span']}\"")
        lines.append("")
    with open(rst_path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"pin order: {design}, " + ", ".join(
        f"{edge} {sum(row['edge'] == edge for row in table)}" for edge in edges) + f", {len(supplies)} supply pin layers")


if __name__ == "__main__":
    main()
