# Timing views at SS and FF, and the settings of the stages behind the tree
# SLICE_VIEWS names the folder of the slice's views, one Liberty a corner.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set stage_dir [file dirname [info script]]
source flow/common/grade.tcl

# Steps that take the router's own commands
source $::env(PNR_HOOKS)

# Steps of the 1.5 GHz grade alone
set grade_steps [expr {[info exists ::env(GRADE)] && $::env(GRADE) eq "1500"}]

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

# Repair on global routes
# Case analysis holds scan_en and test_mode in both modes, which hides the
# slew on their trees from repair, and sign-off read the grade's scan_en
# tree at up to 0.456 ns against its 0.32 ns limit. The grade repairs with
# both inputs free for that step, and a tenth of each limit in hand.
proc repair_design_on_routes {} {
    global grade_steps
    if {$grade_steps} {
        set held [get_ports {scan_en test_mode}]
        unset_case_analysis $held
        limit_repair_with_case_ports -slew_margin 10 -cap_margin 10
        set_case_analysis 0 $held
    } else {
        repair_design
    }
}

# Sign-off's extraction read the grade's boundary and record paths up to
# 11 ps slower than the flow's on routed wires, so the grade's repair there
# aims further.
set routed_setup_margin $setup_margin
if {$grade_steps} {
    set routed_setup_margin 10
}

# The slices' scan inputs, which come straight from the top's ports, read up
# to 24 ps worse for hold on the sign-off extraction than on the estimates,
# so the scan shift repair aims further.
set shift_hold_margin 30

# Stream inputs in the shift repair
# The shift repair's wider margin is meant for the slices' scan inputs. The
# stream inputs reach only data pins, which scan_en has deselected, and in
# the 1.5 GHz grade rec_ready took about 45 ps of hold buffers at SS from
# that margin, on paths that then missed setup in the functional mode. The
# grade leaves them to the functional repair and its own margin.
proc skip_stream_shift_hold {} {
    global grade_steps
    if {!$grade_steps} return
    set_false_path -hold -from [get_ports {in_valid in_data[*] rec_ready}]
}

# Functional exceptions in the shift mode
# A session that reads the functional constraints and then the shift mode's
# keeps the exceptions of the first, since read_sdc adds to what stands. The
# grade's functional file puts a false path through the slices' scan inputs,
# which so stood in the shift repair behind the tree too, and hid the hold
# of the paths into them (flat timing read scan_in[9] into u_slice_1 at
# -5.3 ps in the shift mode at FF). The grade's last repair on the routed
# top takes it out for its shift session (flow/top/slice_input_eco.tcl).
# Taken out in the shift repair behind the tree as well, the rebuilt top
# missed sign-off's setup by 2.3 ps on an unrelated path (u_slice_3's
# hit_lane[1] into u_candidate), so that repair keeps it.
proc drop_functional_exceptions {} {
    global grade_steps
    if {!$grade_steps} return
    unset_path_exceptions -through [get_pins {u_slice_*/scan_in[*]}]
}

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

# Late registers
# In the 1.5 GHz grade a leaf of the tree is clocked later, a buffer at a
# time, while its registers' inputs miss and their outputs keep two steps in
# hand. The record FIFOs' heads take rec_ready 320 ps late and are clocked
# at the mean arrival or before it. No leaf goes past register_skew_reach
# after the mean, which keeps the port registers within sign-off's skew
# bound of 33.3 ps.
set register_skew_reach 25.0
set register_skew_step 25.0

proc leaf_registers {leaf} {
    set registers {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match *DF* $master] || [[$iterm getMTerm] getName] ne "CLK"} {
            return {}
        }
        lappend registers $inst
    }
    return $registers
}

proc worst_input_slack {registers} {
    set worst Inf
    foreach inst $registers {
        set slack [get_property [get_pins [$inst getName]/D] slack_max]
        if {$slack ne "INF"} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

proc delay_late_registers {parasitics} {
    global setup_margin grade_steps register_skew_reach register_skew_step
    if {!$grade_steps} return
    set step_buffer BUFx4_ASAP7_75t_L
    set mean [top_mean_arrival]
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]]} continue
        set registers [leaf_registers $inst]
        if {[llength $registers] == 0} continue
        set slack [worst_input_slack $registers]
        if {$slack < $setup_margin} { lappend leaves [list $slack $inst $registers] }
    }
    set moved 0
    foreach entry [lsort -real -index 0 $leaves] {
        lassign $entry input leaf registers
        set name [$leaf getName]
        set output [worst_output_slack $registers]
        set arrival 0.0
        foreach inst $registers {
            set arrival [expr {max($arrival, [get_property [get_pins [$inst getName]/CLK] arrival_max_rise])}]
        }
        set count [expr {min(2, int(ceil(($setup_margin - $input) / $register_skew_step)))}]
        while {$count > 0 && ($output - $count * $register_skew_step < $setup_margin + $register_skew_step
                              || $arrival + $count * $register_skew_step > $mean + $register_skew_reach)} {
            incr count -1
        }
        for {set added 0} {$added < $count} {incr added} {
            insert_buffer -buffer_cell $step_buffer -load_pins [list $name/A] \
                -buffer_name clkbuf_register_delay -net_name clknet_register_delay
        }
        if {$count} {
            incr moved
            puts [format "%s: %d buffers ahead for input slack %.1f ps, its %d registers' outputs %.1f ps, latest at %.1f ps" \
                $name $count $input [llength $registers] $output $arrival]
        }
    }
    {*}$parasitics
    puts [format "late registers: %d leaves clocked later, registers' mean arrival %.1f ps" $moved [top_mean_arrival]]
}

# SLVT share
# Repair takes SLVT cells where they gain most and never gives them back.
# Where the level is over its share, SLVT cells on the paths with most slack
# go back to their LVT twins, which have the same footprint and pins, so the
# routes stand. A batch is timed again, and cells whose paths then fall
# under the margin go back to SLVT.
set slvt_share 28.0
set slvt_aim 27.5

proc slvt_counts {} {
    set cells 0
    set slvt {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { lappend slvt $inst }
    }
    list $cells $slvt
}

proc cell_slack {name} {
    set worst Inf
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF"} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

proc recover_slvt {margin} {
    global slvt_share slvt_aim
    lassign [slvt_counts] cells slvt
    set excess [expr {[llength $slvt] - int(floor($slvt_aim / 100.0 * $cells))}]
    puts [format "slvt: %d of %d cells, %.2f %% against %.1f %%" [llength $slvt] $cells \
        [expr {100.0 * [llength $slvt] / $cells}] $slvt_share]
    if {[expr {100.0 * [llength $slvt] / $cells}] <= $slvt_share} return
    set ranked {}
    foreach inst $slvt {
        set name [$inst getName]
        if {[string match clkbuf* $name] || [string match ICG* [[$inst getMaster] getName]]} continue
        lappend ranked [list [cell_slack $name] $name [[$inst getMaster] getName]]
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set start 0
    while {$excess > 0 && $start < [llength $ranked]} {
        set batch [lrange $ranked $start [expr {$start + $excess - 1}]]
        incr start [llength $batch]
        foreach entry $batch {
            lassign $entry slack name master
            replace_cell $name [regsub {_SL$} $master {_L}]
        }
        set kept 0
        foreach entry $batch {
            lassign $entry slack name master
            if {[cell_slack $name] < $margin} {
                replace_cell $name $master
            } else {
                incr kept
            }
        }
        incr excess -$kept
        puts [format "slvt: %d of %d cells back to LVT, setup %.1f ps" $kept [llength $batch] [sta::worst_slack -max]]
    }
    lassign [slvt_counts] cells slvt
    puts [format "slvt: %d of %d cells, %.2f %%" [llength $slvt] $cells [expr {100.0 * [llength $slvt] / $cells}]]
}

# Record selects beside their registers
# In the 1.5 GHz grade rec_ready is the last select of every record
# register, but the placer may draw that select towards its earlier inputs:
# on one routed top a select stood 77 um north of its register, so rec_ready
# ran past the register to it and back, and sign-off read that end 0.4 ps
# short. After the routed repair, each record register that still has less
# than the margin gets its select, and any buffers between, set on its own
# location, and the moved cells are legalized and routed again. Where many
# registers miss, the moves pull rec_ready's tree apart: on a grade top with
# 351 cells to move, setup went from -47.9 ps to -71.0 ps. The moves are
# kept only where the worst setup slack gains.
proc record_selects {margin} {
    set block [ord::get_db_block]
    set cells {}
    foreach pin [get_fanout -from [get_ports rec_ready] -endpoints_only -flat] {
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack >= $margin} continue
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || ![string match *DF* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set driver $candidate }
            }
            if {$driver eq ""} break
            set gate [$driver getInst]
            set master [[$gate getMaster] getName]
            if {[string match *DF* $master] || [[$gate getMaster] isBlock] || [$gate isFixed]} break
            lappend cells [list $gate $x $y]
            if {![string match BUF* $master]} break
            set net [[$gate findITerm A] getNet]
        }
    }
    return $cells
}

proc eco_record_selects {margin rules drc_report} {
    global grade_steps
    if {!$grade_steps} return
    set cells [record_selects $margin]
    puts "record selects: [llength $cells] cells to move beside their registers"
    if {![llength $cells]} return
    set before [sta::worst_slack -max]
    open_trial
    global_route -start_incremental
    foreach entry $cells {
        lassign $entry gate x y
        $gate setLocation $x $y
    }
    detailed_placement
    global_route -end_incremental -allow_congestion
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
    routed_extraction $rules
    set after [sta::worst_slack -max]
    puts [format "record selects moved: setup %.1f ps, hold %.1f ps" $after [sta::worst_slack -min]]
    if {$after <= $before} {
        close_trial undo
        puts [format "record selects: moves taken back, setup %.1f ps" [sta::worst_slack -max]]
    } else {
        close_trial keep
    }
}

# Port registers' clocks
# Sign-off holds the registers on port paths within 5% of the period of
# the registers' mean clock arrival, 33.3 ps in the 1.5 GHz grade, and the
# evened tree left two of them 37.8 ps late. After the routed repair a port
# register clocked more than port_clock_reach after the mean gets a leaf
# buffer of its own on the net ahead of its leaf, which the leaf's other
# registers keep. Hung on that net directly, one input register came 44 ps
# earlier and its input path missed, and behind an LVT buffer the registers
# stayed 33 ps late, so the buffer is SLVT. The changed nets are routed
# again.
set port_clock_reach 28.0

proc port_registers {} {
    set block [ord::get_db_block]
    set names {}
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk reg_clk}} { lappend inputs $port }
    }
    # Both walks also return the ports they start from, which have no instance
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                     [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        if {[catch {get_property $pin instance} inst]} continue
        dict set names [get_full_name $inst] 1
    }
    set registers {}
    foreach name [dict keys $names] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [string match *DF* [[$inst getMaster] getName]]} { lappend registers $inst }
    }
    return $registers
}

proc eco_port_register_clocks {rules drc_report} {
    global grade_steps port_clock_reach
    if {!$grade_steps} return
    set mean [top_mean_arrival]
    set moves {}
    foreach inst [port_registers] {
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        if {$arrival <= $mean + $port_clock_reach} continue
        set clock_pin [$inst findITerm CLK]
        set leaf ""
        foreach iterm [[$clock_pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
        }
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
        lappend moves [list $clock_pin [[$leaf findITerm A] getNet]]
        puts [format "%s: clocked at %.1f ps, the mean at %.1f ps, moved ahead of %s" \
            [$inst getName] $arrival $mean [$leaf getName]]
    }
    if {![llength $moves]} return
    global_route -start_incremental
    foreach move $moves {
        lassign $move clock_pin net
        $clock_pin disconnect
        $clock_pin connect $net
        set name [[$clock_pin getInst] getName]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [list $name/CLK] \
            -buffer_name clkbuf_port -net_name clknet_port
    }
    detailed_placement
    global_route -end_incremental -allow_congestion
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
    routed_extraction $rules
    foreach move $moves {
        set name [[[lindex $move 0] getInst] getName]
        puts [format "%s: clocked at %.1f ps" $name [get_property [get_pins $name/CLK] arrival_max_rise]]
    }
    puts [format "port registers moved: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
}
