# The hand-off netlist of one level at one corner, with its parasitics
# CORNER names the corner.

source [file join [file dirname [info script]] libraries.tcl]
set corner $::env(CORNER)

# The clock gates' views without the held-enable condition, as sign-off reads
# them. With the kit's, a gate whose test enable is held in shift mode passes
# no clock edge, and its registers go untimed.
set seq_dir $handoff/work/seq
read_physical
read_corner $corner
read_verilog $handoff/netlist/$design.v
link_design $design
read_spef $handoff/spef/${design}_$corner.spef
require_parasitics ${design}_$corner.spef
set ::clock_tree_built 1

# Checks that sign-off times as well
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
