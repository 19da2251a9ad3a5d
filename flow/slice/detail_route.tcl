# Slice detailed route and repair on extracted wires

source flow/slice/setup.tcl
read_db $build_dir/12_antenna.odb
read_libraries {SS FF}
read_tree_timing {estimate_parasitics -global_routing}

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
write_db $build_dir/13_route.odb

# Repair on extracted wires
# Setup and hold are read again at SS and FF on the router's wires, and each
# round of repair is routed and extracted anew. Setup keeps 12 ps in hand for
# the sign-off extraction, which read a beat input path 6 ps slower than this
# one.
set rules $platform/rcx_patterns.rules
routed_extraction $rules
puts [format "routed: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
routed_timing_repair 12 $hold_margin $rules $report_dir/route_drc.rpt

# Extraction drops the router's metal patches, so the database is routed once
# more and written before the last extraction.
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
write_db $build_dir/14_route_repair.odb

exact_routed_extraction $rules
report_stage route
foreach corner {SS FF} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format end -digits 1 \
        > $report_dir/route_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format end -digits 1 \
        > $report_dir/route_hold_$corner.txt
}
