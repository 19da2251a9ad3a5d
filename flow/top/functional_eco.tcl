# Functional ECO of the routed top
# TOP_PRE_ECO_DB names the routed database and TOP_ECO the folder of the edit
# list (patch.tcl, from flow/eco/patch.py). The edit list's cells join the
# routed top beside the cells they connect to, the changed nets are routed
# among the wires that stand, and the top is then repaired on its extracted
# wires as the routed stage does, since the edit moves paths that the routed
# repair had left with little in hand.

source [file join [file dirname [info script]] corners.tcl]
read_corners {SS FF}
read_db $::env(TOP_PRE_ECO_DB)
bar_cells
read_tree_timing constraints/lrm_top_func.sdc {estimate_parasitics -global_routing}

set eco_dir $::env(TOP_ECO)
set rules $platform_dir/rcx_patterns.rules
set drc_report $::env(TOP_BUILD)/9_functional_eco_drc.rpt
source $eco_dir/patch.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The top's changes are logic only. A new register would need a place in a
# scan chain and on a clock leaf, which this stage does not give.
if {[llength [dict get $patch registers]]} {
    error "the edit list adds [llength [dict get $patch registers]] registers, and the top's ECO takes logic only"
}
if {[dict get $patch wrong_after] != 0} {
    error "the edit list leaves [dict get $patch wrong_after] endpoints unlike the new netlist"
}

exact_routed_extraction $rules
puts [format "routed top before the ECO: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Every cell of the routed top keeps its place while the new cells are
# legalized
set base_places [dict create]
foreach inst [$block getInsts] {
    dict set base_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] in {PLACED FIRM}} { $inst setPlacementStatus LOCKED }
}

proc net_of {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

proc inst_of {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name in the routed top" }
    return $inst
}

set changed_nets [dict create]
proc changed {net} {
    global changed_nets
    dict set changed_nets [$net getName] $net
}

global_route -start_incremental

# New logic cells
set added {}
foreach cell [dict get $patch cells] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} { error "no master [dict get $cell master]" }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    dict for {pin net_name} [dict get $cell pins] {
        if {$net_name eq "null" || $net_name eq ""} continue
        set net [net_of $net_name]
        [$inst findITerm $pin] connect $net
        changed $net
    }
    lappend added $inst
}

# Loads that move to new nets
foreach move [dict get $patch moves] {
    set iterm [[inst_of [dict get $move instance]] findITerm [dict get $move pin]]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        changed $old
        $iterm disconnect
    }
    set net [net_of [dict get $move net]]
    $iterm connect $net
    changed $net
}

# Cells left without loads
set removed {}
foreach name [dict get $patch removed] {
    set inst [inst_of $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { changed $net }
    }
    lappend removed "$name [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
}
dict for {name net} $changed_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset changed_nets $name
        odb::dbNet_destroy $net
    }
}

# Each new cell starts at the mean of the placed cells it connects to, and
# the legalizer moves only the new cells to free sites nearby
set pending $added
for {set round 0} {$round < 4 && [llength $pending]} {incr round} {
    set next {}
    foreach inst $pending {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
                lassign [$peer getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} {
            lappend next $inst
            continue
        }
        $inst setLocation [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
        $inst setPlacementStatus PLACED
    }
    set pending $next
}
if {[llength $pending]} { error "[llength $pending] new cells have no placed neighbour" }

global_connect
detailed_placement
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_places $name]} continue
    lassign [dict get $base_places $name] place orient status
    if {$place ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
    $inst setPlacementStatus $status
}
if {$moved} { error "$moved cells of the routed top moved while the new cells were legalized" }

file mkdir $eco_dir
set report [open $eco_dir/eco_cells.txt w]
puts $report "# generated by flow/top/functional_eco.tcl from $::env(TOP_PRE_ECO_DB) and $eco_dir/patch.tcl"
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $report [format "added %-24s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach move [dict get $patch moves] {
    puts $report [format "moved %s/%s to %s" [dict get $move instance] [dict get $move pin] [dict get $move net]]
}
foreach entry $removed { puts $report "removed $entry" }
close $report
puts "functional eco: [llength $added] cells added, [llength [dict get $patch moves]] loads moved,\
 [llength $removed] cells removed, [dict size $changed_nets] nets to route again"

# The changed nets lose their wires and get new guides among those that stand
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
routed_extraction $rules
puts [format "functional eco routed: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Slew on the trees of scan_en and test_mode
# Case analysis holds both inputs in both modes, which hides the slew on
# their trees from repair. On the released top's layout from the frozen RTL
# sign-off read 46 scan-enable pins in the verify engine at up to 0.378 ns
# against 0.32 ns. As the grade does on global routes, they are repaired
# with both inputs free and a tenth of each limit in hand, and the new
# buffers are legalized and routed among the standing wires.
global_route -start_incremental
set held [get_ports {scan_en test_mode}]
unset_case_analysis $held
limit_repair_with_case_ports -slew_margin 10 -cap_margin 10
set_case_analysis 0 $held
detailed_placement
global_route -end_incremental -allow_congestion
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
routed_extraction $rules
puts [format "case ports' trees repaired: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Sign-off's extraction read a slice-to-top path of this top 11.1 ps slower
# than the flow's (-4.8 ps against +6.3 ps, u_slice_3/hit_lane[2] into the
# candidate stage), and the routed repair alone, aimed 12 ps past zero, left
# that path at +5.8 ps on the flow's wires and -4.4 ps in sign-off. Its
# capture leaf was not moved by the late-register step, which keeps every
# leaf within the port registers' reach after the mean. Here a leaf whose
# registers' inputs have less than the margin, whose outputs keep two steps
# in hand and none of which is a port register is clocked one step later,
# and the new buffers are routed among the standing wires.
set eco_setup_margin [expr {max($routed_setup_margin, 12)}]
set ports [port_registers]
set port_names [dict create]
foreach inst $ports { dict set port_names [$inst getName] 1 }
set late_leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]]} continue
    set registers [leaf_registers $inst]
    if {![llength $registers]} continue
    set input [worst_input_slack $registers]
    if {$input >= $eco_setup_margin} continue
    set port 0
    foreach register $registers {
        if {[dict exists $port_names [$register getName]]} { set port 1 }
    }
    if {$port} continue
    set output [worst_output_slack $registers]
    if {$output < $eco_setup_margin + 2 * $register_skew_step} continue
    lappend late_leaves [list $inst $input $output [llength $registers]]
}
global_route -start_incremental
foreach entry $late_leaves {
    lassign $entry leaf input output count
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [$leaf getName]/A] \
        -buffer_name clkbuf_eco_delay -net_name clknet_eco_delay
    puts [format "%s: one buffer ahead for input slack %.1f ps, its %d registers' outputs %.1f ps" \
        [$leaf getName] $input $count $output]
}
detailed_placement
global_route -end_incremental -allow_congestion
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
routed_extraction $rules
puts [format "late leaves: %d, setup %.1f ps, hold %.1f ps" [llength $late_leaves] [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair on extracted wires, as the routed stage does
routed_timing_closure $eco_setup_margin $hold_margin $rules $drc_report
recover_slvt $eco_setup_margin

# Extraction drops the router's metal patches, so the database is routed once
# more and written before the last extraction
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
write_db $::env(TOP_BUILD)/9_functional_eco.odb

exact_routed_extraction $rules
report_stage 9_functional_eco
