#!/usr/bin/env python3
"""CI gate on a routed level: the router's violations and the routed slack.

Usage: route_gate.py LEVEL STAGE_REPORT DRC_REPORT [PENDING]

A router violation or a negative setup or hold slack fails unless
signoff/pending lists it under LEVEL:routing or LEVEL:slack.
A missing report, or one without its slack lines, fails too.
"""
import pathlib
import re
import sys


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def listed(keys, level, check):
    return any(key == f"{level}:{check}" or key.startswith(f"{level}:{check}:") for key in keys)


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__.strip())
        return 2
    level = sys.argv[1]
    stage_report = pathlib.Path(sys.argv[2])
    drc_report = pathlib.Path(sys.argv[3])
    pending = pathlib.Path(sys.argv[4] if len(sys.argv) == 5 else "signoff/pending")
    keys = pending_keys(pending)
    faults = []

    for path in (stage_report, drc_report):
        if not path.exists():
            print(f"route gate: {level}: missing {path}")
            return 1

    figures = {}
    for line in stage_report.read_text().splitlines():
        match = re.match(r"^(wns|hold)\s+(-?[0-9.]+)\s+ps", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    for name in ("wns", "hold"):
        if name not in figures:
            print(f"route gate: {level}: {stage_report} has no {name} line")
            return 1
        if figures[name] < 0 and not listed(keys, level, "slack"):
            faults.append(f"{name} {figures[name]} ps, not listed in {pending}")

    violations = sum(1 for line in drc_report.read_text().splitlines()
                     if line.startswith("violation type"))
    if violations and not listed(keys, level, "routing"):
        faults.append(f"{violations} router violations, not listed in {pending}")

    print(f"route gate: {level}: setup {figures['wns']} ps, hold {figures['hold']} ps, "
          f"{violations} router violations")
    for fault in faults:
        print(f"route gate: {level}: FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
