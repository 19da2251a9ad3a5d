# ECO slice: the patched nets routed among the base's wires

source flow/slice/setup.tcl
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports

read_db $eco_dir/1_patch.odb
read_guides $eco_dir/1_patch.guide
read_libraries {SS FF}
read_tree_timing {estimate_parasitics -global_routing}

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
write_db $eco_dir/2_route.odb

set rules $platform/rcx_patterns.rules
exact_routed_extraction $rules
puts [format "eco routed: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
foreach corner {SS FF} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format end -digits 1 \
        > $report_dir/route_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format end -digits 1 \
        > $report_dir/route_hold_$corner.txt
}
report_checks -corner SS -path_delay max -through [get_pins eco_*/Y] -digits 1 -fields {cap slew fanout} \
    > $report_dir/route_eco_path.txt
