# Slice hold repair in scan shift mode, at SS and FF together

source flow/slice/setup.tcl
read_db $build_dir/9_cts_repair.odb
read_libraries {SS FF}
read_tree_timing {estimate_parasitics -placement} constraints/lrm_slice_shift.sdc

# The functional constraints put a false path on the chain ends, so the hold
# from scan_in to the first flop of each chain is repaired here alone. Setup
# at the shift rate has nanoseconds to spare.
puts [format "shift mode before repair: hold %.1f ps" [sta::worst_slack -min]]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage shift_hold
report_checks -corner FF -path_delay min -group_path_count 10 -format end -digits 1 \
    > $report_dir/shift_hold_FF.txt
report_checks -corner SS -path_delay min -group_path_count 10 -format end -digits 1 \
    > $report_dir/shift_hold_SS.txt
write_db $build_dir/10_shift_hold.odb
