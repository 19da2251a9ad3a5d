# Top detailed route, and timing on its extracted wires

source [file join [file dirname [info script]] corners.tcl]
read_corners {SS FF}
read_db $::env(TOP_BUILD)/8_antenna.odb
bar_cells
read_tree_timing constraints/lrm_top_func.sdc {estimate_parasitics -global_routing}

# Route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $::env(TOP_BUILD)/9_route_drc.rpt -verbose 1
write_db $::env(TOP_BUILD)/9_route.odb

# Timing on the extracted wires
# The database is written before extraction, which drops the router's metal
# patches.
exact_routed_extraction $platform_dir/rcx_patterns.rules
report_stage 9_route
