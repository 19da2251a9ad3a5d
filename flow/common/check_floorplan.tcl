# Placed design and flow settings against the floorplan
# CHECK_LEVEL names the level (slice or top), CHECK_DB its database.

set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_DB)

# The plan of each level
# A macro rule gives the count, the orientations of the west and the east
# macro of a pair and the gap between them, so the slice's banks face a
# channel and the top's SRAMs face the middle column. Blocks of block_grid
# stand on that grid, and the SRAMs of pins_off_tracks have no M5 track
# through the pins on their pin edge. A pin order runs west to
# east, each bus from bit 0 up, and the ports of a braced group may come in
# any order among themselves.
set plans {
    slice {
        utilization 56.0
        pin_edge west
        pin_layers {M4 M6}
        supply_pin_layer M6
        routing_layer M6
        supply_layers {M1 M2 M5 M6}
        macros {fakeram_256x128 {16 MY R0 20.0}}
        keep_outs {fakeram_256x128 2.0}
        chains 8
        chain_clocks {clk {0 7}}
    }
    top {
        die {663.0 442.0}
        pin_order {
            south {in_data in_valid in_ready clk rst_n rec_ready rec_valid rec_data}
            north {reg_clk reg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata
                   {scan_en test_mode scan_in scan_out}}
        }
        middle_pins {clk rst_n}
        middle_tolerance 2.0
        pin_layers {M5 M7}
        supply_pin_layer M9
        routing_layer M7
        supply_layers {M1 M2 M5 M6 M7 M8 M9}
        slices {lrm_slice 4 12.0 M6}
        macros {fakeram7_256x256 {8 MY R0 28.2} fakeregfile_128x64 {2 MY R0 28.2}}
        under {fakeregfile_128x64 fakeram7_256x256}
        block_grid {lrm_slice 0.192}
        pins_off_tracks {fakeram7_256x256 fakeregfile_128x64}
        keep_outs {fakeram7_256x256 2.0 fakeregfile_128x64 2.0 lrm_slice 0.0}
        chains 48
        slice_chains 8
        chain_clocks {clk {32 46} reg_clk {47 47}}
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
proc instances_of {master_name} {
    lmap inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set inst
    }
}

# Outline and utilization
if {[dict exists $plan die]} {
    lassign [dict get $plan die] width height
    if {abs([um [$die dx]] - $width) > 0.001 || abs([um [$die dy]] - $height) > 0.001} {
        fault [format "die is %.3f x %.3f um, not %s x %s" [um [$die dx]] [um [$die dy]] $width $height]
    }
}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
if {[dict exists $plan utilization] && $utilization > [dict get $plan utilization]} {
    fault [format "utilization %.1f %% is over %.1f %%" $utilization [dict get $plan utilization]]
}

# Routing and supply layers
set routing_layer [dict get $plan routing_layer]
set routing_top [$block getMaxRoutingLayer]
if {$routing_top <= 0} {
    fault "the flow sets no routing layers, and signals must stop at $routing_layer"
} elseif {$routing_top != [[$tech findLayer $routing_layer] getRoutingLevel]} {
    fault "signals route up to [[$tech findRoutingLayer $routing_top] getName], not $routing_layer"
}
set supply_layers [dict get $plan supply_layers]
set supply_top [[$tech findLayer [lindex $supply_layers end]] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set used {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict incr used [[$box getTechLayer] getName] }
        }
    }
    dict for {layer count} $used {
        if {[[$tech findLayer $layer] getRoutingLevel] > $supply_top} { fault "[$net getName] has $count wires on $layer" }
    }
    foreach layer $supply_layers {
        if {![dict exists $used $layer]} { fault "[$net getName] has no wire on $layer" }
    }
}

# Pin order by edge
set edge_of {}
set rank_of {}
if {[dict exists $plan pin_order]} {
    dict for {edge groups} [dict get $plan pin_order] {
        set rank 0
        foreach group $groups {
            foreach base $group {
                set bits {}
                foreach bterm [$block getBTerms] {
                    if {[regexp "^${base}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - index]} {
                        lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
                    }
                }
                if {![llength $bits]} { fault "no port $base for the $edge edge" }
                foreach bit [lsort -integer -index 0 $bits] {
                    dict set edge_of [lindex $bit 1] $edge
                    dict set rank_of [lindex $bit 1] $rank
                    if {[llength $group] == 1} { incr rank }
                }
            }
            incr rank
        }
    }
}

# Pins: layer, edge and order
set signal_pins 0
set along {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne [dict get $plan supply_pin_layer]} { fault "supply pin $name on $layer" }
                continue
            }
            incr signal_pins
            if {$layer ni [dict get $plan pin_layers]} { fault "pin $name on $layer" }
            set edge [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                            [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
            if {[dict exists $plan pin_edge]} {
                set planned [dict get $plan pin_edge]
            } elseif {[dict exists $edge_of $name]} {
                set planned [dict get $edge_of $name]
            } else {
                set planned ""
            }
            set where [expr {$edge eq "inside" ? "inside the die" : "on the $edge edge"}]
            if {$planned eq ""} {
                fault "pin $name lies $where and in no pin order"
            } elseif {$edge ne $planned} {
                fault "pin $name lies $where, not on the $planned edge"
            }
            set position [expr {$edge in {south north} ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
            dict lappend along $edge [list $position $name]
        }
    }
    if {!$supply && ![llength [$bterm getBPins]]} { fault "pin $name is not placed" }
}
dict for {edge pins} $along {
    set ahead [expr {$edge in {south north} ? "east" : "north"}]
    set previous ""
    foreach pin [lsort -integer -index 0 $pins] {
        set name [lindex $pin 1]
        if {![dict exists $rank_of $name]} continue
        if {$previous ne "" && [dict get $rank_of $name] < [dict get $rank_of $previous]} {
            fault "pin $name lies $ahead of $previous on the $edge edge"
        }
        set previous $name
    }
}
if {[dict exists $plan middle_pins]} {
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    foreach name [dict get $plan middle_pins] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} continue
        set box [$bterm getBBox]
        set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle)}]]
        if {$offset > [dict get $plan middle_tolerance]} {
            fault [format "pin %s lies %.1f um from the middle of its edge" $name $offset]
        }
    }
}

# Slices: one in each corner, pin edges toward the spine, narrow channels
if {[dict exists $plan slices]} {
    lassign [dict get $plan slices] slice_master slice_count channel slice_layer
    set slices [instances_of $slice_master]
    if {[llength $slices] != $slice_count} { fault "[llength $slices] of $slice_count slices $slice_master" }
    set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set corners {}
    foreach inst $slices {
        set box [$inst getBBox]
        set side [expr {[$box xMin] + [$box xMax] < 2 * $middle_x ? "west" : "east"}]
        set end [expr {[$box yMin] + [$box yMax] < 2 * $middle_y ? "south" : "north"}]
        set orient [expr {$side eq "west" ? "MY" : "R0"}]
        if {[$inst getOrient] ne $orient} { fault "slice [$inst getName] on the $side side is [$inst getOrient], not $orient" }
        if {[dict exists $corners $side $end]} {
            fault "slices [[dict get $corners $side $end] getName] and [$inst getName] share the $end $side corner"
        }
        dict set corners $side $end $inst
    }
    foreach side {west east} {
        if {![dict exists $corners $side south] || ![dict exists $corners $side north]} continue
        set gap [um [expr {[[[dict get $corners $side north] getBBox] yMin] - [[[dict get $corners $side south] getBBox] yMax]}]]
        if {$gap > $channel} { fault [format "channel between the %s slices is %.2f um, over %.1f um" $side $gap $channel] }
    }

    # The slice abstract must leave the top's own layers free
    set slice_level [[$tech findLayer $slice_layer] getRoutingLevel]
    set master [[ord::get_db] findMaster $slice_master]
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] { lappend shapes {*}[$mpin getGeometry] }
    }
    foreach box $shapes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $slice_level} {
            fault "$slice_master has shapes on [$layer getName]"
            break
        }
    }
}

# Macros: count, orientation, and the partner of each pair
dict for {master_name rule} [dict get $plan macros] {
    lassign $rule count west_orient east_orient gap
    set found [instances_of $master_name]
    if {[llength $found] != $count} { fault "[llength $found] of $count macros $master_name" }
    foreach inst $found {
        set box [$inst getBBox]
        if {[$inst getOrient] ni [list $west_orient $east_orient]} { fault "macro [$inst getName] is [$inst getOrient]" }
        set paired 0
        foreach other $found {
            set other_box [$other getBBox]
            if {[$other_box yMin] != [$box yMin]} continue
            if {[$inst getOrient] eq $west_orient && [$other getOrient] eq $east_orient} {
                set distance [um [expr {[$other_box xMin] - [$box xMax]}]]
            } elseif {[$inst getOrient] eq $east_orient && [$other getOrient] eq $west_orient} {
                set distance [um [expr {[$box xMin] - [$other_box xMax]}]]
            } else continue
            if {abs($distance - $gap) < 0.5} { set paired 1 }
        }
        if {!$paired} { fault "macro [$inst getName] has no partner ($west_orient west, $east_orient east, $gap um apart)" }
    }
}
if {[dict exists $plan under]} {
    lassign [dict get $plan under] lower upper
    set bottom [$die yMax]
    foreach inst [instances_of $upper] { set bottom [expr {min($bottom, [[$inst getBBox] yMin])}] }
    foreach inst [instances_of $lower] {
        if {[[$inst getBBox] yMax] > $bottom} { fault "macro [$inst getName] is not under the $upper macros" }
    }
}

# Legal macros and slices: fixed, inside the core, on the grid, apart
set manufacturing_grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set block_grids {}
if {[dict exists $plan block_grid]} {
    dict for {master_name pitch} [dict get $plan block_grid] {
        dict set block_grids $master_name [expr {round($pitch * $dbu)}]
    }
}
set blocks [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
foreach inst $blocks {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} { fault "macro $name is [$inst getPlacementStatus], not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault [format "macro %s at (%.3f %.3f) reaches outside the core" $name [um $x] [um $y]]
    }
    set master_name [[$inst getMaster] getName]
    set grid [expr {[dict exists $block_grids $master_name] ? [dict get $block_grids $master_name] : $manufacturing_grid}]
    if {$x % $grid || $y % $grid} {
        fault [format "macro %s at (%.3f %.3f) is off the %.3f um grid" $name [um $x] [um $y] [um $grid]]
    }
}

# SRAM pins clear of the M5 tracks
if {[dict exists $plan pins_off_tracks]} {
    set track_grid [$block findTrackGrid [$tech findLayer M5]]
    if {$track_grid eq "NULL"} { error "no M5 track grid" }
    set track_xs [$track_grid getGridX]
    foreach master_name [dict get $plan pins_off_tracks] {
        foreach inst [instances_of $master_name] {
            set box [$inst getBBox]
            set low [expr {[$inst getOrient] eq "MY" ? [$box xMax] - round(0.024 * $dbu) : [$box xMin]}]
            set high [expr {$low + round(0.024 * $dbu)}]
            foreach track $track_xs {
                if {$track >= $low && $track <= $high} {
                    fault [format "macro %s has the M5 track at %.3f um through its pins" [$inst getName] [um $track]]
                    break
                }
            }
        }
    }
}
for {set index 0} {$index < [llength $blocks]} {incr index} {
    set box [[lindex $blocks $index] getBBox]
    foreach other [lrange $blocks $index+1 end] {
        set other_box [$other getBBox]
        if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
            [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
            fault "macro [[lindex $blocks $index] getName] overlaps [$other getName]"
        }
    }
}

# Keep-outs: no cell in a macro's halo, and no blockage over its density cap
set keep_outs {}
dict for {master_name halo} [dict get $plan keep_outs] {
    foreach inst [instances_of $master_name] { lappend keep_outs [list $inst [expr {round($halo * $dbu)}]] }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out macro halo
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

# Supply pins on supply nets of their own kind
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {$net eq "NULL"} {
            fault "supply pin $pin is on no net"
        } elseif {[$net getSigType] ne $kind} {
            fault "supply pin $pin is on the [$net getSigType] net [$net getName]"
        }
    }
}

# Supply grids reaching every pin on them
# The connectivity check names each instance that no special wire of the net
# reaches, but only in its fault file, so the file is read back.
set supply_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr supply_nets
    close [file tempfile report_path]
    if {[catch {check_power_grid -net [$net getName] -error_file $report_path} result] || $result != 1} {
        set report [open $report_path]
        set text [read $report]
        close $report
        set names [regexp -all -inline {srcs: inst:(\S+)} $text]
        foreach {- name} $names { fault "supply pin of $name is not reached by the [$net getName] grid" }
        if {![llength $names]} {
            fault "[$net getName] grid has [regexp -all {Unconnected shape} $text] loose shapes ($result)"
        }
    }
    file delete $report_path
}
if {!$supply_nets} { fault "no supply nets" }

# Scan chains: scan_in[i] through SI and QN, and through buffers, to scan_out[i]
# The functional fanout of a flop passes buffers too, so only SI pins, the
# scan_in pins of a hardened block and scan_out ports count as the next stage.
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
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend found [list block [list $inst $index]]
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return $found
}

# The clock port that reaches a pin through buffers and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return none }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return none }
        set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        if {$iterm eq "NULL"} { return none }
    }
    return none
}

# Chains 8s to 8s+7 of the top run through slice s alone
set chain_clock {}
dict for {clock range} [dict get $plan chain_clocks] {
    for {set chain [lindex $range 0]} {$chain <= [lindex $range 1]} {incr chain} { dict set chain_clock $chain $clock }
}
set slice_chains 0
if {[dict exists $plan slice_chains]} {
    set slice_chains [expr {[dict get $plan slice_chains] * [llength $slices]}]
}
set chained 0
set chain 0
while 1 {
    set port [$block findBTerm scan_in\[$chain\]]
    if {$port eq "NULL"} break
    set clock [expr {[dict exists $chain_clock $chain] ? [dict get $chain_clock $chain] : "none"}]
    set net [$port getNet]
    set length 0
    set passed {}
    set end ""
    while {$net ne "NULL" && $length <= $scan_flops && [llength $passed] <= [llength $blocks]} {
        set next [next_stage $net]
        if {[llength $next] != 1} {
            fault "chain $chain splits or stops after $length flops ([llength $next] ways)"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} { set end $object; break }
        if {$kind eq "block"} {
            lassign $object inst index
            lappend passed "[$inst getName] chain $index"
            set net [[$inst findITerm scan_out\[$index\]] getNet]
            continue
        }
        incr length
        if {[info exists visited($object)]} { fault "flop [$object getName] is in two chains"; break }
        set visited($object) 1
        set flop_clock [clock_port [$object findITerm CLK]]
        if {$flop_clock ne $clock} { fault "chain $chain holds [$object getName] on $flop_clock, not on $clock" }
        set net [[$object findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} { fault "chain $chain ends at '$end'" }
    set expected {}
    if {$chain < $slice_chains} {
        set expected [list "u_slice_[expr {$chain / [dict get $plan slice_chains]}] chain [expr {$chain % [dict get $plan slice_chains]}]"]
    }
    if {$passed ne $expected} {
        fault "chain $chain runs through '[join $passed {, }]', not '[join $expected {, }]'"
    }
    incr chained $length
    incr chain
}
if {$chain != [dict get $plan chains]} { fault "$chain chains, not [dict get $plan chains]" }
if {$chained != $scan_flops} { fault "$chained of $scan_flops scan flops are in chains" }

puts [format "check: %s, utilization %.1f %%, %d signal pins, %d macros, %d chains of %d scan flops" \
    $level $utilization $signal_pins [llength $blocks] $chain $scan_flops]
if {[llength $faults]} {
    foreach text [lrange $faults 0 49] { puts "check: FAIL $text" }
    puts "check: [llength $faults] faults"
    exit 1
}
puts "check: PASS"
