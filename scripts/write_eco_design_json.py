#!/usr/bin/env python3
# Writes designs/lrm_slice_eco.json and designs/lrm_top_eco.json from the base
# revision's design files: the RTL comes from the patched copy that
# `make eco-rtl` writes, and every bench run gets +revision=eco so that the
# reference model follows the ECO's arbitration. The output is committed.
import json
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent
eco_rtl = "build/eco/src/rtl/"


def eco_design(base):
    design = json.loads((root / base).read_text())
    design["files"] = [eco_rtl + f[len("rtl/"):] if f.startswith("rtl/") else f for f in design["files"]]
    bench = design["bench"]
    bench["files"] = [eco_rtl + f[len("rtl/"):] if f.startswith("rtl/") else f for f in bench["files"]]
    bench["plusargs"] = [run + " +revision=eco" for run in bench["plusargs"]]
    return design


for base, eco in (("designs/lrm_slice.json", "designs/lrm_slice_eco.json"),
                  ("design.json", "designs/lrm_top_eco.json")):
    (root / eco).write_text(json.dumps(eco_design(base), indent=2) + "\n")
