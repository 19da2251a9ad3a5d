# One level of a grade's layouts, or the top with its slices flat, at one corner and mode as sign-off times it
# GRADE_LEVEL is slice, top or flat. GRADE_SLICE and GRADE_TOP hold a level's
# layout/final.v and parasitics/CORNER.spef as sign-off writes them.

set level $::env(GRADE_LEVEL)
set corner $::env(GRADE_CORNER)
set mode $::env(GRADE_MODE)
if {$level ni {slice top flat}} { error "GRADE_LEVEL is $level, not slice, top or flat" }

# openroad links against LEF masters alone and flattens a hierarchy as it
# links, so the flat design runs in sta, which links from Liberty and keeps
# the slices as instances whose parasitics are read under their names.
set openroad [expr {[info commands read_lef] ne ""}]
if {$level eq "flat" && $openroad} { error "flat: openroad flattens the slices as it links; run the flat design in sta" }

# Technology and cell abstracts
set platform $::env(FLOW_HOME)/platforms/asap7
if {$openroad} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach sram {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
        read_lef $platform/lef/$sram.lef
    }
    if {$level eq "top"} { read_lef $::env(GRADE_SLICE_VIEWS)/lrm_slice.lef }
}

# Liberty in sign-off's order
# The sequential views are copies whose clock gates pass a rising edge
# whatever their enable, as sign-off mends them, so that the registers behind
# a gate held open by case analysis are timed.
if {[info commands suppress_message] ne ""} { suppress_message STA 1212 }
set lib_dir $platform/lib/NLDM
foreach flavor {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $::env(GRADE_SEQ_VIEWS)/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
}
foreach sram {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
    read_liberty $lib_dir/$sram.lib
}
if {$level eq "top"} { read_liberty $::env(GRADE_SLICE_VIEWS)/lrm_slice_$corner.lib }

# Netlists
if {$level eq "slice"} {
    read_verilog $::env(GRADE_SLICE)/layout/final.v
    link_design lrm_slice
} elseif {$level eq "top"} {
    read_verilog $::env(GRADE_TOP)/layout/final.v
    link_design lrm_top
} else {
    read_verilog $::env(GRADE_SLICE)/layout/final.v
    read_verilog $::env(GRADE_TOP)/layout/final.v
    link_design lrm_top
}
set slices [get_cells -quiet -filter "ref_name == lrm_slice" *]
if {$level eq "flat" && [llength $slices] != 4} { error "flat: [llength $slices] slices, not 4" }

# Level of an instance or pin: top, or the slice that holds it
proc level_of {object} {
    if {$::level ne "flat"} { return $::level }
    if {[regexp {^(u_slice_\d+)/} [get_full_name $object] -> slice]} { return $slice }
    return top
}

# Parasitics
# A flat layout's names hold slashes, so sign-off writes its files with
# another divider, which the reader must be told.
proc read_parasitics {} {
    set files {}
    if {$::level eq "slice"} {
        lappend files {} $::env(GRADE_SLICE)/parasitics/$::corner.spef
    } else {
        lappend files {} $::env(GRADE_TOP)/parasitics/$::corner.spef
    }
    if {$::level eq "flat"} {
        foreach slice $::slices {
            lappend files [get_full_name $slice] $::env(GRADE_SLICE)/parasitics/$::corner.spef
        }
    }
    foreach {path file} $files {
        set divider [lindex [exec grep -m1 DIVIDER $file] 1]
        if {$divider ne "/"} { sta::set_path_divider $divider }
        if {$path eq ""} {
            read_spef $file
        } else {
            read_spef -path [string map [list / $divider] $path] $file
        }
        if {$divider ne "/"} { sta::set_path_divider / }
    }
}
read_parasitics

# Constraints
# The port budgets count from the register nearest the mean clock arrival of
# the level's own registers, with SRAMs and hardened blocks left out. sta
# reads no LEF, so it cannot tell a macro from a cell, and they are left out
# by name. In the flat design the slices' registers would join that mean and
# move every budget of the top, so the list is cut back to the top's
# registers, as sign-off reads the top with its slices as blocks.
set macro_cells {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64 lrm_slice}
proc in_mean {pin} {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $::macro_cells} { return 0 }
    expr {[level_of $cell] eq ($::level eq "flat" ? "top" : $::level)}
}
proc own_latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [::clock_arrival::all_latencies $skip] {
        dict for {pin corners} $pins {
            if {[in_mean $pin]} { dict set found $clock $pin $corners }
        }
    }
    return $found
}

# Every session lists the reference registers that it took.
set references {}
proc reference_for {clock} {
    set words [::helper_at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} { dict set ::references $clock [get_full_name [lindex $words $at+1]] }
    return $words
}

# The SDC sources the helper, which defines its procs afresh each time, so
# the narrowing follows every source of it.
proc narrow_mean {command code result op} {
    if {[file tail [lindex $command end]] ne "sdc.tcl"} return
    catch {rename ::helper_at_mean_arrival {}}
    rename ::at_mean_arrival ::helper_at_mean_arrival
    proc ::at_mean_arrival {clock} { reference_for $clock }
    if {[info procs ::clock_arrival::latencies] eq ""} {
        error "the sign-off helper has no register list to narrow"
    }
    catch {rename ::clock_arrival::all_latencies {}}
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} { own_latencies $skip }
}
trace add execution source leave narrow_mean
set ::clock_tree_built 1
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]
foreach name {SIGNOFF_CORNER SIGNOFF_MODE SIGNOFF_ROLE} { set ::env($name) [set ::$name] }
if {[info exists ::env(GRADE_SDC_LIST)] && $::env(GRADE_SDC_LIST) ne ""} {
    # A level's own sign-off run reads the files that its configuration lists
    # for the mode, one a line in GRADE_SDC_LIST.
    set handle [open $::env(GRADE_SDC_LIST)]
    set files [split [string trim [read $handle]] \n]
    close $handle
    if {![llength $files]} { error "$::env(GRADE_SDC_LIST) lists no constraints" }
    foreach file $files { source $file }
} else {
    set sdc_level [expr {$level eq "slice" ? "slice" : "top"}]
    source $::env(GRADE_SDC)/lrm_${sdc_level}_$mode.sdc
}
if {[info exists ::env(GRADE_EXTRA_SDC)] && $::env(GRADE_EXTRA_SDC) ne ""} {
    source $::env(GRADE_EXTRA_SDC)
}
trace remove execution source leave narrow_mean
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

if {$level eq "flat"} {
    # The slices' SRAMs take the derate of the slice's own constraints.
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

    # The slice's functional constraints leave its chain ends untimed, so the
    # flat design does the same at each slice's pins.
    if {$mode eq "func"} {
        foreach slice $slices {
            set name [get_full_name $slice]
            set_false_path -through [get_pins $name/scan_in*]
            set_false_path -through [get_pins $name/scan_out*]
        }
    }
}

# Parasitics again, since the SDC's arrival queries fixed each net's reduced
# model before its loads were set
read_parasitics

# Loaded nets without parasitics
# Unloaded outputs (the full adders' spare carries) and tie cells need none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} { error "cannot read report_parasitic_annotation" }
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
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
    }
}
