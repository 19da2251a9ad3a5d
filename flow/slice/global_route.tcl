# Slice global route and repair on its wires

source flow/slice/setup.tcl
read_db $build_dir/10_shift_hold.odb
read_libraries {SS FF}
read_tree_timing {estimate_parasitics -placement}

# Route
# Signals stay on M2 to M6 and the tree on M4 to M6, so M7 and above are left
# to the top. A fifth of every layer is held back for the detailed router's
# pin access, which is most crowded in the pin strip and at the channel mouths.
set_global_routing_layer_adjustment $signal_layers 0.20
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "on global routes: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair
# The repairs add a few thousand hold buffers, so the design is routed again
# in full afterwards, which takes seconds here.
repair_design
repair_setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

report_stage global_route
foreach corner {SS FF} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format end -digits 1 \
        > $report_dir/global_route_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format end -digits 1 \
        > $report_dir/global_route_hold_$corner.txt
}
write_guides $build_dir/11_global_route.guide
write_db $build_dir/11_global_route.odb
