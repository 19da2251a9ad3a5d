#!/usr/bin/env python3
"""Supply straps and the vias between them, per net and layer, from a final DEF.

usage: straps.py DEF [REPORT] [--layers M5,M6,...]
"""

import argparse
import os
import re
import sys

GENERATOR = "flow/handoff/straps.py"


def fail(message):
    print(f"straps: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def section(lines, name):
    """Lines of one DEF section, without its head and END lines."""
    start = None
    for number, line in enumerate(lines):
        if start is None and re.match(rf"^{name} \d+ ;", line):
            start = number + 1
        elif start is not None and line.startswith(f"END {name}"):
            return lines[start:number]
    return None


def statements(lines):
    """The statements of a section, each one from its '-' to its ';'."""
    text = " ".join(line.strip() for line in lines)
    return [part.strip() for part in re.split(r"(?:^|\s);(?=\s|$)", text) if part.strip().startswith("-")]


def read_vias(lines):
    vias = {}
    for statement in statements(lines or []):
        name = statement.split()[1]
        via = {"rule": None, "layers": [], "cuts": 0, "cut": None, "spacing": None, "rows": 1, "columns": 1}
        rule = re.search(r"\+ VIARULE (\S+)", statement)
        if rule:
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", statement)
            spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", statement)
            if not (layers and cut and spacing):
                fail(f"via {name} names a rule without its layers, cut size or spacing")
            via["rule"] = rule.group(1)
            via["layers"] = layers.groups()
            via["cut"] = tuple(int(value) for value in cut.groups())
            via["spacing"] = tuple(int(value) for value in spacing.groups())
            grid = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
            if grid:
                via["rows"], via["columns"] = int(grid.group(1)), int(grid.group(2))
            via["cuts"] = via["rows"] * via["columns"]
        else:
            shapes = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            layers = []
            for layer, x1, y1, x2, y2 in shapes:
                if layer not in layers:
                    layers.append(layer)
                if layer.startswith("V"):
                    via["cuts"] += 1
                    via["cut"] = (abs(int(x2) - int(x1)), abs(int(y2) - int(y1)))
            via["layers"] = sorted(layers, key=lambda layer: (layer[1:], layer[0] == "V"))
        vias[name] = via
    return vias


def read_special_nets(lines):
    """Wires as (net, layer, width, shape, points) and vias as (net, name, x, y)."""
    wires = []
    placed = []
    for statement in statements(lines):
        net = statement.split()[1]
        for segment in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\s|\sNEW\s", statement)[1:]:
            tokens = segment.split()
            layer = tokens[0]
            width = int(tokens[1])
            shape = re.search(r"\+ SHAPE (\S+)", segment)
            shape = shape.group(1) if shape else "-"
            rectangle = re.search(r"\+ RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", segment)
            if rectangle:
                x1, y1, x2, y2 = (int(value) for value in rectangle.groups())
                wires.append((net, layer, None, shape, [(x1, y1), (x2, y2)]))
                continue
            # Points and vias, up to the net's own attributes after the last wire
            path = re.sub(r"\+ (?:SHAPE|MASK|STYLE) \S+", "", segment.split(None, 2)[2] if len(tokens) > 2 else "")
            path = path.split("+")[0]
            if re.search(r"\sDO\s", path):
                fail(f"net {net}: via arrays (DO ... BY) are not read")
            points = []
            items = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|([A-Za-z_]\w*)", path)
            for x, y, via in items:
                if via:
                    if not points:
                        fail(f"net {net}: via {via} without a point")
                    placed.append((net, via, points[-1][0], points[-1][1]))
                    continue
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if len(points) > 1:
                wires.append((net, layer, width, shape, points))
    return wires, placed


def pitches(centres):
    steps = {}
    for first, second in zip(centres, centres[1:]):
        steps[second - first] = steps.get(second - first, 0) + 1
    return sorted(steps.items(), key=lambda item: (-item[1], item[0]))


def main():
    parser = argparse.ArgumentParser(description="Supply straps and their vias, from a DEF's SPECIALNETS")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("report", metavar="REPORT", nargs="?")
    parser.add_argument("--layers", default="M5,M6,M7,M8,M9", help="strap layers to report (default M5 to M9)")
    options = parser.parse_args()
    layers = options.layers.split(",")

    try:
        with open(options.def_path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {options.def_path}: {error.strerror}")
    if not any(line.strip() == "END DESIGN" for line in lines[-5:]):
        fail(f"{options.def_path} does not end with END DESIGN, so it may be cut short")
    header = "\n".join(lines[:50])
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", header)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header)
    design = re.search(r"^DESIGN (\S+)", header, re.M)
    if not (units and die and design):
        fail(f"{options.def_path} has no DESIGN, UNITS or DIEAREA line")
    units = int(units.group(1))
    die = [int(value) for value in die.groups()]
    special = section(lines, "SPECIALNETS")
    if special is None:
        fail(f"{options.def_path} has no complete SPECIALNETS section")
    vias = read_vias(section(lines, "VIAS"))
    wires, placed = read_special_nets(special)
    declared = int(next(line for line in lines if line.startswith("SPECIALNETS")).split()[1])
    if len(statements(special)) != declared:
        fail(f"SPECIALNETS declares {declared} nets and holds {len(statements(special))}")
    if not wires:
        fail(f"{options.def_path} has no special wires")

    def um(value):
        return f"{value / units:.3f}"

    report = [f"# generated by {GENERATOR} from {os.path.basename(options.def_path)}",
              f"design {design.group(1)}, die {um(die[2] - die[0])} x {um(die[3] - die[1])} um, lengths in um"]

    # Supply pins
    pins = section(lines, "PINS") or []
    for statement in statements(pins):
        if "+ SPECIAL" in statement or re.search(r"\+ USE (POWER|GROUND)", statement):
            shapes = re.findall(r"\+ LAYER (\S+) \(", statement)
            counts = {layer: shapes.count(layer) for layer in sorted(set(shapes))}
            report.append(f"pin {statement.split()[1]}: " + ", ".join(f"{count} shapes on {layer}" for layer, count in counts.items()))

    nets = sorted({wire[0] for wire in wires})
    for net in nets:
        report.append(f"net {net}")
        shapes = {}
        for _, layer, _, shape, _ in (wire for wire in wires if wire[0] == net):
            shapes[(layer, shape)] = shapes.get((layer, shape), 0) + 1
        report.append("  wires by layer and shape: " + ", ".join(f"{layer} {shape} {count}" for (layer, shape), count in sorted(shapes.items())))

        # Straps: stripes of each layer, grouped by direction
        report.append(f"  {'layer':<5} {'dir':<4} {'straps':>6} {'pieces':>6} {'width':>7} {'pitch (count)':<22} "
                      f"{'first':>9} {'last':>9} {'from':>9} {'to':>9}")
        for layer in layers:
            stripes = [wire for wire in wires if wire[0] == net and wire[1] == layer and wire[3] == "STRIPE" and wire[2]]
            for direction in ("vertical", "horizontal"):
                pieces = []
                for _, _, width, _, points in stripes:
                    for (x1, y1), (x2, y2) in zip(points, points[1:]):
                        if direction == "vertical" and x1 == x2 and y1 != y2:
                            pieces.append((x1, min(y1, y2), max(y1, y2), width))
                        elif direction == "horizontal" and y1 == y2 and x1 != x2:
                            pieces.append((y1, min(x1, x2), max(x1, x2), width))
                if not pieces:
                    continue
                centres = sorted({piece[0] for piece in pieces})
                widths = sorted({piece[3] for piece in pieces})
                steps = pitches(centres)
                pitch = " ".join(f"{um(step)}({count})" for step, count in steps[:3]) + (" ..." if len(steps) > 3 else "")
                axis = "x" if direction == "vertical" else "y"
                along = "y" if direction == "vertical" else "x"
                report.append(f"  {layer:<5} {direction[0].upper():<4} {len(centres):>6} {len(pieces):>6} "
                              f"{'/'.join(um(width) for width in widths):>7} {pitch or '-':<22} "
                              f"{axis}={um(centres[0]):>7} {axis}={um(centres[-1]):>7} "
                              f"{along}={um(min(piece[1] for piece in pieces)):>7} {along}={um(max(piece[2] for piece in pieces)):>7}")

                # Straps that share a span and width, such as one row of slices
                spans = {}
                for centre, start, end, width in pieces:
                    spans.setdefault((start, end, width), []).append(centre)
                if len(spans) > 1:
                    for (start, end, width), members in sorted(spans.items(), key=lambda item: (min(item[1]), item[0])):
                        members.sort()
                        steps = pitches(members)
                        pitch = " ".join(f"{um(step)}({count})" for step, count in steps[:3]) + (" ..." if len(steps) > 3 else "")
                        report.append(f"  {'':<5} {'':<4} {len(members):>6} on {along}={um(start)}..{um(end)}, width {um(width)}, "
                                      f"{axis}={um(members[0])}..{um(members[-1])}" + (f", pitch {pitch}" if pitch else ""))

        # Vias by definition
        report.append(f"  {'via':<36} {'layers':<10} {'count':>6} {'cuts':>9} {'cut':>13} {'spacing':>13}")
        counts = {}
        for _, name, _, _ in (via for via in placed if via[0] == net):
            counts[name] = counts.get(name, 0) + 1
        for name, count in sorted(counts.items(), key=lambda item: vias.get(item[0], {}).get("layers", ["?"])[0]):
            via = vias.get(name)
            if via is None:
                report.append(f"  {name:<36} {'?':<10} {count:>6}  (not in VIAS, a via of the technology)")
                continue
            metals = [layer for layer in via["layers"] if layer.startswith("M")]
            form = f"{via['rows']}x{via['columns']}" if via["rule"] else f"{via['cuts']}"
            cut = f"{um(via['cut'][0])}x{um(via['cut'][1])}" if via["cut"] else "-"
            spacing = f"{um(via['spacing'][0])}x{um(via['spacing'][1])}" if via["spacing"] else "-"
            report.append(f"  {name:<36} {'-'.join(metals):<10} {count:>6} {form:>9} {cut:>13} {spacing:>13}")

    text = "\n".join(report) + "\n"
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
