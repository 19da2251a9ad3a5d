# Slice global placement

source flow/slice/setup.tcl
read_db $build_dir/3_scan.odb
read_libraries
read_timing

# A target density of 0.6 keeps the logic near the plan's 56 % and leaves room
# around it for repair, the clock tree and the SRAM hold buffers.
set_global_routing_layer_adjustment $signal_layers 0.25
global_placement -timing_driven -density 0.60

estimate_parasitics -placement
report_stage global
write_db $build_dir/4_global.odb
