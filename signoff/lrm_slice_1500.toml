# 1.5 GHz grade of the slice: the base revision at 666 ps, on the released
# outline and pins
include = ["signoff/lrm_slice_1500.limits.toml", "signoff/lrm_slice.common.toml"]
name = "lrm_slice_1500"
design = "designs/lrm_slice_1500.json"

# functional mode and scan shift, the grade's values read first
[[mode]]
name = "func"
sdc = ["constraints/grade_1500.sdc", "constraints/lrm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1500.sdc", "constraints/lrm_slice_shift.sdc"]

[files]
synth = "build/grade_1500/slice/synth/lrm_slice.v"
def = "build/grade_1500/slice/final/lrm_slice.def"
gds = "build/grade_1500/slice/final/lrm_slice.gds"

[frozen]
start = "build/slice/final/lrm_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the chip floorplan of release 1.0, so it keeps the released slice's ports, pin shapes, pin order and outline"
