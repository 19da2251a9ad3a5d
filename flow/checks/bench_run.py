#!/usr/bin/env python3
"""One run of the top bench outside sign-off: its file list and its verdict.

    bench_run.py files DESIGN.json      file list: the models, the RTL and the
                                        bench files that the design file names
    bench_run.py rtl DESIGN.json        file list: the models and the RTL alone,
                                        for another bench of the same top
    bench_run.py period DESIGN.json     the first clock's period in ns
    bench_run.py verdict LOG NAME       passes when the log's last line is
                                        BENCH PASS and no line reports a fault

The verdict reads the log as sign-off's bench check does: the last line must
be BENCH PASS, and no line may hold BENCH FAIL, BENCH ERROR, an $error or a
failed assertion. A missing or empty log fails.
"""

import json
import re
import sys

# Simulation models of the cells and memories that the RTL instantiates
MODELS = [
    "models/ICGx1_ASAP7_75t_R.sv",
    "models/fakeram_256x128.sv",
    "models/fakeram7_256x256.sv",
    "models/fakeregfile_128x64.sv",
]

FAULT = re.compile(r"BENCH FAIL|BENCH ERROR|\$error|[Aa]ssertion .*fail|%Error|Error:")


def files(design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    bench = design["bench"]
    if not design.get("files") or not bench.get("files"):
        raise SystemExit(f"{design_path}: no RTL or bench files")
    return MODELS + design["files"] + bench["files"]


def rtl(design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    if not design.get("files"):
        raise SystemExit(f"{design_path}: no RTL files")
    return MODELS + design["files"]


def period(design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    return design["clocks"][0]["period_ns"]


def verdict(log_path, name):
    try:
        with open(log_path, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        print(f"{name}: FAIL, no log ({error})")
        return 1
    if not lines:
        print(f"{name}: FAIL, empty log {log_path}")
        return 1
    faults = [line for line in lines if FAULT.search(line)]
    for line in lines:
        if line.startswith(("RUN ", "match FIFO run:", "trial ")):
            print(f"{name}: {line}")
    if faults:
        for line in faults[:5]:
            print(f"{name}: {line}")
        print(f"{name}: FAIL, {len(faults)} fault lines in {log_path}")
        return 1
    if lines[-1].strip() != "BENCH PASS":
        print(f"{name}: FAIL, last line of {log_path} is '{lines[-1].strip()}', not BENCH PASS")
        return 1
    print(f"{name}: PASS")
    return 0


def main(argv):
    if len(argv) == 3 and argv[1] == "files":
        print("\n".join(files(argv[2])))
        return 0
    if len(argv) == 3 and argv[1] == "rtl":
        print("\n".join(rtl(argv[2])))
        return 0
    if len(argv) == 3 and argv[1] == "period":
        print(period(argv[2]))
        return 0
    if len(argv) == 4 and argv[1] == "verdict":
        return verdict(argv[2], argv[3])
    print(__doc__, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
