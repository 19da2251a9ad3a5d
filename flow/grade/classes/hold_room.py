#!/usr/bin/env python3
"""What the minimum input budgets give back of the beat's setup through its hold buffers.

Each endpoint of the beat register (u_history.beat_q) is reached from a slice
input. Its hold slack at FF, less the margin that it must keep, is the delay
that may leave its hold path. The slice is one netlist placed four times, so
in flat timing the least slack of the four copies counts. Where that covers
the hold buffers' delay on the hold path, all of them can go and the setup
path at SS gains their delay there; otherwise the gain is taken in
proportion. Only buffers on both paths count. The figures take no account of
the wire and load that go with a removed buffer.
"""

import argparse
import csv
import re
import sys

BEAT = re.compile(r"^(?:(u_slice_\d+)/)?u_history\.beat_q\[(\d+)\]\$\w+/D$")
BEAT_INPUT = re.compile(r"^(?:beat_(?:data\[\d+\]|valid)|u_ingress\.\S+)$")


def read(path, side):
    """{beat bit: [row of each copy]} of the paths from a beat input."""
    found = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            match = BEAT.match(row["endpoint"].replace("\\", ""))
            if row["side"] == side and match and BEAT_INPUT.match(row["startpoint"].replace("\\", "")):
                found.setdefault(int(match[2]), []).append(row)
    return found


def buffers(row):
    return set() if row["hold_names"] == "-" else {name.split("/")[-1] for name in row["hold_names"].split(",")}


def summary(label, setups, holds, keep):
    bits = sorted(set(setups) & set(holds))
    if not bits:
        raise ValueError(f"{label}: no beat endpoint is in both the setup and the hold list")
    before, after, regained, left, whole = [], [], [], [], 0
    worst = None
    for bit in bits:
        hold = min(holds[bit], key=lambda row: float(row["slack"]))
        hold_delay, room = float(hold["hold_delay"]), float(hold["slack"]) - keep
        share = max(0.0, min(1.0, room / hold_delay)) if hold_delay > 0 else 0.0
        left.append(room - share * hold_delay)
        whole += share == 1.0
        for setup in setups[bit]:
            gain = share * float(setup["hold_delay"]) if buffers(setup) & buffers(hold) else 0.0
            before.append(float(setup["slack"]))
            after.append(before[-1] + gain)
            regained.append(gain)
            if worst is None or before[-1] < float(worst[0]["slack"]):
                worst = (setup, hold)
    setup, hold = worst
    print(f"{label}: {len(bits)} beat bits in {len(before)} endpoints, setup failing {sum(s < 0 for s in before)} "
          f"before and {sum(s < 0 for s in after)} after, worst {min(before):+.1f} ps before and {min(after):+.1f} ps after")
    print(f"{label}: {whole} bits lose every hold buffer, {min(regained):.1f} to {max(regained):.1f} ps regained, "
          f"least hold slack left {min(left) + keep:+.1f} ps")
    print(f"{label}: worst {setup['endpoint']} from {setup['startpoint']}, {float(setup['slack']):+.1f} ps with "
          f"{setup['hold_buffers']} hold buffers of {float(setup['hold_delay']):.1f} ps at SS; hold "
          f"{float(hold['slack']):+.1f} ps at FF with {float(hold['hold_delay']):.1f} ps of buffers")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for name in ("setup", "flat-setup", "released-hold", "derived-hold", "flat-hold"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--keep", type=float, required=True, help="hold slack that every path must keep, ps")
    args = parser.parse_args()
    try:
        setup = read(args.setup, "max")
        for keep in sorted({0.0, args.keep}):
            print(f"hold slack kept: {keep:g} ps")
            summary("  slice, released minimum", setup, read(args.released_hold, "min"), keep)
            summary("  slice, derived minimum", setup, read(args.derived_hold, "min"), keep)
            summary("  flat, four copies", read(args.flat_setup, "max"), read(args.flat_hold, "min"), keep)
    except (OSError, ValueError, KeyError) as error:
        print(f"hold room: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
