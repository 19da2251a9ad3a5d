# ECO slice: timing repair of the patched paths on extracted wires

source flow/slice/setup.tcl
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports

read_db $eco_dir/2_route.odb
read_libraries {SS FF}
read_tree_timing {estimate_parasitics -global_routing}

# The patch's new cells come at the smallest sizes that synthesis chose for
# an unplaced netlist, and the wait count's high bit now reaches all sixteen
# arbiters. Only the patched paths fail, so only they are sized and buffered.
# Each round is routed and extracted anew, as in the base's routed repair.
# The clock tree is frozen: its cells keep their places and sizes, so the
# legalizer shifts other cells around them
set tree_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]] || [string match ICG* $master]} {
        lappend tree_cells $inst
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
}
puts "eco repair: [llength $tree_cells] clock tree cells held"

set rules $platform/rcx_patterns.rules
routed_extraction $rules
puts [format "eco before repair: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
eco_setup_repair 12 $rules $report_dir/repair_drc.rpt
detailed_route -output_drc $report_dir/repair_drc.rpt -verbose 1
foreach inst $tree_cells {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
}
write_db $eco_dir/3_repair.odb

exact_routed_extraction $rules
puts [format "eco repaired: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_stage repair
foreach corner {SS FF} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format end -digits 1 \
        > $report_dir/repair_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format end -digits 1 \
        > $report_dir/repair_hold_$corner.txt
}
report_checks -corner SS -path_delay max -through [get_pins eco_*/Y] -digits 1 -fields {cap slew fanout} \
    > $report_dir/repair_eco_path.txt
