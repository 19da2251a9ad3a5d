# Slice placement repair

source flow/slice/setup.tcl
read_db $build_dir/5_stitch.odb
read_libraries
read_timing

estimate_parasitics -placement

# Ports and limits
# scan_en is under case analysis in both modes, and it drives every scan flop
# and clock gate, so its net is buffered like the others.
buffer_ports
limit_repair_with_case_ports
estimate_parasitics -placement

repair_setup

# The tree that repair built on scan_en
set tree {}
set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
    lappend tree $loads
}
puts "scan_en tree: [llength $tree] nets, largest fanout [tcl::mathfunc::max {*}$tree]"

report_stage repair
write_db $build_dir/6_repair.odb
