#!/usr/bin/env python3
# Writes design.json and designs/lrm_slice.json from the RTL folders.
# Run after adding or removing an RTL file; the output is committed.
import json
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent

common_order = ["lrm_pkg.sv"]
common = ["rtl/common/" + name for name in common_order]
common += sorted(str(p.relative_to(root)) for p in (root / "rtl/common").glob("*.sv")
                 if p.name not in common_order)
slice_files = sorted(str(p.relative_to(root)) for p in (root / "rtl/slice").glob("*.sv"))
top_files = sorted(str(p.relative_to(root)) for p in (root / "rtl/top").glob("*.sv"))
bench_files = ["tb/lrm_model.sv", "tb/lrm_tb.sv"]
runs = [f"+test={name} +seed={index + 1}" for index, name in enumerate([
        "workload", "repeats", "conflicts", "gaps", "idle", "regs", "core_reset", "reg_reset",
        "arbitration", "collision", "aligned", "restart"])]
macros = ["lrm_slice", "fakeram_256x128", "fakeram7_256x256", "fakeregfile_128x64"]
slice_bench_files = ["tb/slice/lrm_slice_model.sv", "tb/slice/lrm_slice_tb.sv"]
slice_runs = [f"+test={name} +seed={index + 1}" for index, name in enumerate([
        "lanes", "inserts", "pending", "conflicts", "registers", "reset", "random", "random", "random", "random",
        "workload"])]

slice_common = [f for f in common if "lrm_sram_cache" not in f and "lrm_sram_delay" not in f
                and "lrm_sync" not in f and "lrm_reset_sync" not in f]

top = {
    "top": "lrm_top",
    "files": common + slice_files + top_files,
    "inc": [],
    "clocks": [{"port": "clk", "period_ns": 0.714, "target_ns": 0.714},
               {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}],
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": False}],
    "bench": {"top": "lrm_tb", "files": bench_files, "inc": [], "data": [],
              "seconds": 40, "plusargs": runs},
    "spec": "doc/interface.rst",
    "model": "tb/lrm_model.sv",
    "macros": macros,
    "platform": "asap7",
    "flow": {"config": "Makefile", "sdc": ["constraints/lrm_top_func.sdc"]},
    "goal": {"figure": None, "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

slice_design = {
    "top": "lrm_slice",
    "files": slice_common + slice_files,
    "inc": [],
    "clocks": [{"port": "clk", "period_ns": 0.714, "target_ns": 0.714}],
    "reset": {"port": "rst_n", "active": "low", "sync": True},
    "bench": {"top": "lrm_slice_tb", "files": slice_bench_files, "inc": [], "data": [],
              "seconds": 20, "plusargs": slice_runs},
    "spec": "doc/interface.rst",
    "model": "tb/slice/lrm_slice_model.sv",
    "macros": ["fakeram_256x128"],
    "platform": "asap7",
    "flow": {"config": "Makefile", "sdc": ["constraints/lrm_slice_func.sdc"]},
    "goal": {"figure": None, "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

(root / "design.json").write_text(json.dumps(top, indent=2) + "\n")
(root / "designs").mkdir(exist_ok=True)
(root / "designs/lrm_slice.json").write_text(json.dumps(slice_design, indent=2) + "\n")
