# Slice detailed placement and placed timing

source flow/slice/setup.tcl
read_db $build_dir/6_repair.odb
read_libraries
read_timing

detailed_placement
estimate_parasitics -placement

# Legalizing moves cells by up to 20 um next to the SRAMs, so setup is repaired
# once more on the legal placement.
repair_setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage placed
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $report_dir/placed_paths.txt
failing_path_report $report_dir/placed_failing.json
write_db $build_dir/7_place.odb
write_def $build_dir/lrm_slice_placed.def
