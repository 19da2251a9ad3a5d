#!/usr/bin/env python3
"""Arc-by-arc comparison of two Liberty views of one block.

usage: liberty_compare.py OLD.lib NEW.lib [REPORT]

Each timing arc is named by its pin, its related pin and its timing type; the
groups of one arc under different conditions count as one, by their worst
entry. For every arc in both views the report gives the largest and least entry of each
table (cell_rise, cell_fall, rise_transition, fall_transition,
rise_constraint, fall_constraint) in each view and the change, then a summary
by timing type and by port, and the arcs, pins and pin capacitances found in
one view only or changed. It judges nothing: a view it cannot read, a view
without a cell, or two views of different cells stop it with exit status 1.
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_arcs  # noqa: E402

GENERATOR = "flow/handoff/liberty_compare.py"
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
BIT = re.compile(r"^(.*)\[\d+\]$")


def fail(message):
    print(f"liberty compare: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def port_group(pin):
    """A bus bit's bus, or the pin itself."""
    match = BIT.match(pin)
    return match.group(1) if match else pin


def view(path):
    """Cell name, time unit, pins with direction and capacitance, and arcs with their tables' largest entries."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    library = liberty_arcs.parse(text)
    templates = {}
    for group in library.groups:
        if group.kind.endswith("_template") and group.names:
            entry = {name: value for name, value in group.attributes.items() if name.startswith("variable_")}
            for number in ("1", "2"):
                if f"index_{number}" in group.complex:
                    entry[f"index_{number}"] = liberty_arcs.numbers(group.complex[f"index_{number}"][0])
            templates[group.names[0]] = entry
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    cell = cells[0]

    pins = {}
    owners = []
    for group in cell.groups:
        if group.kind == "pin":
            for pin in group.names:
                pins[pin] = (group.attribute("direction"), group.attribute("capacitance"))
                owners.append((pin, group))
        elif group.kind in ("bus", "bundle"):
            bus = group.names[0]
            for inner in group.groups:
                if inner.kind == "pin":
                    for pin in inner.names:
                        pins[pin] = (inner.attribute("direction", group.attribute("direction")),
                                     inner.attribute("capacitance", group.attribute("capacitance")))
                        owners.append((pin, inner))
            if any(inner.kind == "timing" for inner in group.groups):
                owners.append((bus, group))
    if not pins:
        fail(f"cell in {path} holds no pins")

    arcs = {}
    for pin, group in owners:
        for timing in (inner for inner in group.groups if inner.kind == "timing"):
            kind = timing.attribute("timing_type", "combinational")
            related = timing.attribute("related_pin", "").split() or ["-"]
            found = {}
            for table in (inner for inner in timing.groups if inner.kind in TABLES):
                extremes = liberty_arcs.table_extremes(table, templates)
                if extremes:
                    found[table.kind] = (extremes[0][0], extremes[1][0])
            # Clock-tree and pulse-width groups may hold a plain value
            if not found and timing.attribute("value") is not None:
                try:
                    found["value"] = (float(timing.attribute("value")),) * 2
                except ValueError:
                    fail(f"{path}: timing group of {pin} has value '{timing.attribute('value')}'")
            for source in related:
                entry = arcs.setdefault((pin, source, kind), {})
                for table, (largest, least) in found.items():
                    old = entry.get(table, (largest, least))
                    entry[table] = (max(old[0], largest), min(old[1], least))
    return cell.names[0] if cell.names else "?", library.attribute("time_unit", "unknown"), pins, arcs


def timing_tables(entry):
    """An arc's delay or constraint tables, leaving out the output transitions"""
    found = {table: values for table, values in entry.items() if not table.endswith("_transition")}
    return found or entry


def worst(entry):
    """An arc's largest delay or constraint entry"""
    return max(largest for largest, _ in timing_tables(entry).values()) if entry else None


def least(entry):
    """An arc's least delay or constraint entry, near the least transition and load"""
    return min(value for _, value in timing_tables(entry).values()) if entry else None


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: liberty_compare.py OLD.lib NEW.lib [REPORT]")
    old_path, new_path = sys.argv[1], sys.argv[2]
    old_cell, old_unit, old_pins, old_arcs = view(old_path)
    new_cell, new_unit, new_pins, new_arcs = view(new_path)
    if old_cell != new_cell:
        fail(f"cells differ: {old_cell} in {old_path}, {new_cell} in {new_path}")
    if old_unit != new_unit:
        fail(f"time units differ: {old_unit} and {new_unit}")

    lines = [f"# generated by {GENERATOR} from {os.path.basename(old_path)} (old) and {os.path.basename(new_path)} (new)",
             f"cell {new_cell}, time unit {new_unit}; an arc's figure is the largest (or least) entry of its delay or constraint tables over its groups, output transitions aside"]

    # Pins
    only_old = sorted(set(old_pins) - set(new_pins))
    only_new = sorted(set(new_pins) - set(old_pins))
    direction_changed = sorted(pin for pin in set(old_pins) & set(new_pins) if old_pins[pin][0] != new_pins[pin][0])
    lines.append(f"pins: {len(old_pins)} old, {len(new_pins)} new, {len(only_old)} only in old, {len(only_new)} only in new, "
                 f"{len(direction_changed)} of changed direction")
    for label, found in (("only in old", only_old), ("only in new", only_new), ("changed direction", direction_changed)):
        if found:
            lines.append(f"  {label}: {' '.join(found)}")

    # Pin capacitance by port
    capacitance = {}
    for pin in sorted(set(old_pins) & set(new_pins)):
        for number, pins in ((0, old_pins), (1, new_pins)):
            value = pins[pin][1]
            if value is None:
                continue
            entry = capacitance.setdefault(port_group(pin), [None, None])
            entry[number] = float(value) if entry[number] is None else max(entry[number], float(value))
    changed = {port: values for port, values in capacitance.items() if values[0] != values[1]}
    lines.append(f"largest pin capacitance by port: {len(capacitance)} ports, {len(changed)} changed")
    for port, (old, new) in sorted(changed.items()):
        lines.append(f"  {port:<24} {old if old is not None else '-':>10} {new if new is not None else '-':>10}")

    # Arcs
    arcs_only_old = sorted(set(old_arcs) - set(new_arcs))
    arcs_only_new = sorted(set(new_arcs) - set(old_arcs))
    common = sorted(set(old_arcs) & set(new_arcs))
    lines.append(f"arcs: {len(old_arcs)} old, {len(new_arcs)} new, {len(common)} in both, "
                 f"{len(arcs_only_old)} only in old, {len(arcs_only_new)} only in new")
    for label, found in (("only in old", arcs_only_old), ("only in new", arcs_only_new)):
        for pin, source, kind in found:
            lines.append(f"  {label}: {source} -> {pin} {kind}")

    # By timing type: the change of each arc's worst entry
    lines.append("")
    lines.append("by timing type, change of each arc's worst entry (new - old)")
    lines.append(f"{'timing_type':<22} {'arcs':>5} {'old worst':>10} {'new worst':>10} {'least':>9} {'mean':>9} {'most':>9}  most changed arc")
    by_type = {}
    for key in common:
        old, new = worst(old_arcs[key]), worst(new_arcs[key])
        if old is None or new is None:
            continue
        by_type.setdefault(key[2], []).append((new - old, old, new, key))
    for kind in sorted(by_type):
        found = by_type[kind]
        changes = [change for change, _, _, _ in found]
        most = max(found, key=lambda item: abs(item[0]))
        lines.append(f"{kind:<22} {len(found):>5} {max(old for _, old, _, _ in found):>10.2f} {max(new for _, _, new, _ in found):>10.2f} "
                     f"{min(changes):>9.2f} {sum(changes) / len(changes):>9.2f} {max(changes):>9.2f}  "
                     f"{most[3][1]} -> {most[3][0]}")

    # By port and timing type
    lines.append("")
    lines.append("by port: largest and least entry over the port's bits")
    lines.append(f"{'port':<24} {'related':<10} {'timing_type':<22} {'bits':>4} {'old':>9} {'new':>9} {'change':>9}"
                 f" {'old least':>9} {'new least':>9} {'change':>9}")
    ports = {}
    for key in common:
        pin, source, kind = key
        old, new = worst(old_arcs[key]), worst(new_arcs[key])
        if old is None or new is None:
            continue
        old_least, new_least = least(old_arcs[key]), least(new_arcs[key])
        entry = ports.setdefault((port_group(pin), port_group(source), kind), [0, old, new, old_least, new_least])
        entry[0] += 1
        entry[1] = max(entry[1], old)
        entry[2] = max(entry[2], new)
        entry[3] = min(entry[3], old_least)
        entry[4] = min(entry[4], new_least)
    for (port, source, kind), (bits, old, new, old_least, new_least) in sorted(ports.items()):
        lines.append(f"{port:<24} {source:<10} {kind:<22} {bits:>4} {old:>9.2f} {new:>9.2f} {new - old:>9.2f}"
                     f" {old_least:>9.2f} {new_least:>9.2f} {new_least - old_least:>9.2f}")

    # Every arc
    lines.append("")
    lines.append("every arc in both views, each table's largest entry old / new, then least entry old / new")
    for key in common:
        pin, source, kind = key
        tables = sorted(set(old_arcs[key]) | set(new_arcs[key]))
        missing = (float("nan"), float("nan"))
        figures = "  ".join(
            f"{table} {old_arcs[key].get(table, missing)[0]:.2f} / {new_arcs[key].get(table, missing)[0]:.2f},"
            f" {old_arcs[key].get(table, missing)[1]:.2f} / {new_arcs[key].get(table, missing)[1]:.2f}" for table in tables)
        lines.append(f"{source} -> {pin} {kind}: {figures if figures else 'no table'}")

    report = "\n".join(lines) + "\n"
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as handle:
            handle.write(report)
    print(report, end="")


if __name__ == "__main__":
    main()
