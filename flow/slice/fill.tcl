# Slice fill and final database, DEF and netlist

source flow/slice/setup.tcl
read_db $build_dir/14_route_repair.odb

# Fill
# Decaps first, largest down, then plain fillers, of every flavour since each
# gap takes the implant of its neighbours. The router puts no wire on M1, so
# the decaps' M1 meets nothing after routing, which the check below confirms.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
route_check_only $report_dir/fill_drc.rpt

set final_dir $build_dir/final
file mkdir $final_dir
write_db $build_dir/15_fill.odb
write_db $final_dir/lrm_slice.odb
write_def $final_dir/lrm_slice.def
write_verilog $final_dir/lrm_slice.v
write_verilog -include_pwr_gnd $final_dir/lrm_slice_power.v
report_stage final 0
