include = ["signoff/lrm_top.limits.toml", "signoff/lrm_top.common.toml"]
design = "design.json"

# functional mode and scan shift
[[mode]]
name = "func"
sdc = ["constraints/lrm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrm_top_shift.sdc"]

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
synth = "build/top/function_synth/lrm_top.v"
def = "build/top/final/lrm_top.def"
gds = "build/top/final/lrm_top.gds"

# The hardened slice: its abstract as its own flow writes it from the routed
# database, and its Liberty on the parasitics of its own whole sign-off run
# (make slice-signoff-views), as the delivered views are
[[macro]]
name = "lrm_slice"
lef = "build/slice/views/lrm_slice.lef"
lib = { slow = "build/slice/signoff_views/lrm_slice_SS.lib", typical = "build/slice/signoff_views/lrm_slice_TT.lib", fast = "build/slice/signoff_views/lrm_slice_FF.lib" }
gds = "build/slice/final/lrm_slice.gds"
