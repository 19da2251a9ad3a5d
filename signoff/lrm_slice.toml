include = ["signoff/lrm_slice.limits.toml", "signoff/lrm_slice.common.toml"]
design = "designs/lrm_slice.json"

# functional mode and scan shift
[[mode]]
name = "func"
sdc = ["constraints/lrm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrm_slice_shift.sdc"]

[files]
synth = "build/slice/synth/lrm_slice.v"
def = "build/slice/final/lrm_slice.def"
gds = "build/slice/final/lrm_slice.gds"
