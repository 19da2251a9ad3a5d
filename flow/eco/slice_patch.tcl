# ECO on the routed base slice: the patch's cells join the database

source flow/slice/setup.tcl
set base_db build/slice/final/lrm_slice.odb
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir

read_db $base_db
read_libraries {SS FF}
read_tree_timing {estimate_parasitics -placement}

source $eco_dir/patch.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Fill goes, and comes back once the patch is routed. The global router
# follows every edit from here on, with the same reserve as the base.
remove_fillers
set_global_routing_layer_adjustment $signal_layers 0.20
global_route -start_incremental

# Every cell of the base keeps its place
set base_cells [$block getInsts]
set base_places [dict create]
foreach inst $base_cells {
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
    if {$inst eq "NULL"} { error "no instance $name in the base" }
    return $inst
}

# Nets whose pins change, for rerouting
set changed_nets [dict create]
proc changed {net} {
    global changed_nets
    dict set changed_nets [$net getName] $net
}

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

# New registers: scan flops like the pending insert's valid bit, on its clock
# leaf and its scan enable, placed into its chain right behind it
set anchor [inst_of [dict get $patch anchor]]
set anchor_master [$anchor getMaster]
set clock_net [[$anchor findITerm CLK] getNet]
set enable_net [[$anchor findITerm SE] getNet]

# The chain's next element after the anchor. Where repair put hold buffers
# between the anchor and its successor, and they serve the chain alone, the
# new flops go in front of them, so that the successor keeps its hold delay.
# Otherwise they go right in front of the successor's scan input.
proc next_scan_element {net} {
    set work [list [list $net ""]]
    set seen {}
    while {[llength $work]} {
        lassign [lindex $work 0] net first
        set work [lrange $work 1 end]
        if {[lsearch -exact $seen $net] >= 0} continue
        lappend seen $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set hop [expr {$first eq "" ? $iterm : $first}]
            if {[[$iterm getMTerm] getName] eq "SI"} { return [list $hop $iterm] }
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} { lappend work [list [$output getNet] $hop] }
                }
            }
        }
    }
    return ""
}

proc serves_chain_alone {hop scan_input} {
    set iterm $hop
    while {$iterm ne $scan_input} {
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(BUF|HB)} $master]} { return 0 }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal]} { set net [$output getNet] }
        }
        set loads [lsearch -all -inline -not [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? "" : $term}}] ""]
        if {[llength $loads] != 1} { return 0 }
        set iterm [lindex $loads 0]
    }
    return 1
}

lassign [next_scan_element [[$anchor findITerm QN] getNet]] first_hop scan_input
if {$scan_input eq ""} { error "no scan successor of [$anchor getName]" }
if {$first_hop ne $scan_input && [serves_chain_alone $first_hop $scan_input]} {
    set scan_input $first_hop
    puts "eco patch: new flops go in front of the hold buffers before [[[lindex [next_scan_element [[$anchor findITerm QN] getNet]] 1] getInst] getName]"
}
set scan_net [$scan_input getNet]
$scan_input disconnect
set chain_net $scan_net
foreach register [dict get $patch registers] {
    # The database keeps brackets in a flop's name escaped, as the base's
    # flops have them, so that the name is not read as a bus bit
    set name [string map {[ \\[ ] \\]} [dict get $register name]]
    set inst [odb::dbInst_create $block $anchor_master $name]
    [$inst findITerm D] connect [net_of [dict get $register data]]
    [$inst findITerm QN] connect [net_of [dict get $register output]]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect $chain_net
    changed $chain_net
    changed [net_of [dict get $register data]]
    changed [net_of [dict get $register output]]
    set chain_net [net_of [dict get $register output]]
    lappend added $inst
}

# The successor sits on another clock leaf, which sign-off's fast corner reads
# up to 35 ps later than the new flops' leaf, so its scan input gets a hold
# buffer as the base's chain hops do.
set hold_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_scan_hold]
set hold_net [odb::dbNet_create $block eco_net_scan_hold]
[$hold_buffer findITerm A] connect $chain_net
[$hold_buffer findITerm Y] connect $hold_net
$scan_input connect $hold_net
changed $hold_net
lappend added $hold_buffer
changed $clock_net
changed $enable_net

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

# Base cells left without loads
set removed {}
foreach name [dict get $patch removed] {
    set inst [inst_of $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { changed $net }
    }
    lappend removed $name
    odb::dbInst_destroy $inst
}
dict for {name net} $changed_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset changed_nets $name
        odb::dbNet_destroy $net
    }
}

# Places
# The new flops start on the anchor, so that the clock leaf they join stays
# compact. Each other new cell starts at the mean of the base cells it
# connects to, and the legalizer then moves only the new cells to free sites
# nearby.
lassign [$anchor getLocation] anchor_x anchor_y
set pending {}
foreach inst $added {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        $inst setLocation $anchor_x $anchor_y
        $inst setPlacementStatus PLACED
    } else {
        lappend pending $inst
    }
}
for {set round 0} {$round < 4 && [llength $pending]} {incr round} {
    set next {}
    foreach inst $pending {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $clock_net || $net eq $enable_net} continue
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
        set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
        set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set pending $next
}
if {[llength $pending]} { error "[llength $pending] new cells have no placed neighbour" }

global_connect
detailed_placement
check_placement -verbose

# Moved base cells would show here, and none may move
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_places $name]} continue
    lassign [dict get $base_places $name] place orient status
    if {$place ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
    $inst setPlacementStatus $status
}

set report [open $report_dir/patch_cells.txt w]
puts $report "# generated by flow/eco/slice_patch.tcl"
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $report [format "added %-45s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name $removed { puts $report "removed $name" }
close $report
puts "eco patch: [llength $added] cells added, [llength $removed] removed, $moved base cells moved,\
 [dict size $changed_nets] nets to reroute"

# Nets to reroute
# Their old wires go, and the global router gives them new guides among the
# base's wires.
set file [open $eco_dir/changed_nets.txt w]
puts $file [join [dict keys $changed_nets] \n]
close $file
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -through [get_nets -quiet [dict keys $changed_nets]] -group_path_count 5 \
    -format end -digits 1 > $report_dir/patch_setup.txt
write_guides $eco_dir/1_patch.guide
write_db $eco_dir/1_patch.odb
