# Top repair behind the clock tree, at SS and FF together

source [file join [file dirname [info script]] corners.tcl]
read_corners {SS FF}
read_db $::env(TOP_BUILD)/5_cts.odb
bar_cells
read_tree_timing constraints/lrm_top_func.sdc {estimate_parasitics -placement}

puts [format "before repair: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Functional mode
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# Scan shift
# The functional constraints hold scan_en low, so the scan inputs of the
# flops and the chain ends are checked for hold only here. Setup at the shift
# rate has nanoseconds to spare.
read_tree_timing constraints/lrm_top_shift.sdc {estimate_parasitics -placement}
skip_stream_shift_hold
puts [format "shift mode: hold %.1f ps" [sta::worst_slack -min]]
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement

# The hold buffers and legalizing cost some setup
read_tree_timing constraints/lrm_top_func.sdc {estimate_parasitics -placement}
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 6_cts_repair
write_db $::env(TOP_BUILD)/6_cts_repair.odb
