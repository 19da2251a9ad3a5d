# Scan chains of the top, stitched by location after global placement

set block [ord::get_db_block]

# The port whose clock reaches a flop, through clock gates and buffers
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } else {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Flops of each clock, with their places
set flops [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $flops $source]} {
        error "scan: [$inst getName] is clocked from '$source'"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $source [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Order by location: bands across the spine from north to south, each band
# in strips of 5 um that run west and east by turns.
proc serpentine {entries strip} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set row [expr {-int(floor($y / $strip))}]
        set across [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $across $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}
}

# The synchronizers' first stages end no chain: their outputs must feed the
# second stage alone.
proc first_stage {inst} {
    regexp {_sync\.stage_first} [$inst getName]
}

proc stitch {block chain flops} {
    if {[llength $flops] > 1 && [first_stage [lindex $flops end]]} {
        set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_${chain}_[llength [$block getNets]]"]
            $output connect $previous
        }
    }

    # The RTL ties the chain's output low: hand the port to the last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {[llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
        foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
    }
    puts "scan: chain $chain, [llength $flops] flops"
}

# Chains 32 to 46 take the flops on clk and chain 47 those on reg_clk.
# Chains 0 to 31 run inside the slices, whose ports the RTL already joins to
# the top's. SDFH has only QN, so each link inverts, as the test patterns
# expect.
set core_flops [serpentine [dict get $flops clk] 5.0]
set core_chains 15
set length [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
for {set index 0} {$index < $core_chains} {incr index} {
    stitch $block [expr {32 + $index}] [lrange $core_flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
}
stitch $block 47 [serpentine [dict get $flops reg_clk] 5.0]
