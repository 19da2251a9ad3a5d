#!/usr/bin/env python3
"""Our worst setup and hold slack of one level, mode and corner against sign-off's own.

Usage: against_signoff.py BOUND_PS LABEL OUR_RUN SIGNOFF_TIMING

OUR_RUN holds worst.tsv and endpoints.tsv from endpoints.tcl, SIGNOFF_TIMING
the sta.tsv that sign-off wrote for the same mode and corner. Both worst slacks
must lie within BOUND_PS of sign-off's. The endpoints that both list are
compared too, and their largest gap is printed.
"""

import csv
import sys
from pathlib import Path


def bare(name):
    return name.replace("\\", "")


def read_ours(folder):
    worst = {}
    with open(folder / "worst.tsv") as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if len(row) != 2 or row[0] not in ("max", "min"):
                raise ValueError(f"{folder / 'worst.tsv'}: cannot read {row}")
            worst[row[0]] = float(row[1])
    ends = {"max": {}, "min": {}}
    with open(folder / "endpoints.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            ends[row["side"]][bare(row["endpoint"])] = float(row["slack"])
    return worst, ends


def read_signoff(path):
    worst = {}
    ends = {"max": {}, "min": {}}
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                worst[fields[1]] = float(fields[2]) * 1000.0
            elif fields[0] == "slack":
                # an endpoint comes once for each path group that reaches it
                name, slack = bare(fields[5]), float(fields[4]) * 1000.0
                side = ends[fields[1]]
                side[name] = min(slack, side.get(name, slack))
            elif fields[0] == "end":
                ended = True
    if not ended:
        raise ValueError(f"{path} is cut off")
    return worst, ends


def main():
    if len(sys.argv) != 5:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    bound, label = float(sys.argv[1]), sys.argv[2]
    ours_folder, signoff_folder = Path(sys.argv[3]), Path(sys.argv[4])
    try:
        our_worst, our_ends = read_ours(ours_folder)
        their_worst, their_ends = read_signoff(signoff_folder / "sta.tsv")
    except (OSError, ValueError, KeyError) as error:
        print(f"{label}: FAIL {error}")
        return 1

    failed = False
    for side, check in (("max", "setup"), ("min", "hold")):
        if side not in our_worst or side not in their_worst:
            print(f"{label}: FAIL no worst {check} slack on one side")
            failed = True
            continue
        gap = our_worst[side] - their_worst[side]
        common = sorted(set(our_ends[side]) & set(their_ends[side]))
        spread = ""
        if common:
            largest = max(common, key=lambda name: abs(our_ends[side][name] - their_ends[side][name]))
            spread = (f", {len(common)} endpoints in both, largest gap "
                      f"{our_ends[side][largest] - their_ends[side][largest]:+.2f} ps at {largest}")
        verdict = "PASS" if abs(gap) <= bound else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{label}: {verdict} {check} ours {our_worst[side]:+.2f} ps, sign-off's {their_worst[side]:+.2f} ps, "
              f"gap {gap:+.2f} of {bound:g} ps{spread}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
