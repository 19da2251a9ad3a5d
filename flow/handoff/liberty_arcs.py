#!/usr/bin/env python3
"""Combinational port-to-port arcs of a Liberty view, and its timing groups by type.

usage: liberty_arcs.py LIB [REPORT]
"""

import os
import re
import sys

GENERATOR = "flow/handoff/liberty_arcs.py"

# Types of a group that times a path through the block without a register
COMBINATIONAL = ("combinational", "combinational_rise", "combinational_fall")

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)


def fail(message):
    print(f"liberty arcs: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def tokens(text):
    """Tokens with their line, and a statement line that a backslash at the end of a line continues."""
    position = 0
    line = 1
    statement = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"line {line}: string not closed before the end of the file")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n"):
            found.append((token, line, statement))
        line += token.count("\n")
        if token != "\\\n":
            statement += token.count("\n")
        position = match.end()
    return found


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    stream = tokens(text)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            fail(f"file ends inside a group, at line {stream[-1][1]}")
        token, line, _ = stream[index]
        if expected and token != expected:
            fail(f"line {line}: '{expected}' expected, '{token}' found")
        index += 1
        return token

    def peek():
        return stream[index][0] if index < len(stream) else None

    def body(group):
        nonlocal index
        while True:
            token = take()
            if token == "}":
                return
            name = token
            mark = take()
            if mark == ":":
                # Some writers leave out the semicolon, so a value ends with its line
                value = []
                statement = stream[index - 1][2]
                while peek() not in (";", "}", None) and stream[index][2] == statement:
                    value.append(unquote(take()))
                if peek() == ";":
                    take()
                group.attributes[name] = " ".join(value)
            elif mark == "(":
                arguments = []
                while (token := take()) != ")":
                    if token != ",":
                        arguments.append(unquote(token))
                if peek() == "{":
                    take()
                    child = Group(name, arguments)
                    body(child)
                    group.groups.append(child)
                else:
                    if peek() == ";":
                        take()
                    group.complex.setdefault(name, []).append(arguments)
            else:
                fail(f"line {stream[index - 1][1]}: ':' or '(' expected after '{name}', '{mark}' found")

    if not stream:
        fail("empty file")
    name = take()
    if name != "library":
        fail(f"top group is '{name}', not library")
    take("(")
    arguments = []
    while (token := take()) != ")":
        if token != ",":
            arguments.append(unquote(token))
    take("{")
    library = Group(name, arguments)
    body(library)
    if index != len(stream):
        fail(f"line {stream[index][1]}: text after the library group")
    return library


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.replace("\\", " ").split(",") if value.strip()]


def table_extremes(table, templates):
    """Largest and least entry of a delay table, each with its index values."""
    values = table.complex.get("values")
    if not values:
        return None
    rows = [numbers([row]) for row in values[0]]
    template = templates.get(table.names[0] if table.names else "scalar", {})
    axes = []
    for number in ("1", "2"):
        own = table.complex.get(f"index_{number}")
        index = numbers(own[0]) if own else template.get(f"index_{number}", [])
        variable = template.get(f"variable_{number}", f"index_{number}")
        if index:
            axes.append((variable, index))
    points = []
    for row_number, row in enumerate(rows):
        for column_number, value in enumerate(row):
            if len(axes) == 2:
                where = [(axes[0][0], axes[0][1][row_number]), (axes[1][0], axes[1][1][column_number])]
            elif len(axes) == 1:
                where = [(axes[0][0], axes[0][1][column_number if len(rows) == 1 else row_number])]
            else:
                where = []
            points.append((value, where))
    return max(points, key=lambda point: point[0]), min(points, key=lambda point: point[0])


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: liberty_arcs.py LIB [REPORT]")
    path = sys.argv[1]
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    library = parse(text)

    templates = {}
    for group in library.groups:
        if group.kind.endswith("_template") and group.names:
            entry = {name: value for name, value in group.attributes.items() if name.startswith("variable_")}
            for number in ("1", "2"):
                if f"index_{number}" in group.complex:
                    entry[f"index_{number}"] = numbers(group.complex[f"index_{number}"][0])
            templates[group.names[0]] = entry
    time_unit = library.attribute("time_unit", "unknown")

    cells = [group for group in library.groups if group.kind == "cell"]
    if not cells:
        fail(f"{path} holds no cell")

    lines = [f"# generated by {GENERATOR} from {os.path.basename(path)}"]
    for cell in cells:
        name = cell.names[0] if cell.names else "?"

        # Ports, with bus members under their bus
        directions = {}
        members = {}
        pins = []
        for group in cell.groups:
            if group.kind == "pin":
                for pin in group.names:
                    directions[pin] = group.attribute("direction")
                    pins.append((pin, group))
            elif group.kind in ("bus", "bundle"):
                bus = group.names[0]
                directions[bus] = group.attribute("direction")
                members[bus] = []
                for inner in group.groups:
                    if inner.kind == "pin":
                        for pin in inner.names:
                            directions[pin] = inner.attribute("direction", directions[bus])
                            members[bus].append(pin)
                            pins.append((pin, inner))
                if any(inner.kind == "timing" for inner in group.groups):
                    pins.append((bus, group))
        ports = [pin for pin, group in pins if group.kind == "pin"]
        if not ports:
            fail(f"cell {name} in {path} holds no pins")

        # Timing groups by type, and the combinational arcs between ports
        groups_by_type = {}
        arcs_by_type = {}
        arcs = {}
        others = []
        total = 0
        for pin, group in pins:
            for timing in (inner for inner in group.groups if inner.kind == "timing"):
                total += 1
                kind = timing.attribute("timing_type", "combinational")
                # Clock tree and pulse-width groups name no related pin
                related = timing.attribute("related_pin", "").split() or ["-"]
                groups_by_type[kind] = groups_by_type.get(kind, 0) + 1
                for source in related:
                    arcs_by_type.setdefault(kind, set()).add((source, pin))
                    if kind not in COMBINATIONAL:
                        continue
                    sources = members.get(source, [source])
                    if directions.get(pin) in ("output", "inout") and all(directions.get(bit) in ("input", "inout") for bit in sources):
                        arcs.setdefault((source, pin), []).append(timing)
                    else:
                        others.append((source, pin, directions.get(source), directions.get(pin)))

        lines.append(f"cell {name}: {len(ports)} pins, {total} timing groups, time unit {time_unit}")
        lines.append(f"{'timing_type':<24} {'groups':>7} {'arcs':>6}")
        for kind in sorted(groups_by_type):
            lines.append(f"{kind:<24} {groups_by_type[kind]:>7} {len(arcs_by_type[kind]):>6}")
        lines.append(f"{'all':<24} {total:>7} {sum(len(found) for found in arcs_by_type.values()):>6}")

        # Ports that no group names, as pin or as related pin
        named = set()
        for found in arcs_by_type.values():
            for source, pin in found:
                named.update(members.get(source, [source]) + members.get(pin, [pin]))
        for direction in ("input", "output"):
            silent = [port for port in ports if directions.get(port) == direction and port not in named]
            lines.append(f"{direction}s in no timing group: {len(silent)}" + (f" ({' '.join(silent)})" if silent else ""))

        lines.append(f"combinational arcs between ports: {len(arcs)}")
        for (source, pin), timings in sorted(arcs.items()):
            senses = sorted({timing.attribute("timing_sense", "-") for timing in timings})
            lines.append(f"arc {source} -> {pin}: {len(timings)} groups, {', '.join(senses)}")
            # Extremes of each table over every group of the arc, then of both
            extremes = {}
            for number, timing in enumerate(timings):
                condition = timing.attribute("sdf_cond") or timing.attribute("when")
                label = f"group {number + 1}" + (f" ({condition})" if condition else "")
                for table in (inner for inner in timing.groups if inner.kind in ("cell_rise", "cell_fall")):
                    found = table_extremes(table, templates)
                    if not found:
                        continue
                    high, low = found
                    largest, least = extremes.get(table.kind, (None, None))
                    if largest is None or high[0] > largest[0]:
                        largest = (high[0], high[1], label)
                    if least is None or low[0] < least[0]:
                        least = (low[0], low[1], label)
                    extremes[table.kind] = (largest, least)
            if not extremes:
                fail(f"arc {source} -> {pin} has no cell_rise or cell_fall table")
            worst = max(extremes, key=lambda kind: extremes[kind][0][0])
            lines.append(f"  worst    {extremes[worst][0][0]:>9.2f}  {worst}")
            for kind in ("cell_rise", "cell_fall"):
                if kind not in extremes:
                    continue
                for word, (value, where, label) in zip(("largest", "least"), extremes[kind]):
                    point = ", ".join(f"{variable} {index:g}" for variable, index in where)
                    lines.append(f"  {kind:<9} {word:<8} {value:>9.2f}  {label} at {point}")
        if others:
            lines.append(f"combinational groups not from an input to an output: {len(others)}")
            for source, pin, source_direction, pin_direction in others:
                lines.append(f"  {source} ({source_direction}) -> {pin} ({pin_direction})")

    report = "\n".join(lines) + "\n"
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as handle:
            handle.write(report)
    print(report, end="")


if __name__ == "__main__":
    main()
