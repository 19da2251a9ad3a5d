# ECO slice: fill and the final database, DEF and netlist

source flow/slice/setup.tcl
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
read_db $eco_dir/3_repair.odb

# Fill as in the base
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
route_check_only $report_dir/fill_drc.rpt

set final_dir $eco_dir/final
file mkdir $final_dir
write_db $eco_dir/4_fill.odb
write_db $final_dir/lrm_slice.odb
write_def $final_dir/lrm_slice.def
write_verilog $final_dir/lrm_slice.v
write_verilog -include_pwr_gnd $final_dir/lrm_slice_power.v
