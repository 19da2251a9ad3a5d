# Top clock tree

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(TOP_BUILD)/4_place.odb
read_constraints constraints/lrm_top_func.sdc
source [file join [file dirname [info script]] wires.tcl]
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set db [ord::get_db]

# Plain clock gates
# Placement sized some gates to DC variants, whose enable setup is about
# 30 ps longer. Each becomes the plain gate of the same threshold that drives
# most, before the tree is built below it.
set_dont_use [get_lib_cells $barred_cells]
foreach inst [$block getInsts] {
    if {[regexp {^ICGx[0-9p]+DC_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]} {
        $inst swapMaster [$db findMaster ICGx5_ASAP7_75t_$flavor]
    }
}

# SRAM clock pins off the tree
# Left on the clock net, the verify cache and the delay line would get a
# macro tree of their own, balanced apart from the registers and far earlier
# than them. Their pins are taken off here and hung on the register tree
# once it stands.
set sram_masters {fakeram7_256x256 fakeregfile_128x64}
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend sram_pins $iterm
            $iterm disconnect
        }
    }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the clock net"

# Slices' clock pins off the tree too
# Left on the net, they had the builder pad the top's registers to the
# slices' own insertion, 284 ps behind their pins, with chains of buffers
# in every branch. Those chains spread by about 70 ps on global routes. The
# tree is built for the top alone, and the slices get feeds of their own.
set slice_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lrm_slice"} {
        set iterm [$inst findITerm clk]
        lappend slice_pins $iterm
        $iterm disconnect
    }
}

# Tree
set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]
bounded_skew_tree $clock_buffers $clock_root $clock_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "cts: top registers at %.1f ps on the tree alone, root %s" [top_mean_arrival] [top_tree_root]]

# Slice feeds
# Each runs north from the port and then across to the slice's pin, with a
# repeater every 80 um, the first beside the port.
proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set feed_step [ord::microns_to_dbu 80.0]
lassign [center [$clk_port getBBox]] port_x port_y
foreach iterm $slice_pins {
    $iterm connect $clk_net
    lassign [center [$iterm getBBox]] pin_x pin_y
    set across [expr {abs($pin_x - $port_x)}]
    set length [expr {abs($pin_y - $port_y) + $across}]
    set load "[[$iterm getInst] getName]/clk"
    for {set rest [expr {$length - [ord::microns_to_dbu 2.0]}]} {$rest > 0} {set rest [expr {$rest - $feed_step}]} {
        # points from the pin back to the port, so each repeater drives the last
        set back [expr {$length - $rest}]
        if {$back <= $across} {
            set x [expr {$pin_x + ($port_x > $pin_x ? $back : -$back)}]
            set y $pin_y
        } else {
            set x $port_x
            set y [expr {$pin_y + ($port_y > $pin_y ? 1 : -1) * ($back - $across)}]
        }
        set repeater [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list $load] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clkbuf_feed -net_name clknet_feed]
        set load "[$repeater getName]/A"
    }
}
estimate_parasitics -placement

# Slices' clock pins against the top's registers
balance_top_and_slices {estimate_parasitics -placement}

# Leaf buffers of the core clock
# A leaf buffer drives register clock pins. Only leaves reached from the clk
# port through buffers alone count, so that no SRAM is hung behind a clock
# gate.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc buffered_port {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
            if {[buffered_port $net] eq "clk"} {
                lappend leaves $inst
            }
            break
        }
    }
}
puts "cts: [llength $leaves] ungated leaf buffers of clk"

# SRAM clock pins on the register tree
# Each pin gets a buffer of its own on the leaf net whose driver lies
# nearest, then the buffer's input climbs the tree a net at a time until the
# pin clocks at least sram_lead before that leaf's registers. The read path
# into the logic gains that time, and the SRAM's 50 ps hold on every input
# needs fewer buffers, while the short paths into the SRAM give some up.
# The climb stops at a net whose driver lies more than sram_reach from the
# pin: hung on the trunk far away, the SRAMs' branches put up to 320 um of
# wire on the trunk's nets and spread the registers' arrivals from 21 to
# 120 ps.
set sram_lead 30.0
set sram_reach [ord::microns_to_dbu 40.0]

foreach pin $sram_pins {
    set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    lassign [center [$pin getBBox]] pin_x pin_y
    set nearest ""
    set distance Inf
    foreach leaf $leaves {
        lassign [center [$leaf getBBox]] x y
        set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$gap < $distance} {
            set distance $gap
            set nearest $leaf
        }
    }
    set leaf_net [[$nearest findITerm Y] getNet]
    $pin connect $leaf_net
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin_name] \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name clkbuf_sram -net_name clknet_sram]
    estimate_parasitics -placement

    set register_arrival [get_property [get_pins [$nearest getName]/Y] arrival_max_rise]
    foreach iterm [$leaf_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            set register_arrival [get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise]
            break
        }
    }
    set aim [expr {$register_arrival - $sram_lead}]
    set input [$buffer findITerm A]
    while {[get_property [get_pins $pin_name] arrival_max_rise] > $aim} {
        set driver [driver_of [$input getNet]]
        if {$driver eq ""} {
            break
        }
        lassign [center [[$driver getInst] getBBox]] driver_x driver_y
        if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) > $sram_reach} {
            break
        }
        set upper [[$driver getInst] findITerm A]
        $input disconnect
        $input connect [$upper getNet]
        estimate_parasitics -placement
    }
    puts [format "cts: %s clocked at %.1f ps, its leaf's registers at %.1f ps" \
        $pin_name [get_property [get_pins $pin_name] arrival_max_rise] $register_arrival]
}

detailed_placement
check_placement -verbose

# Reports, with the port delays counted from the built tree
set ::clock_tree_built 1
read_constraints constraints/lrm_top_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report $::env(TOP_BUILD)/5_cts_clock.txt
report_clock_skew -digits 1 > $report
report_clock_latency -digits 1 >> $report
report_clock_latency -include_internal_latency -digits 1 >> $report

# Top registers against the slices' registers
lassign [view_insertion $::env(SLICE_LIB)] earliest latest
set slice_insertion [expr {($earliest + $latest) / 2}]
set lines [list [format "top registers: mean clock arrival %.1f ps" [top_mean_arrival]]]
foreach pin [get_pins u_slice_*/clk] {
    lappend lines [format "%s: clock arrival %.1f ps, with the view's mean insertion %.1f ps" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_max_rise] + $slice_insertion}]]
}
set summary [open $report a]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
report_worst_slack -max
report_worst_slack -min

# Checkpoint
write_db $::env(TOP_BUILD)/5_cts.odb
