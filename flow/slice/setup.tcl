# Slice layout: libraries, timing and reports shared by the stages

set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir build/slice
# The ECO revision's views come from its own folder
if {[info exists ::env(SLICE_BUILD_DIR)]} { set build_dir $::env(SLICE_BUILD_DIR) }
set report_dir $build_dir/reports
file mkdir $report_dir

# Steps that take the router's own commands
source $::env(PNR_HOOKS)
source flow/common/grade.tcl

# Routing and cells
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6
set tap_master TAPCELL_ASAP7_75t_R
set flavours {L R SL}

# Supply straps (width, spacing, pitch, offset from the core's edge)
set m5_straps {0.12 0.072 5.4 0.300}
set m6_straps {0.288 0.096 5.4 0.513}

# Barred cells
# The same bars as in synthesis, but the scan flops are free, so that repair
# can size them.
set barred_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx*_ASAP7* DLLx*_ASAP7* ICG*_ASAP7*
}

proc read_physical {} {
    global platform flavours
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
}

# SS alone up to the tree, SS and FF together after it. The SRAM has only a
# typical view, which serves every corner and is read last.
proc corner_libraries {corner} {
    global platform flavours
    set lib_dir $platform/lib/NLDM
    set files {}
    foreach vt [string map {L LVT R RVT SL SLVT} $flavours] {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/fakeram_256x128.lib
    return $files
}

proc read_libraries {{corners SS}} {
    set several [expr {[llength $corners] > 1}]
    if {$several} { define_corners {*}$corners }
    foreach corner $corners {
        foreach file [corner_libraries $corner] {
            if {$several} { read_liberty -corner $corner $file } else { read_liberty $file }
        }
    }
}

# SLVT stays barred until a repair asks for it, so that it goes only where
# LVT and RVT cannot close a path.
proc read_timing {{sdc constraints/lrm_slice_func.sdc}} {
    global platform signal_layers clock_layers barred_cells
    read_constraints $sdc
    source $platform/setRC.tcl
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal $signal_layers -clock $clock_layers
    }
    set_dont_use [get_lib_cells [concat $barred_cells *_ASAP7_75t_SL]]
}

# Setup repair against the placed target
# A first pass keeps to LVT and RVT. Only if the target is still missed does a
# second pass get SLVT, which it then spends on the paths that still fail.
set setup_target -36
proc repair_setup {} {
    global setup_target barred_cells
    repair_timing -setup
    if {[sta::worst_slack -max] < $setup_target} {
        unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
        set_dont_use [get_lib_cells $barred_cells]
        repair_timing -setup
    }
}

# Clock tree
# Clock wires are estimated on M5, where the tree is routed, not at the
# platform's mean of 51 ohm/um.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root BUFx12_ASAP7_75t_L
set clock_skew 25

# Hold repair aims past zero at FF, because extracted wires and the top's flat
# timing read hold inside the slice a few ps worse than the estimates do.
set hold_margin 15

# Timing behind the tree
# The SDC is read again once the tree stands, so that every port delay counts
# from a register near the mean clock arrival, at each corner.
proc read_tree_timing {parasitics {sdc constraints/lrm_slice_func.sdc}} {
    global clock_wire_layer
    read_timing $sdc
    set_wire_rc -clock -layer $clock_wire_layer
    set_propagated_clock [all_clocks]
    {*}$parasitics
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
}

# Counts, utilization and slack of a stage
proc report_stage {stage {timed 1}} {
    global report_dir
    set block [ord::get_db_block]
    set classes [dict create flops 0 xor 0 buffers 0 inverters 0 clock_gates 0 taps 0 fill 0 macros 0 other 0]
    set slvt 0
    set cells 0
    set area 0.0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match FILLER* $name] || [string match DECAP* $name]} {
            dict incr classes fill
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        switch -glob $name {
            TAPCELL* { dict incr classes taps; continue }
            fakeram* { dict incr classes macros; continue }
            DFF* - SDF* { dict incr classes flops }
            XOR* - XNOR* { dict incr classes xor }
            BUF* - HB* { dict incr classes buffers }
            INV* { dict incr classes inverters }
            ICG* { dict incr classes clock_gates }
            default { dict incr classes other }
        }
        incr cells
        if {[string match *_SL $name]} { incr slvt }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set lines [list "# generated by flow/slice/setup.tcl"]
    dict for {name count} $classes { lappend lines [format "%-12s %7d" $name $count] }
    lappend lines [format "%-12s %7d" cells $cells]
    lappend lines [format "%-12s %7.1f %%" slvt_share [expr {100.0 * $slvt / max($cells, 1)}]]
    lappend lines [format "%-12s %7.1f %%" utilization [expr {100.0 * $area / $core_area}]]
    if {$timed} {
        lappend lines [format "%-12s %7.1f ps" wns [sta::worst_slack -max]]
        lappend lines [format "%-12s %7.1f ps" tns [sta::total_negative_slack -max]]
        lappend lines [format "%-12s %7.1f ps" hold [sta::worst_slack -min]]
    }
    set report [open $report_dir/$stage.txt w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
}
