# Parasitics of the routed top as sign-off extracts them
# This runs in the timer that sign-off runs. It reads the layout from LEF
# and DEF, as sign-off does, gives the cut layers the platform's via
# resistances and extracts with the platform's rules, one file for every
# corner, since ASAP7 has one set of rules.
# EXTRACT_LEFS lists the LEF files, EXTRACT_DEF names the layout and
# EXTRACT_SPEF the parasitics to write.
#
# The layout tool's own extraction cuts long wires into finer segments. On
# the top laid out at commit a43c702 it read the clock feed of u_slice_3
# 9.2 ps earlier than sign-off's did, and u_slice_3/hit_lane[2] into the
# candidate stage 11.1 ps faster, so the slices' clock trim
# (flow/top/slice_clocks.tcl) reads this file instead.

foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# The platform's via resistances, given in kilohms
set rc [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set cuts 0
foreach line [split [read $rc] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        set cut [[ord::get_db_tech] findLayer $layer]
        if {$cut eq "NULL"} { error "the platform's RC file names $layer, which the technology lacks" }
        $cut setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $rc
if {$cuts == 0} { error "no via resistance in the platform's RC file" }
puts "signoff extraction: $cuts cut layers given the platform's via resistance"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
