# Slice repair behind the clock tree, at SS and FF together

source flow/slice/setup.tcl
read_db $build_dir/8_cts.odb
read_libraries {SS FF}
read_tree_timing {estimate_parasitics -placement}

puts [format "before repair: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

repair_design
estimate_parasitics -placement
repair_setup

# Hold at FF
# Every fakeram input needs 50 ps of hold, which the SRAMs' early clock covers
# almost everywhere. Most hold buffers go on the scan chains instead, where a
# flop's output runs straight to its neighbour's scan input.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# The hold buffers and legalizing cost some setup
repair_setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage cts_repair
foreach corner {SS FF} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format end -digits 1 \
        > $report_dir/cts_repair_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format end -digits 1 \
        > $report_dir/cts_repair_hold_$corner.txt
}
write_db $build_dir/9_cts_repair.odb
