# Scan stitching by location: chain i runs from scan_in[i] to scan_out[i]

source flow/slice/setup.tcl
read_db $build_dir/4_global.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Order
# The flops are taken column by column over the core, up one column and down
# the next, and the order is cut into eight chains of equal length, so each
# chain covers a compact piece of the slice.
set chains 8
set column_width [expr {int(10.0 * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set column [expr {($x - [$core xMin]) / $column_width}]
    lappend flops [list $column [expr {$column % 2 ? -$y : $y}] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set count [llength $flops]
if {$count < $chains} { error "only $count scan flops" }

# Nets that lose their last load go, with the tie cells and buffers that drove them.
proc drop_unloaded {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { return }
    }
    if {[llength [$net getBTerms]]} return
    odb::dbNet_destroy $net
    foreach iterm $drivers {
        set inst [$iterm getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { drop_unloaded $input }
    }
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Stitch
set lengths {}
set wire 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set previous [port_net $block scan_in\[$chain\]]
    set place {}
    for {set index $first} {$index <= $last} {incr index} {
        set inst [lindex $flops $index 2]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_chain_${chain}_$index]
            $output connect $previous
        }
        lassign [$inst getLocation] x y
        if {[llength $place]} {
            set wire [expr {$wire + abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        }
        set place [list $x $y]
    }
    set port [$block findBTerm scan_out\[$chain\]]
    set old [$port getNet]
    $port connect $previous
    if {$old ne "NULL"} { drop_unloaded $old }
    lappend lengths [expr {$last - $first + 1}]
}

puts "scan stitch: $count flops in $chains chains of [join $lengths {, }]"
puts [format "scan stitch: %.0f um of wire between flops" [expr {double($wire) / $dbu}]]
report_stage scan_stitch 0
write_db $build_dir/5_stitch.odb
