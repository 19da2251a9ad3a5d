# Late port registers of the 1.5 GHz grade, on the routed top

source [file join [file dirname [info script]] corners.tcl]
read_corners {SS FF}
read_db $::env(TOP_BUILD)/9_functional_eco.odb
bar_cells

set rules $platform_dir/rcx_patterns.rules
set drc_report $::env(TOP_BUILD)/9_late_registers_drc.rpt
read_tree_timing constraints/lrm_top_func.sdc [list routed_extraction $rules]
puts [format "functional eco: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Registers clocked later
# The record registers take rec_ready 320 ps late, and their tree leaves
# reach some of them up to 20 ps before the registers' mean arrival. A leaf's
# registers that miss setup and whose outputs keep two steps in hand get a
# leaf buffer of their own behind the old leaf, which clocks them 20 to
# 40 ps later on routed wires. A port register must stay within
# port_clock_reach of the mean, so a buffer whose port registers end past it
# is taken out again, and its registers go back to their old leaf.
set eco_setup_margin [expr {max($routed_setup_margin, 12)}]
set late_buffer BUFx4_ASAP7_75t_SL
set block [ord::get_db_block]
set mean [top_mean_arrival]
set ports [dict create]
foreach inst [port_registers] { dict set ports [$inst getName] 1 }

set leaves [dict create]
foreach pin [all_registers -clock clk -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack >= $eco_setup_margin} continue
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || ![string match *DF* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set leaf ""
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
    }
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    if {[worst_output_slack [list $inst]] < $eco_setup_margin + 2 * $register_skew_step} continue
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {[dict exists $ports $name] && $arrival > $mean + $port_clock_reach - 15.0} continue
    if {[dict exists $leaves [$leaf getName]] && $name in [dict get $leaves [$leaf getName]]} continue
    dict lappend leaves [$leaf getName] $name
}

global_route -start_incremental
set added {}
dict for {leaf registers} $leaves {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach name $registers {
        lassign [[$block findInst $name] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins $name/CLK
    }
    set count [llength $registers]
    set place [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
    set buffer [insert_buffer -buffer_cell $late_buffer -load_pins $pins -location $place \
        -buffer_name clkbuf_late -net_name clknet_late]
    lappend added [list [$buffer getName] $registers]
}
detailed_placement
global_route -end_incremental -allow_congestion
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
routed_extraction $rules
puts [format "late registers: %d leaf buffers, setup %.1f ps, hold %.1f ps" [llength $added] [sta::worst_slack -max] [sta::worst_slack -min]]

proc latest_port_register {registers} {
    global ports
    set latest -Inf
    foreach name $registers {
        if {[dict exists $ports $name]} {
            set latest [expr {max($latest, [get_property [get_pins $name/CLK] arrival_max_rise])}]
        }
    }
    return $latest
}

set mean [top_mean_arrival]
set removed 0
global_route -start_incremental
foreach entry $added {
    lassign $entry name registers
    if {[latest_port_register $registers] <= $mean + $port_clock_reach} continue
    set buffer [$block findInst $name]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    set wire [$input getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr removed
}
global_route -end_incremental -allow_congestion
if {$removed} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
    routed_extraction $rules
}
set mean [top_mean_arrival]
set latest -Inf
foreach inst [port_registers] {
    set latest [expr {max($latest, [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $mean)}]
}
puts [format "late registers: %d buffers taken out again, setup %.1f ps, hold %.1f ps, latest port register %.1f ps after the mean" \
    $removed [sta::worst_slack -max] [sta::worst_slack -min] $latest]

# Repair on extracted wires, as the functional ECO does
routed_timing_closure $eco_setup_margin $hold_margin $rules $drc_report
recover_slvt $eco_setup_margin

# Extraction drops the router's metal patches, so the database is routed once
# more and written before the last extraction
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
write_db $::env(TOP_BUILD)/9_late_registers.odb

exact_routed_extraction $rules
report_stage 9_late_registers
