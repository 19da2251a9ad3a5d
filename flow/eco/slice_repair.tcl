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
# Masters before the repair, to find the cells it adds or resizes
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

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

# Hold of the paths that the patch made, at FF on extracted wires. A margin
# just under zero leaves out the padding of endpoints that already meet hold,
# which would add buffers across the whole slice. Only the new buffers are
# legalized.
exact_routed_extraction $rules
repair_timing -hold -hold_margin -0.5
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# Every net of a cell that the patch or the repair added, resized or moved is
# routed once more from new guides. The repair's own routing left some of
# them short of a resized cell's pins, which the sign-off extraction reads as
# open, while the router's check did not.
set block [ord::get_db_block]
set rerouted [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set fresh [string match eco_* $name]
    if {[dict exists $before $name]} {
        if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} { set fresh 1 }
    } else {
        set fresh 1
    }
    if {!$fresh} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set rerouted [$net getName] $net }
    }
}
foreach name [split [string trim [read [set file [open $eco_dir/changed_nets.txt]]]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set rerouted $name $net }
}
close $file
puts "eco repair: [dict size $rerouted] nets routed again"
set_global_routing_layer_adjustment $signal_layers 0.20
global_route -start_incremental
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $report_dir/repair_congestion.rpt
detailed_route -output_drc $report_dir/repair_drc.rpt -verbose 1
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
