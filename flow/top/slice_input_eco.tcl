# Top ECO of the 1.5 GHz grade: the slices' inputs repaired once more on the
# routed top
#
# The routed top is repaired in the functional mode at SS and FF with the
# routed margins, and in the shift mode for hold on the paths into the
# slices, which the repair behind the tree judged on estimated wires only and
# with the functional false path through the slices' scan inputs. The
# slice's views carry its derates in their setup and hold arcs
# (flow/slice/views.tcl).

source [file join [file dirname [info script]] corners.tcl]
read_corners {SS FF}
read_db $::env(TOP_BUILD)/9_route.odb
bar_cells

set rules $platform_dir/rcx_patterns.rules
set drc_report $::env(TOP_BUILD)/9_eco_drc.rpt

# Worst slack over the slices' input pins, max or min
proc slice_input_slack {side} {
    set worst ""
    set count 0
    foreach pin [get_pins -of_objects [get_cells u_slice_*] -filter "direction == input"] {
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack] || $slack > 1e6} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        incr count
    }
    if {$worst eq ""} { error "no timed input pin on the slices" }
    return $worst
}

proc report_slice_inputs {label} {
    puts [format "%s: slices' inputs setup %.1f ps, hold %.1f ps; all endpoints setup %.1f ps, hold %.1f ps" \
        $label [slice_input_slack max] [slice_input_slack min] [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Functional mode
read_tree_timing constraints/lrm_top_func.sdc [list routed_extraction $rules]
report_slice_inputs "func, before"
routed_timing_closure $routed_setup_margin $hold_margin $rules $drc_report
report_slice_inputs "func, repaired"

# Scan shift, hold on the paths into the slices
# Only the slices' inputs read differently through these views, so the top's
# own registers and outputs stay out of this repair. Timing counts each
# slice among the registers, so its pins are taken out of theirs.
read_tree_timing constraints/lrm_top_shift.sdc [list routed_extraction $rules]
drop_functional_exceptions
skip_stream_shift_hold
set own_pins {}
foreach pin [all_registers -data_pins] {
    if {![string match u_slice_* [get_full_name $pin]]} { lappend own_pins $pin }
}
set own_ends [list $own_pins [all_outputs]]
foreach ends $own_ends { set_false_path -hold -to $ends }
report_slice_inputs "shift, before"
routed_timing_closure $routed_setup_margin $hold_margin $rules $drc_report
report_slice_inputs "shift, repaired"
foreach ends $own_ends { unset_path_exceptions -hold -to $ends }
unset_path_exceptions -hold -from [get_ports {in_valid in_data[*] rec_ready}]

# Functional mode again
# The routed stage's record-select and port-register steps stay as that
# stage left them: run a second time, the record-select step moved 11 more
# cells and the record's match FIFO missed setup by 85.8 ps. A level over
# its SLVT share gives cells back as in the routed stage.
read_tree_timing constraints/lrm_top_func.sdc [list routed_extraction $rules]
report_slice_inputs "func, after shift"
recover_slvt $routed_setup_margin

# Routed once more before it is written, as the routed stage does
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
write_db $::env(TOP_BUILD)/9_eco.odb

exact_routed_extraction $rules
report_slice_inputs "func, final"
report_stage 9_eco
