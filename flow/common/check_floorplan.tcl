# Placed design and flow settings against the floorplan
# CHECK_LEVEL names the level (slice), CHECK_DB its database.

set level $::env(CHECK_LEVEL)
source flow/$level/setup.tcl
read_db $::env(CHECK_DB)

# The plan of each level
set plans {
    slice {
        utilization 56.0
        pin_edge west
        pin_layers {M4 M6}
        supply_pin_layer M6
        top_layer M6
        macro fakeram_256x128
        macro_count 16
        orientations {R0 MY}
        channel 20.0
        halo 2.0
        chains 8
    }
}
if {![dict exists $plans $level]} { error "no floorplan plan for level $level" }
set plan [dict get $plans $level]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}
proc fault {text} { lappend ::faults $text }
proc um {value} { expr {double($value) / $::dbu} }

# Utilization
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
if {$utilization > [dict get $plan utilization]} {
    fault [format "utilization %.1f %% is over %.1f %%" $utilization [dict get $plan utilization]]
}

# Routing layers
set top [$tech findLayer [dict get $plan top_layer]]
set top_level [$top getRoutingLevel]
if {$top_layer ne [dict get $plan top_layer]} { fault "flow's top layer is $top_layer" }
if {[lindex [split $signal_layers -] end] ne [dict get $plan top_layer]} { fault "flow routes signals on $signal_layers" }
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                fault "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}

# Pins
set signal_pins 0
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne [dict get $plan supply_pin_layer]} { fault "supply pin [$bterm getName] on $layer" }
                continue
            }
            incr signal_pins
            if {$layer ni [dict get $plan pin_layers]} { fault "pin [$bterm getName] on $layer" }
            set edge [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                            [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
            if {$edge ne [dict get $plan pin_edge]} { fault "pin [$bterm getName] on the $edge edge" }
        }
    }
    if {![llength [$bterm getBPins]]} { fault "pin [$bterm getName] is not placed" }
}

# Macros: orientation, and pins facing another macro across a channel
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [dict get $plan macro]} { lappend macros $inst }
}
if {[llength $macros] != [dict get $plan macro_count]} {
    fault "[llength $macros] of [dict get $plan macro_count] macros [dict get $plan macro]"
}
foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni [dict get $plan orientations]} { fault "macro [$inst getName] is $orient" }
    if {![$inst isFixed]} { fault "macro [$inst getName] is not fixed" }
}
foreach inst $macros {
    set box [$inst getBBox]
    set facing 0
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$inst getOrient] eq "MY" && [$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin]} {
            set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
        } elseif {[$inst getOrient] eq "R0" && [$other getOrient] eq "MY" && [$other_box yMin] == [$box yMin]} {
            set gap [um [expr {[$box xMin] - [$other_box xMax]}]]
        } else continue
        if {abs($gap - [dict get $plan channel]) < 0.5} { set facing 1 }
    }
    if {!$facing} { fault "macro [$inst getName] faces no macro across a [dict get $plan channel] um channel" }
}

# Keep-outs: no cell in a macro's halo, and no blockage over its density cap
set halo [expr {int([dict get $plan halo] * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            fault "cell [$inst getName] in the halo of [$macro getName]"
        }
    }
}
foreach blockage [$block getBlockages] {
    set region [$blockage getBBox]
    set cap [$blockage getMaxDensity]
    set used 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set dx [expr {min([$box xMax], [$region xMax]) - max([$box xMin], [$region xMin])}]
        set dy [expr {min([$box yMax], [$region yMax]) - max([$box yMin], [$region yMin])}]
        if {$dx > 0 && $dy > 0} { set used [expr {$used + double($dx) * $dy}] }
    }
    set density [expr {100.0 * $used / (double([$region dx]) * [$region dy])}]
    if {$cap == 0 && $used > 0 || $cap > 0 && $density > $cap + 10} {
        fault [format "blockage at (%.1f %.1f) holds %.0f %% of cells, cap %.0f %%" \
            [um [$region xMin]] [um [$region yMin]] $density $cap]
    }
}

# Scan chains: scan_in[i] through SI and QN, and through buffers, to scan_out[i]
# The functional fanout of a flop passes buffers too, so only SI pins and
# scan_out ports count as the next stage.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} { incr scan_flops }
}
proc next_stage {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return $found
}
set chained 0
set chain_count 0
while 1 {
    set port [$block findBTerm scan_in\[$chain_count\]]
    if {$port eq "NULL"} break
    set net [$port getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next [next_stage $net]
        if {[llength $next] != 1} {
            fault "chain $chain_count splits or stops after $length flops ([llength $next] ways)"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} { set end $object; break }
        incr length
        if {[info exists visited($object)]} { fault "flop [$object getName] is in two chains"; break }
        set visited($object) 1
        set net [[$object findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain_count\]"} { fault "chain $chain_count ends at '$end'" }
    incr chained $length
    incr chain_count
}
if {$chain_count != [dict get $plan chains]} { fault "$chain_count chains, not [dict get $plan chains]" }
if {$chained != $scan_flops} { fault "$chained of $scan_flops scan flops are in chains" }

puts [format "check: utilization %.1f %%, %d signal pins, %d macros, %d chains of %d scan flops" \
    $utilization $signal_pins [llength $macros] $chain_count $scan_flops]
if {[llength $faults]} {
    foreach text [lrange $faults 0 49] { puts "check: FAIL $text" }
    puts "check: [llength $faults] faults"
    exit 1
}
puts "check: PASS"
