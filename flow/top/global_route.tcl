# Top global route and repair on its wires

source [file join [file dirname [info script]] corners.tcl]
read_corners {SS FF}
read_db $::env(TOP_BUILD)/6_cts_repair.odb
bar_cells
read_tree_timing constraints/lrm_top_func.sdc {estimate_parasitics -placement}

# Route
# Signals take M2 to M7 and the tree M4 to M7. M8 and M9 carry only the
# supply straps. The fingerprint buses cross the verify cache on M5 to M7
# and meet the slices' and SRAMs' pins along the logic columns, which leaves
# no capacity to hold back there. Only M2 and M3, where the cells' pins are
# reached, keep a tenth for the detailed router.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.10
set_global_routing_layer_adjustment M4-M7 0.0

# Gcells stay over capacity where wires turn into the slices' pins at the
# channel mouths and into the SRAMs' pins on the verify cache's west face.
# The route is kept with them and left to the detailed router, and their
# count goes into the stage summary.
set congestion_report $::env(TOP_BUILD)/7_congestion.rpt
file delete -force $congestion_report
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -allow_congestion -verbose
estimate_parasitics -global_routing
puts [format "on global routes: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair
# The top's tree slows more on its routes than the branches to the slices,
# so these are balanced again first. Slew and setup are repaired here, and
# hold only behind the tree, because the clock tree on global routes reads
# skews that led hold repair to add over 8,000 buffers. The new and moved
# cells are routed incrementally, so that the routes that stand are kept.
global_route -start_incremental
balance_top_and_slices {estimate_parasitics -global_routing}

# The tree's deep padding branches, balanced on estimated wires, spread by
# about 70 ps on global routes (1% to 99% of the registers' arrivals), so
# the tree is evened out again on these wires.
even_clock_tree $clock_skew
estimate_parasitics -global_routing
delay_late_gates {estimate_parasitics -global_routing}
delay_late_registers {estimate_parasitics -global_routing}
repair_design_on_routes
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
estimate_parasitics -global_routing

report_stage 7_global_route
# The router writes its congestion report only where overflow is left.
set overflow 0
if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    set overflow [regexp -all {bbox = } [read $channel]]
    close $channel
}
set summary [open $::env(TOP_BUILD)/7_global_route_summary.txt a]
puts $summary [format "%-14s %7d" overflow_gcells $overflow]
close $summary
write_guides $::env(TOP_BUILD)/7_global_route.guide
write_db $::env(TOP_BUILD)/7_global_route.odb
