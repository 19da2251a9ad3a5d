# ECO revision: the patch on the routed base slice, with the same limits
include = ["signoff/lrm_slice.limits.toml", "signoff/lrm_slice.common.toml"]
name = "lrm_slice-eco"
design = "designs/lrm_slice_eco.json"

# functional mode and scan shift
[[mode]]
name = "func"
sdc = ["constraints/lrm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrm_slice_shift.sdc"]

[files]
synth = "build/eco/slice/synth/lrm_slice.v"
def = "build/eco/slice/final/lrm_slice.def"
gds = "build/eco/slice/final/lrm_slice.gds"

[frozen]
start = "build/slice/final/lrm_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_master.pending_wait*"]
reason = "the ECO's two wait-count flops join the ungated clock leaf of the pending insert's valid bit, as the specification asks of new flops"

# At most 250 cells added or moved, the specification's bound for the ECO
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250
