# Slice antenna check and repair on the global routes

source flow/slice/setup.tcl
read_db $build_dir/11_global_route.odb
read_libraries {SS FF}
read_tree_timing {estimate_parasitics -global_routing}

# The kit's technology LEF states no antenna rules and its library has no
# diode, so any fault found here is repaired with metal bridges alone.
set faults [check_antennas -report_file $report_dir/antenna_global.txt]
puts "antenna faults on the global routes: $faults"
if {$faults} {
    repair_antennas -jumper_only
    puts "antenna faults after repair: [check_antennas -report_file $report_dir/antenna_repaired.txt]"
}

report_stage antenna
write_guides $build_dir/12_antenna.guide
write_db $build_dir/12_antenna.odb
