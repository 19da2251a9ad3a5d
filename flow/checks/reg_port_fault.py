#!/usr/bin/env python3
"""A copy of the register block with one known fault, for the register-port bench.

    reg_port_fault.py SOURCE COPY

Writes COPY as SOURCE (rtl/top/lrm_regs.sv) with the condition that sets the
core half's acknowledge flag inverted: the flag is then set in every cycle
without a capture instead of in the cycle of one, so an access that a
register-port reset cut off is acknowledged when it is performed. The bench
in tests/reg_port must fail on it. The line must occur exactly once, just
before the flag is set, or the script fails.
"""

import sys

GOOD = "      if (capture) begin\n"
BAD = "      if (!(capture)) begin\n"
NEXT = "        pending_ack <= 1'b1;\n"


def main(argv):
    if len(argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    with open(argv[1]) as handle:
        lines = handle.readlines()
    places = [i for i in range(len(lines) - 1) if lines[i] == GOOD and lines[i + 1] == NEXT]
    if len(places) != 1:
        print(f"reg_port_fault: {len(places)} places for the fault in {argv[1]}, expected 1", file=sys.stderr)
        return 1
    lines[places[0]] = BAD
    with open(argv[2], "w") as handle:
        handle.writelines(lines)
    print(f"reg_port_fault: {argv[2]} line {places[0] + 1}: '{GOOD.strip()}' made '{BAD.strip()}'")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
