# 1.5 GHz grade of the top: the base revision at 666 ps, with the grade's
# slices, on the released outline, pins and M9 straps
include = ["signoff/lrm_top_1500.limits.toml", "signoff/lrm_top.common.toml"]
name = "lrm_top_1500"
design = "designs/lrm_top_1500.json"

# functional mode and scan shift, the grade's values read first
[[mode]]
name = "func"
sdc = ["constraints/grade_1500.sdc", "constraints/lrm_top_func.sdc", "constraints/grade_1500_lrm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1500.sdc", "constraints/lrm_top_shift.sdc"]

# The match FIFO's run of the bench (+test=match_fifo). The bench check
# takes twelve runs at most, and design.json holds twelve others, so this run
# is an extra bench here, which coverage and mutants count outside the
# release bars, and make check-match-fifo runs it in every configuration.
[[extra_bench]]
top = "lrm_tb"
files = ["tb/lrm_model.sv", "tb/lrm_tb.sv"]
plusargs = ["+test=match_fifo +seed=1"]

# The register port across a register-port reset while an access that the
# core has seen waits for the sweep, at two phases of reg_clk; make
# check-reg-port runs it in every configuration.
[[extra_bench]]
top = "lrm_reg_port_tb"
files = ["tests/reg_port/reg_port_tb.sv"]
plusargs = ["+reg_phase_ns=3.3", "+reg_phase_ns=8.1"]

[files]
synth = "build/grade_1500/top/function_synth/lrm_top.v"
def = "build/grade_1500/top/final/lrm_top.def"
gds = "build/grade_1500/top/final/lrm_top.gds"

[frozen]
start = "build/top/final/lrm_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M9"]
reason = "the grade drops into the chip floorplan of release 1.0, whose supply grid joins the top's M9 straps, so it keeps the released top's ports, pin shapes, pin order, outline and M9"

# The grade's hardened slice: its abstract as its own flow writes it, its
# Liberty on the parasitics of its own whole sign-off run (make GRADE=1500
# slice-signoff-views), and that run
[[macro]]
name = "lrm_slice"
lef = "build/grade_1500/slice/views/lrm_slice.lef"
lib = { slow = "build/grade_1500/slice/signoff_views/lrm_slice_SS.lib", typical = "build/grade_1500/slice/signoff_views/lrm_slice_TT.lib", fast = "build/grade_1500/slice/signoff_views/lrm_slice_FF.lib" }
gds = "build/grade_1500/slice/final/lrm_slice.gds"
report = "build/signoff/lrm_slice_1500/report.json"
