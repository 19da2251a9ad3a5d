# Worst slack and the endpoints near or past their limit at one corner and mode, with the make-up of each worst path
# GRADE_OUT names the folder for summary.txt, endpoints.tsv and the rest. Setup
# endpoints are kept to GRADE_SETUP_KEEP ps of slack and hold endpoints to
# GRADE_HOLD_KEEP ps.

source [file join [file dirname [info script]] design.tcl]

set out $::env(GRADE_OUT)
file mkdir $out
set keep [dict create max $::env(GRADE_SETUP_KEEP) min $::env(GRADE_HOLD_KEEP)]
set judged [expr {$corner eq "FF" ? "min" : "max"}]
set period [expr {[get_property [get_clocks clk] period]}]

set lines [list [format "%s %s mode at %s, clk %.0f ps, %d leaf cells" $level $mode $corner $period \
    [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]]]
lappend lines [format "parasitics: %d loaded nets unannotated" [llength $missing]]
if {[llength $missing]} {
    puts "endpoints: FAIL [llength $missing] loaded nets have no parasitics, first [lindex $missing 0]"
    exit 1
}

# Stages, cell and wire delay, and the hold buffers of one path
proc make_up {end} {
    set stages 0
    set cell_delay 0.0
    set wire_delay 0.0
    set hold_count 0
    set hold_delay 0.0
    set hold_names {}
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set inst [expr {[$pin is_top_level_port] ? "" : [get_full_name [$pin instance]]}]
        if {$previous ne ""} {
            lassign $previous last_inst last_arrival
            set step [expr {$arrival - $last_arrival}]
            if {$inst ne "" && $inst eq $last_inst} {
                incr stages
                set cell_delay [expr {$cell_delay + $step}]
                if {[string match hold* [lindex [split $inst /] end]]} {
                    incr hold_count
                    set hold_delay [expr {$hold_delay + $step}]
                    lappend hold_names $inst
                }
            } else {
                set wire_delay [expr {$wire_delay + $step}]
            }
        }
        set previous [list $inst $arrival]
    }
    list $stages [format %.1f $cell_delay] [format %.1f $wire_delay] $hold_count [format %.1f $hold_delay] \
        [expr {$hold_count ? [join $hold_names ,] : "-"}]
}

set table [open $out/references.tsv w]
dict for {clock pin} $references { puts $table "$clock\t$pin" }
close $table

set worst_table [open $out/worst.tsv w]
set table [open $out/endpoints.tsv w]
puts $table [join {side role slack endpoint startpoint arrival required stages cell_delay wire_delay hold_buffers hold_delay hold_names} \t]
foreach side {max min} check {setup hold} {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
    puts $worst_table [format "%s\t%.3f" $side $worst]
    set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
        -slack_max [dict get $keep $side] -sort_by_slack]
    set failing 0
    set total 0.0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
        set arrival [get_property [lindex [get_property $end points] end] arrival]
        set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
        puts $table [join [concat $side [string map {" " _} [$end check_role]] [format %.2f $slack] \
            [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
            [format %.1f $arrival] [format %.1f $required] [make_up $end]] \t]
    }
    lappend lines [format "%-5s worst %8.2f ps  total %10.1f ps  %6d endpoints failing  %6d kept%s" $check $worst $total \
        $failing [llength $ends] [expr {$side eq $judged ? "" : " (not judged at $corner)"}]]
}
close $table
close $worst_table

# Full worst paths of both checks
foreach side {max min} check {setup hold} {
    report_checks -path_delay $side -group_path_count 3 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 -no_line_splits > $out/$check.rpt
}

# Times at the slice's ports
if {$level eq "slice" || ($level eq "flat" && [info exists ::env(GRADE_PORTS)] && $::env(GRADE_PORTS) ne "")} {
    source [file join [file dirname [info script]] ports.tcl]
}

# The summary comes last, so that make sees a session that stopped early as not done.
set report [open $out/summary.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
