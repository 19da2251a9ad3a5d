# laypnr's own commands behind the layout steps that the flow calls by name

# Clock tree with a bound on skew
# Without -max_skew the tree builder spends skew on timing.
proc bounded_skew_tree {buffers root skew} {
    clock_tree_synthesis -buf_list $buffers -root_buf $root -max_skew $skew
}

# Slew, capacitance and fanout repair, nets of case-analysis ports included
proc limit_repair_with_case_ports {args} {
    repair_design -case_ports {*}$args
}

# Failing paths of each register, as JSON
proc failing_path_report {file} {
    report_failing_paths -slack_max 0 -file $file
}

# Extraction of the routed wires, straight into the timer
# The rules stay set, so that the estimates inside the routed repair foretell
# extraction, and the repair starts from this extraction.
proc routed_extraction {rules} {
    set_extraction_rules_file $rules
    extract_parasitics -for_timing -ext_model_file $rules
}

# Every net extracted exactly, for the stage's reports
# A plain extraction refuses a route that still has shorts or opens, and this
# one only warns, so such a route still gets its timing reported.
proc exact_routed_extraction {rules} {
    extract_parasitics -for_timing -exact -ext_model_file $rules
}

# Repair on extracted wires, routed and extracted again after each round
proc routed_timing_repair {setup_margin hold_margin rules drc_report} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $drc_report]
}

# Router check of a routed design, opens and dead ends included
proc route_check_only {drc_report} {
    detailed_route -check_only -output_drc $drc_report
}

# Clock tree evened out on the wires that stand, within a bound on skew
proc even_clock_tree {skew} {
    repair_clock_tree -max_skew $skew
}

# Repair on extracted wires that goes on for small gains
# Area counts little at the top, whose spine is mostly free, so a ps of
# period is priced at ten times the default in area.
proc routed_timing_closure {setup_margin hold_margin rules drc_report} {
    set_opt_config -area_per_period 10
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -more_rounds -all_gains \
        -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $drc_report]
}

# Setup repair of an ECO on extracted wires, without the hold padding
# The base's hold is signed off, and the padding of narrow hold endpoints
# would add buffers all over the block, which an ECO's cell bound can't take.
proc eco_setup_repair {setup_margin rules drc_report} {
    set_opt_config -area_per_period 10
    repair_routed_timing -setup_margin $setup_margin -skip_hold -more_rounds -all_gains \
        -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $drc_report]
}

# A step that is kept only if it pays, its wires included
proc open_trial {} {
    begin_trial
}

proc close_trial {outcome} {
    if {$outcome eq "keep"} {
        end_trial -keep
    } else {
        end_trial -undo
    }
}
