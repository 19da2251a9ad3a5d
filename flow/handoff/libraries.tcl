# Views of the kit and of the hand-off folder, read by every hand-off session
# HANDOFF_LEVEL is slice or top, HANDOFF_OUT the revision's hand-off folder.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set handoff $::env(HANDOFF_OUT)
set level $::env(HANDOFF_LEVEL)
set design lrm_$level

# Cells, SRAMs and, for the top, the slice, all at one corner. LVT comes
# first so that its units (ps, fF) hold. The SRAMs have typical views only,
# which serve every corner.
# With flat set, the top reads the slice's SRAM in place of the slice's view,
# for a netlist that holds the slice's own.
# Sessions that set seq_dir read the sequential views from there.
set seq_dir $lib_dir

proc read_corner {corner {flat 0}} {
    global lib_dir seq_dir handoff level
    foreach flavor {LVT RVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
        read_liberty $seq_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
    }
    if {$level eq "slice"} {
        read_liberty $lib_dir/fakeram_256x128.lib
    } else {
        read_liberty $lib_dir/fakeram7_256x256.lib
        read_liberty $lib_dir/fakeregfile_128x64.lib
        if {$flat} {
            read_liberty $lib_dir/fakeram_256x128.lib
        } else {
            read_liberty $handoff/lib/lrm_slice_$corner.lib
        }
    }
}

proc read_physical {} {
    global platform handoff level
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    if {$level eq "slice"} {
        read_lef $platform/lef/fakeram_256x128.lef
    } else {
        read_lef $platform/lef/fakeram7_256x256.lef
        read_lef $platform/lef/fakeregfile_128x64.lef
        read_lef $handoff/lef/lrm_slice.lef
    }
}

# A line naming the generator goes ahead of a written file
proc add_header {file line} {
    set whole $file.part
    file rename -force $file $whole
    set input [open $whole]
    set output [open $file w]
    fconfigure $input -translation binary
    fconfigure $output -translation binary
    puts $output $line
    fcopy $input $output
    close $input
    close $output
    file delete $whole
}

# Parasitics that did not land
# Unloaded outputs (the full adders' spare carries, unused port bits) and tie
# cells need none. Any other driver without parasitics means a file that does
# not fit the netlist, so the session stops.
proc require_parasitics {file} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set missing {}
    foreach line [split $annotation \n] {
        if {![string match " *" $line]} continue
        set name [string trim $line]
        set driver [get_pins -quiet $name]
        if {[llength $driver]} {
            if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} continue
            set net [get_nets -quiet -of_objects $driver]
        } else {
            set net [get_nets -quiet $name]
        }
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] loaded drivers have no parasitics in $file, first [lindex $missing 0]"
    }
}

# Worst slack of the session, overall and on the paths of the ports
proc slack_figures {} {
    set figures [dict create]
    foreach side {max min} check {setup hold} {
        dict set figures $check [sta::worst_slack -$side]
        dict set figures ${check}_tns [sta::total_negative_slack -$side]
        foreach {group ends} [list from_inputs [list -from [all_inputs -no_clocks]] to_outputs [list -to [all_outputs]]] {
            set paths [find_timing_paths {*}$ends -path_delay $side -group_path_count 1 -sort_by_slack]
            dict set figures ${check}_$group [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        }
    }
    return $figures
}
