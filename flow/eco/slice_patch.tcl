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

# The chain's next scan input after the anchor, through the buffers and
# inverter pairs that repair put on its output
proc next_scan_input {net} {
    set work [list $net]
    set seen {}
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        if {[lsearch -exact $seen $net] >= 0} continue
        lappend seen $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} { lappend work [$output getNet] }
                }
            }
        }
    }
    return ""
}

set scan_input [next_scan_input [[$anchor findITerm QN] getNet]]
if {$scan_input eq ""} { error "no scan successor of [$anchor getName]" }
set scan_net [$scan_input getNet]
$scan_input disconnect
set chain_net $scan_net
foreach register [dict get $patch registers] {
    set inst [odb::dbInst_create $block $anchor_master [dict get $register name]]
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
$scan_input connect $chain_net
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
# Each new cell starts at the mean of the base cells it connects to, and the
# legalizer then moves only the new cells to free sites nearby.
set pending $added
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
