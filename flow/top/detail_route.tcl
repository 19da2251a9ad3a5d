# Top detailed route, and repair on its extracted wires

source [file join [file dirname [info script]] corners.tcl]
read_corners {SS FF}
read_db $::env(TOP_BUILD)/8_antenna.odb
bar_cells
read_tree_timing constraints/lrm_top_func.sdc {estimate_parasitics -global_routing}

# Route
set drc_report $::env(TOP_BUILD)/9_route_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
set rules $platform_dir/rcx_patterns.rules
routed_extraction $rules
puts [format "routed: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Late clock-gate enables
# On global routes the payload registers behind the exchange's gate read
# their outputs 69 ps short and so kept the gate's clock, but on routed
# wires they have about 75 ps in hand while the gate's enable from the
# slices misses. The gates that still miss are clocked later here, and the
# new buffers are placed and routed before the repair below.
global_route -start_incremental
delay_late_gates_at_once 23.0
detailed_placement
global_route -end_incremental -allow_congestion
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
routed_extraction $rules
puts [format "gates delayed: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Clock tree evened out on the routed wires
# The registers behind the tree's late branches sat up to 40 ps after the
# mean of the port registers, over the port skew bound of 35.7 ps at SS, and
# the spread from 1% to 99% of the registers' arrivals was 68 ps. Evened on
# these wires it was 59 ps, and the latest port register came 22 ps after
# the mean of all registers.
even_clock_tree 30
routed_extraction $rules
puts [format "tree evened: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair on extracted wires
# Setup and hold are read again at SS and FF on the router's wires, and each
# round of repair is routed and extracted anew.
routed_timing_closure $routed_setup_margin $hold_margin $rules $drc_report
eco_record_selects $routed_setup_margin $rules $drc_report
eco_port_register_clocks $rules $drc_report
recover_slvt $routed_setup_margin

# Extraction drops the router's metal patches, so the database is routed once
# more and written before the last extraction.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
write_db $::env(TOP_BUILD)/9_route.odb

exact_routed_extraction $rules
report_stage 9_route
