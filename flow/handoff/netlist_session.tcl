# The hand-off netlist of one level at one corner, with its parasitics
# CORNER names the corner.

source [file join [file dirname [info script]] libraries.tcl]
set corner $::env(CORNER)
read_physical
read_corner $corner
read_verilog $handoff/netlist/$design.v
link_design $design
read_spef $handoff/spef/${design}_$corner.spef
set ::clock_tree_built 1
