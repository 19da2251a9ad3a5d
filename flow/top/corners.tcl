# Timing views at SS and FF, and the settings of the stages behind the tree
# SLICE_VIEWS names the folder of the slice's views, one Liberty a corner.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set stage_dir [file dirname [info script]]
source flow/common/grade.tcl

# Steps that take the router's own commands
source $::env(PNR_HOOKS)

# Corners
# Each corner gets the cells, the slice's view of the same corner and the
# SRAMs' typical views, which the SDC derates by 10%. LVT comes first so that
# its units (ps, fF) hold.
proc read_corners {corners} {
    global lib_dir
    define_corners {*}$corners
    foreach corner $corners {
        foreach flavor {LVT RVT SLVT} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $::env(SLICE_VIEWS)/lrm_slice_${corner}.lib
        read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
        read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
    }
}

# Weak cells and flops without a scan twin stay out of repair. The DC clock
# gates need about 30 ps more enable setup at SS than the plain ones, which
# the late enables of the record FIFO cannot spare.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* ICGx*DC_ASAP7*}
proc bar_cells {} {
    global barred_cells
    set_dont_use [get_lib_cells $barred_cells]
}

# Clock tree
# Clock wires are estimated on M5, where the tree runs, rather than at the
# platform's mean resistance.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root BUFx12_ASAP7_75t_L
set clock_skew 25

# Slices' clock pins
# The builder balances the top's registers against the latest register of
# each slice, as the view's max_clock_tree_path gives it, and the top's long
# tree slows more on routed wires than the short branches to the slices.
# Buffers go in ahead of each slice's clock pin, one at a time, until the pin
# plus the mean of the view's earliest and latest insertion delay at SS comes
# within slice_step of the top's mean arrival.
set slice_step 10.0
proc view_insertion {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set delays {}
    foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;\[^\"\]*\"(\[0-9.\]+)" $text -> delay]} {
            error "$file gives no ${kind}_clock_tree_path"
        }
        lappend delays $delay
    }
    return $delays
}

proc top_mean_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] is_macro]} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$sum / $count}
}

# The top's tree root: the first cell behind the port that is neither a
# slice feed nor a delay buffer ahead of the root
proc top_tree_root {} {
    set net [[[ord::get_db_block] findBTerm clk] getNet]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match clkbuf_feed* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "" || ![string match clkbuf_root_delay* [$next getName]]} {
            return [$next getName]
        }
        set net [[$next findITerm Y] getNet]
    }
}

# The top's tree is delayed at its root, a buffer at a time, until its
# registers come within slice_step of the latest slice's registers. Then
# the earlier slices get buffers ahead of their pins.
proc balance_top_and_slices {parasitics} {
    global slice_step
    set root [top_tree_root]
    lassign [view_insertion $::env(SLICE_VIEWS)/lrm_slice_SS.lib] earliest latest
    set insertion [expr {($earliest + $latest) / 2}]
    set latest_slice 0.0
    foreach pin [get_pins u_slice_*/clk] {
        set latest_slice [expr {max($latest_slice, [get_property $pin arrival_max_rise] + $insertion)}]
    }
    set added 0
    while {[top_mean_arrival] < $latest_slice - $slice_step} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $root/A] \
            -buffer_name clkbuf_root_delay -net_name clknet_root_delay
        {*}$parasitics
        incr added
    }
    puts [format "top tree: %d buffers ahead of its root, registers at %.1f ps, latest slice's at %.1f ps" \
        $added [top_mean_arrival] $latest_slice]
    balance_slice_clocks $parasitics
}

proc balance_slice_clocks {parasitics} {
    global slice_step
    lassign [view_insertion $::env(SLICE_VIEWS)/lrm_slice_SS.lib] earliest latest
    set insertion [expr {($earliest + $latest) / 2}]
    set top_arrival [top_mean_arrival]
    foreach pin [get_pins u_slice_*/clk] {
        set added 0
        while {[get_property $pin arrival_max_rise] + $insertion < $top_arrival - $slice_step} {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [get_full_name $pin]] \
                -buffer_name clkbuf_slice -net_name clknet_slice
            {*}$parasitics
            incr added
        }
        puts [format "%s: %d buffers ahead, clocked at %.1f ps, its registers at about %.1f ps, the top's at %.1f ps" \
            [get_full_name $pin] $added [get_property $pin arrival_max_rise] \
            [expr {[get_property $pin arrival_max_rise] + $insertion}] $top_arrival]
    }
}

# Late clock-gate enables
# The tree builder clocks a gate well ahead of the registers behind it, by
# the depth of its own subtree (about 190 ps for the exchange's payload
# gate), and an enable from a slice port can miss the gate's setup. A
# buffer at a time goes in ahead of such a gate's clock pin, which moves
# the gate and its registers later, while the gate misses and the
# registers' own outputs keep twice the step in hand.
proc gated_registers {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match *DF* $master]} {
                lappend registers $inst
            }
        }
    }
    return $registers
}

proc worst_output_slack {registers} {
    set worst Inf
    foreach inst $registers {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set worst [expr {min($worst, [get_property $pin slack_max])}]
        }
    }
    return $worst
}

# On routed wires a buffer cannot be timed before it is routed, so the
# count comes at once from a step of about step ps a buffer at SS, and the
# registers' outputs keep one step in hand.
proc delay_late_gates_at_once {step} {
    global setup_margin
    set step_buffer BUFx4_ASAP7_75t_L
    foreach gate [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set name [$gate getName]
        set slack [get_property [get_pins $name/ENA] slack_max]
        if {$slack >= $setup_margin} continue
        set registers [gated_registers $gate]
        set spare [worst_output_slack $registers]
        set count [expr {int(ceil(($setup_margin - $slack) / $step))}]
        while {$count > 0 && $spare - $count * $step < $setup_margin + $step} {
            incr count -1
        }
        for {set added 0} {$added < $count} {incr added} {
            insert_buffer -buffer_cell $step_buffer -load_pins [list $name/CLK] \
                -buffer_name clkbuf_gate_delay -net_name clknet_gate_delay
        }
        puts [format "%s: %d buffers ahead of its clock for enable slack %.1f ps, its %d registers' outputs %.1f ps" \
            $name $count $slack [llength $registers] $spare]
    }
}

proc delay_late_gates {parasitics} {
    global setup_margin
    set step_buffer BUFx4_ASAP7_75t_L
    foreach gate [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set name [$gate getName]
        set enable [get_pins $name/ENA]
        if {[get_property $enable slack_max] >= $setup_margin} continue
        set registers [gated_registers $gate]
        set added 0
        while {[get_property $enable slack_max] < $setup_margin
               && [worst_output_slack $registers] > $setup_margin + 50.0 && $added < 4} {
            insert_buffer -buffer_cell $step_buffer -load_pins [list $name/CLK] \
                -buffer_name clkbuf_gate_delay -net_name clknet_gate_delay
            {*}$parasitics
            incr added
        }
        puts [format "%s: %d buffers ahead of its clock, enable slack %.1f ps, its %d registers' outputs %.1f ps" \
            $name $added [get_property $enable slack_max] [llength $registers] [worst_output_slack $registers]]
    }
}

# Repair
# Hold is aimed past zero at FF, because the extracted wires of sign-off read
# some hold paths a few ps worse than the estimates do.
set hold_margin 10
set setup_margin 5

# The slices' scan inputs, which come straight from the top's ports, read up
# to 24 ps worse for hold on the sign-off extraction than on the estimates,
# so the scan shift repair aims further.
set shift_hold_margin 30

# Timing behind the tree
# The SDC is read again once the tree stands, so that every port delay counts
# from the registers' mean clock arrival at each corner.
proc read_tree_timing {sdc parasitics} {
    global stage_dir clock_wire_layer
    read_constraints $sdc
    source $stage_dir/wires.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    set_propagated_clock [all_clocks]
    {*}$parasitics
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    {*}$parasitics
}

# Slack, counts and reports of a stage
proc report_stage {stage} {
    set block [ord::get_db_block]
    set kinds [dict create flops 0 buffers 0 clock_buffers 0 other 0]
    set slvt 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set name [$master getName]
        if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
            continue
        }
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        switch -glob $name {
            DFF* - SDF* { dict incr kinds flops }
            BUF* - HB* {
                if {[string match clkbuf* [$inst getName]] || [string match clk_* [$inst getName]]} {
                    dict incr kinds clock_buffers
                } else {
                    dict incr kinds buffers
                }
            }
            default { dict incr kinds other }
        }
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
    set cells [tcl::mathop::+ {*}[dict values $kinds]]
    set lines [list "# generated by the top flow, stage $stage"]
    dict for {kind count} $kinds {
        lappend lines [format "%-14s %7d" $kind $count]
    }
    lappend lines [format "%-14s %7d" cells $cells]
    lappend lines [format "%-14s %7.0f um2" cell_area $cell_area]
    lappend lines [format "%-14s %7.1f %%" slvt_share [expr {100.0 * $slvt / $cells}]]
    lappend lines [format "%-14s %7.1f ps" wns [sta::worst_slack -max]]
    lappend lines [format "%-14s %7.1f ps" hold [sta::worst_slack -min]]
    foreach corner {SS FF} {
        lappend lines [format "%-14s %7.1f ps" setup_$corner [sta::worst_slack -max -corner $corner]]
        lappend lines [format "%-14s %7.1f ps" tns_$corner [sta::total_negative_slack -max -corner $corner]]
        lappend lines [format "%-14s %7.1f ps" hold_$corner [sta::worst_slack -min -corner $corner]]
    }
    set summary [open $::env(TOP_BUILD)/${stage}_summary.txt w]
    puts $summary [join $lines \n]
    close $summary
    puts [join $lines \n]
    foreach corner {SS FF} {
        report_checks -corner $corner -path_delay max -group_path_count 20 -format end -digits 1 \
            > $::env(TOP_BUILD)/${stage}_setup_$corner.txt
        report_checks -corner $corner -path_delay min -group_path_count 20 -format end -digits 1 \
            > $::env(TOP_BUILD)/${stage}_hold_$corner.txt
    }
    report_checks -corner SS -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance input_pin fanout} -digits 1 > $::env(TOP_BUILD)/${stage}_paths.txt
}
