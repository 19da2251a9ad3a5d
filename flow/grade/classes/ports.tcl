# Times at the slice's ports, for budgets derived from the top's side
# Sourced after design.tcl. A slice session writes GRADE_OUT/ports.tsv with the
# register that the slice's SDC took as its reference, each input's loads or
# each output's driver inputs, and their times. A flat session reads that file
# from GRADE_PORTS and writes the same pins' times in each slice.

# Latest and earliest arrival, earliest setup and latest hold requirement
proc pin_times {pin} {
    set late -INF
    set early INF
    set setup_required INF
    set hold_required -INF
    foreach edge {rise fall} {
        set max_arrival [get_property $pin arrival_max_$edge]
        set min_arrival [get_property $pin arrival_min_$edge]
        set max_slack [get_property $pin slack_max_$edge]
        set min_slack [get_property $pin slack_min_$edge]
        if {[string is double -strict $max_arrival] && abs($max_arrival) < 1e20} {
            set late [expr {max($late, $max_arrival)}]
            if {[string is double -strict $max_slack] && abs($max_slack) < 1e20} {
                set setup_required [expr {min($setup_required, $max_arrival + $max_slack)}]
            }
        }
        if {[string is double -strict $min_arrival] && abs($min_arrival) < 1e20} {
            set early [expr {min($early, $min_arrival)}]
            if {[string is double -strict $min_slack] && abs($min_slack) < 1e20} {
                set hold_required [expr {max($hold_required, $min_arrival - $min_slack)}]
            }
        }
    }
    list $late $early $setup_required $hold_required
}

proc pins_times {pins} {
    lassign {-INF INF INF -INF} late early setup_required hold_required
    foreach pin $pins {
        lassign [pin_times $pin] pin_late pin_early pin_setup pin_hold
        set late [expr {max($late, $pin_late)}]
        set early [expr {min($early, $pin_early)}]
        set setup_required [expr {min($setup_required, $pin_setup)}]
        set hold_required [expr {max($hold_required, $pin_hold)}]
    }
    list $late $early $setup_required $hold_required
}

proc clock_times {pin} {
    list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

proc fmt {values} {
    lmap value $values { expr {[string is double -strict $value] && abs($value) < 1e20 ? [format %.2f $value] : "-"} }
}

set header {slice port direction pins reference ref_late ref_early port_late port_early late early setup_required hold_required}

if {$level eq "slice"} {
    if {![dict exists $references clk]} { error "ports: the slice's SDC took no reference register for clk" }
    set reference [dict get $references clk]
    set table [open $out/ports.tsv w]
    puts $table [join $header \t]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        # A port's net carries the port's name in the netlist.
        set net [get_nets -quiet $name]
        if {![llength $net]} continue
        set pins {}
        if {$direction eq "input"} {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] { lappend pins [get_full_name $pin] }
        } else {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                foreach pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
                    lappend pins [get_full_name $pin]
                }
            }
        }
        if {![llength $pins] || $name eq "clk"} continue
        puts $table [join [concat - $name $direction [join $pins ,] $reference [fmt [clock_times [get_pins $reference]]] \
            [fmt [lrange [pin_times [sta::get_port_pin $port]] 0 1]] [fmt [pins_times [get_pins $pins]]]] \t]
    }
    close $table
} elseif {$level eq "flat"} {
    set handle [open $::env(GRADE_PORTS)]
    gets $handle
    set rows {}
    while {[gets $handle line] >= 0} { lappend rows [split $line \t] }
    close $handle
    if {![llength $rows]} { error "ports: $::env(GRADE_PORTS) lists no port" }
    set table [open $out/ports.tsv w]
    puts $table [join $header \t]
    foreach slice $slices {
        set prefix [get_full_name $slice]
        foreach row $rows {
            lassign $row - name direction pins reference
            set found [get_pins [lmap pin [split $pins ,] { string cat $prefix/$pin }]]
            puts $table [join [concat $prefix $name $direction $pins $reference \
                [fmt [clock_times [get_pins $prefix/$reference]]] - - [fmt [pins_times $found]]] \t]
        }
    }
    close $table
}
