#!/usr/bin/env python3
"""Drop on each rail of a sign-off ir run, with the worst instances and where they sit.

Usage: ir_summary.py RUN_FOLDER

Cells without signal pins (fill, decaps and taps) draw no current, and the
drop is not judged at them, so they are left out of the list.
"""

import csv
import json
import re
import sys
from pathlib import Path

SUPPLY_VOLTS = 0.7
WORST = 5
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    run = Path(sys.argv[1])
    try:
        report = json.loads((run / "report.json").read_text())
        check = report["checks"]["ir"]
        items = [item for item in check["items"] if item["name"].startswith("drop/")]
    except (OSError, ValueError, KeyError) as error:
        print(f"ir: FAIL {error}")
        return 1
    if not items:
        print(f"ir: FAIL the run has no drop item: {check.get('status')} {check.get('text', '')}")
        return 1
    try:
        with open(run / "power" / "instances.tsv") as handle:
            physical = {row["instance"] for row in csv.DictReader(handle, delimiter="\t") if PHYSICAL.match(row["cell"])}
    except (OSError, KeyError) as error:
        print(f"ir: FAIL {error}")
        return 1
    for note in check.get("notes", []):
        print(f"note: {note}")
    for item in items:
        net = item["name"].split("/", 1)[1]
        print(f"{item['name']}: {item['status']} {item['text']}")
        try:
            with open(run / "ir" / f"{net}.voltage.csv") as handle:
                rows = list(csv.DictReader(handle))
        except OSError as error:
            print(f"ir: FAIL {error}")
            return 1
        drops = sorted(((abs(float(row["Voltage"]) - (SUPPLY_VOLTS if net.startswith("VDD") else 0.0)), row)
                        for row in rows if row["Instance"] and row["Instance"].replace(chr(92), "") not in physical),
                       key=lambda entry: -entry[0])
        for volts, row in drops[:WORST]:
            print(f"  {volts * 1e3:6.2f} mV  {row['Instance'].replace(chr(92), '')}  "
                  f"({float(row['X location']):.1f}, {float(row['Y location']):.1f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
