# Top antenna check and repair on the global routes

source [file join [file dirname [info script]] corners.tcl]
read_corners {SS FF}
read_db $::env(TOP_BUILD)/7_global_route.odb
bar_cells
read_tree_timing constraints/lrm_top_func.sdc {estimate_parasitics -global_routing}

# The kit's technology LEF states no antenna rules and its library has no
# diode, so any fault found here is repaired with metal bridges alone.
set faults [check_antennas -report_file $::env(TOP_BUILD)/8_antenna_global.txt]
puts "antenna faults on the global routes: $faults"
if {$faults} {
    repair_antennas -jumper_only
    puts "antenna faults after repair: [check_antennas -report_file $::env(TOP_BUILD)/8_antenna_repaired.txt]"
}

write_guides $::env(TOP_BUILD)/8_antenna.guide
write_db $::env(TOP_BUILD)/8_antenna.odb
