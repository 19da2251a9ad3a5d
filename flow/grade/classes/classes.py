#!/usr/bin/env python3
"""Kept endpoints of one period grouped by class, with count, worst slack and the make-up of the worst path.

Usage: classes.py --runs RUNS --table TSV

RUNS holds openroad/LEVEL_MODE_CORNER and sta/flat_MODE_CORNER folders from
endpoints.tcl. Setup is taken at SS and hold at FF. Every kept endpoint gets
the first class whose start and end patterns match, so an endpoint that no
class names shows as "other", and a run with one fails.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

# name, start, end, as regular expressions on instance names (ports bare),
# with a slice's own instance prefix taken off and marked by "slice:"
CLASSES = [
    ("reset into the slice", r"^(slice:rst_n$|top:(slice_rst_n|core_rst_n|u_core_reset\.))", r"^slice:"),
    ("fingerprint update loop", r"^slice:(gen_lane\[\d+\]\.u_lane|u_history)\.", r"^slice:gen_lane\[\d+\]\.u_lane\."),
    ("beat history registers", r"^slice:u_history\.", r"^slice:u_history\."),
    ("beat into the history register", r"^(slice:beat_|top:u_ingress\.)", r"^slice:(u_history\.|beat_)"),
    ("fingerprint exchange into the slices", r"^(slice:all_|top:u_exchange\.)", r"^slice:(u_crossbar\.|all_)"),
    ("own fingerprints to the exchange", r"^slice:(gen_lane|own_|u_history\.)", r"^(slice:own_|top:u_exchange\.)"),
    ("crossbar to the bank requests", r"^slice:u_crossbar\.", r"^slice:(u_crossbar|gen_bank\[\d+\]\.u_bank)\."),
    ("arbiter to SRAM", r"^slice:", r"^slice:gen_bank\[\d+\]\.u_bank\.u_sram\.u_ram$"),
    ("SRAM read to the hit and bucket registers", r"^slice:gen_bank\[\d+\]\.u_bank\.u_sram\.u_ram$", r"^slice:"),
    ("bank pipeline registers", r"^slice:gen_bank\[\d+\]\.u_bank\.", r"^slice:gen_bank\[\d+\]\.u_bank\."),
    ("bank hits to the hit select", r"^slice:gen_bank\[\d+\]\.u_bank\.", r"^slice:u_hit_select\."),
    ("hit outputs to the candidate register", r"^slice:(u_hit_select\.|hit_)", r"^(slice:hit_|top:u_candidate\.)"),
    ("slice register bus and counters", r"^slice:", r"^(slice:(u_csr\.|csr_|\S*u_\w+_count\.)|top:u_regs\.)"),
    ("slice register bus and counters", r"^top:u_regs\.", r"^slice:"),
    ("slice master and pending insert", r"^slice:", r"^slice:u_master\."),
    ("slice master and pending insert", r"^slice:u_master\.", r"^slice:"),
    ("rec_ready to the record FIFO head", r"^top:rec_ready$", r"^top:u_record\."),
    ("verify cache and delay-line SRAM paths", r"^top:(gen_cache\[\d+\]\.u_cache|u_delay\.gen_half\[\d+\])\.u_ram$", r"^top:"),
    ("verify cache and delay-line SRAM paths", r"^top:", r"^top:(gen_cache\[\d+\]\.u_cache|u_delay\.gen_half\[\d+\])\.u_ram$"),
    ("stream outputs", r"^top:", r"^top:(rec_valid|rec_data\[\d+\]|in_ready)$"),
    ("stream inputs", r"^top:(in_valid|in_data\[\d+\])$", r"^top:"),
    ("verify engine", r"^top:u_verify\.", r"^top:"),
    ("top register port and counters", r"^top:", r"^top:(u_regs\.|reg_)"),
    ("top register port and counters", r"^top:(u_regs\.|reg_)", r"^top:"),
    ("top ingress, candidate and record", r"^top:(u_ingress\.|u_candidate\.|u_record\.|u_insert_gen\.|u_exchange\.|stage_valid)", r"^top:"),
    ("top reset", r"^top:(rst_n|reg_rst_n|core_rst_n|slice_rst_n|u_core_reset\.|u_regs\.u_\w+_reset\.)", r"^top:"),
]
COMPILED = [(name, re.compile(start), re.compile(end)) for name, start, end in CLASSES]
# Scan hops end at a scan flop's SI pin or run between the chains' ports.
SCAN = "scan chain hops"
SCAN_PORT = re.compile(r"^(slice|top):scan_(in|out)\[\d+\]$")
ORDER = [SCAN] + list(dict.fromkeys(name for name, _, _ in CLASSES)) + ["other"]
RUNS = [("slice", "openroad/slice"), ("top", "openroad/top"), ("flat", "sta/flat")]


def instance(name, level):
    """'slice:NAME' or 'top:NAME' of the instance or port at an endpoint or a startpoint."""
    name = name.replace("\\", "")
    prefix = re.match(r"^u_slice_\d+/", name)
    if prefix:
        name, side = name[prefix.end():], "slice"
    else:
        side = "slice" if level == "slice" else "top"
    # an SRAM or register pin
    if "/" in name:
        name = name.rsplit("/", 1)[0]
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    return f"{side}:{name}"


def class_of(start, end, end_pin):
    if end_pin.endswith("/SI") or SCAN_PORT.match(start) or SCAN_PORT.match(end):
        return SCAN
    for name, start_pattern, end_pattern in COMPILED:
        if start_pattern.search(start) and end_pattern.search(end):
            return name
    return "other"


def read(path, side):
    rows = []
    with open(path / "endpoints.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["side"] == side:
                rows.append(row)
    return rows


def group(rows, level):
    found = {}
    for row in rows:
        start = instance(row["startpoint"], level)
        end = instance(row["endpoint"], level)
        name = class_of(start, end, row["endpoint"])
        entry = found.setdefault(name, {"count": 0, "failing": 0, "worst": None})
        entry["count"] += 1
        slack = float(row["slack"])
        entry["failing"] += slack < 0
        if entry["worst"] is None or slack < float(entry["worst"]["slack"]):
            entry["worst"] = row
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--runs", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()
    runs = Path(args.runs)

    table = [["mode", "check", "run", "class", "failing", "kept", "worst_ps", "endpoint", "startpoint",
              "stages", "cell_delay", "wire_delay", "hold_buffers", "hold_delay"]]
    others = []
    for mode in ("func", "shift"):
        for side, check, corner in (("max", "setup", "SS"), ("min", "hold", "FF")):
            print(f"{mode} mode, {check} at {corner}")
            print(f"  {'class':44} " + " ".join(f"{run:>22}" for run, _ in RUNS))
            grouped = {}
            for run, folder in RUNS:
                path = runs / f"{folder}_{mode}_{corner}"
                try:
                    grouped[run] = group(read(path, side), run)
                except (OSError, KeyError, ValueError) as error:
                    print(f"classes: FAIL {path}: {error}")
                    return 1
            for name in ORDER:
                cells = []
                for run, _ in RUNS:
                    entry = grouped[run].get(name)
                    if not entry:
                        cells.append(f"{'-':>22}")
                        continue
                    worst = entry["worst"]
                    cells.append(f"{entry['failing']:>6} {float(worst['slack']):+8.1f} ({entry['count']:>5})")
                    table.append([mode, check, run, name, str(entry["failing"]), str(entry["count"]), worst["slack"],
                                  worst["endpoint"], worst["startpoint"], worst["stages"], worst["cell_delay"],
                                  worst["wire_delay"], worst["hold_buffers"], worst["hold_delay"]])
                    if name == "other":
                        others.append(f"{mode} {check} {run}: {entry['count']} endpoints, first {worst['startpoint']} to {worst['endpoint']}")
                if any(cell.strip() != "-" for cell in cells):
                    print(f"  {name:44} " + " ".join(cells))
    print("each cell: endpoints failing, worst slack in ps, (endpoints kept)")
    with open(args.table, "w") as handle:
        handle.writelines("\t".join(row) + "\n" for row in table)
    for line in others:
        print(f"classes: FAIL no class for {line}")
    return 1 if others else 0


if __name__ == "__main__":
    sys.exit(main())
