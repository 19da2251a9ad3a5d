# ECO revision: the top's own layout unchanged, with the ECO slice in place
include = ["signoff/lrm_top.limits.toml", "signoff/lrm_top.common.toml"]
name = "lrm_top-eco"
design = "designs/lrm_top_eco.json"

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
plusargs = ["+test=match_fifo +seed=1 +revision=eco"]

# The register port across a register-port reset while an access that the
# core has seen waits for the sweep, at two phases of reg_clk; make
# check-reg-port runs it in every configuration.
[[extra_bench]]
top = "lrm_reg_port_tb"
files = ["tests/reg_port/reg_port_tb.sv"]
plusargs = ["+reg_phase_ns=3.3", "+reg_phase_ns=8.1"]

[files]
synth = "build/top/function_synth/lrm_top.v"
def = "build/eco/top/final/lrm_top.def"
gds = "build/eco/top/final/lrm_top.gds"

# The top's DEF is the base's, byte for byte, and sign-off refuses a start
# that equals the final layout, so the start is the base's routed netlist,
# which judges ports, netlist, clock tree and logic. Pins, pin order and
# outline follow from the identical DEF.
[frozen]
start = "build/top/final/lrm_top.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the top keeps its own layout for the ECO, and only the slice inside it changes"

# The ECO slice: its abstract as the ECO stage writes it, its Liberty on the
# parasitics of its own whole sign-off run (make eco-signoff-views), and that
# run
[[macro]]
name = "lrm_slice"
lef = "build/eco/slice/views/lrm_slice.lef"
lib = { slow = "build/eco/slice/signoff_views/lrm_slice_SS.lib", typical = "build/eco/slice/signoff_views/lrm_slice_TT.lib", fast = "build/eco/slice/signoff_views/lrm_slice_FF.lib" }
gds = "build/eco/slice/final/lrm_slice.gds"
report = "build/signoff/lrm_slice-eco/report.json"
