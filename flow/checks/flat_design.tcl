# The top and its slices as one netlist at one corner, with each level's parasitics
# FLAT_TOP and FLAT_SLICE hold a level's layout/final.v and parasitics/CORNER.spef,
# as sign-off writes them. FLAT_CORNER is SS or FF, FLAT_MODE func or shift,
# FLAT_CLOCKS propagated or ideal.

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

# Cells of every flavour at the corner, and the SRAMs, which have typical views only
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
}
foreach sram {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
    read_liberty $lib_dir/$sram.lib
}

# Netlists, linked from Liberty alone
# The slice's module stands in for its timing view, which is not read.
read_verilog $::env(FLAT_SLICE)/layout/final.v
read_verilog $::env(FLAT_TOP)/layout/final.v
link_design lrm_top

# Parasitics, each slice's file under its instance
read_spef $::env(FLAT_TOP)/parasitics/$corner.spef
set slices [get_cells -filter "ref_name == lrm_slice" *]
if {[llength $slices] != 4} { error "flat: [llength $slices] slices, not 4" }
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(FLAT_SLICE)/parasitics/$corner.spef
}

# Parasitics that did not land
# Unconnected and unloaded outputs (the full adders' spare carries) and tie
# cells have none and need none. Any other driver without parasitics means a
# file that does not fit its netlist.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set missing {}
foreach line [split $annotation \n] {
    if {![string match " *" $line]} continue
    incr unannotated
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

# Level of an instance: top, or the slice that holds it
proc level_of {inst} {
    if {[regexp {^(u_slice_\d+)/} [get_full_name $inst] -> slice]} { return $slice }
    return top
}

# Constraints of the top, the grade's values first when GRADE names one
# The slices' SRAMs get the derate of the slice's own constraints, twice the
# cells', because their views are typical only. Levels that are only placed
# have no clock trees yet, so their clocks stay ideal.
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated

# The port delays count from the register pin nearest the mean clock arrival
# of the top's registers, as sign-off reads the top with its slices as
# blocks. In the flat design the slices' 30,608 registers would join that
# mean and move every port budget by about 10 ps, so each time the SDC
# sources the sign-off helper, its register list is cut back to the top's.
proc top_sinks {clock} {
    set found {}
    dict for {scene pins} [::clock_arrival::all_sinks $clock] {
        dict for {pin latency} $pins {
            if {[level_of [$pin instance]] eq "top"} {
                dict set found $scene $pin $latency
            }
        }
    }
    return $found
}
proc keep_top_sinks {command code result op} {
    if {![string match */signoff/sdc.tcl [lindex $command 1]]} return
    if {[info procs ::clock_arrival::sinks] eq ""} {
        error "flat: the sign-off helper has no ::clock_arrival::sinks to narrow"
    }
    catch {rename ::clock_arrival::all_sinks {}}
    rename ::clock_arrival::sinks ::clock_arrival::all_sinks
    proc ::clock_arrival::sinks {clock} { top_sinks $clock }
}
source flow/common/grade.tcl
trace add execution source leave keep_top_sinks
read_constraints constraints/lrm_top_$mode.sdc
trace remove execution source leave keep_top_sinks
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
if {$propagated} { set_propagated_clock [all_clocks] }

# The slice's functional constraints leave its chain ends untimed, because they
# carry nothing while scan_en is low, so the flat design does the same at each
# slice's pins. Shift mode times them.
if {$mode eq "func"} {
    foreach slice $slices {
        set name [get_full_name $slice]
        set_false_path -through [get_pins $name/scan_in*]
        set_false_path -through [get_pins $name/scan_out*]
    }
}
