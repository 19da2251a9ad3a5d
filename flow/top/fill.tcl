# Top fill and final database, DEF and netlist

source [file join [file dirname [info script]] libraries.tcl]
source $::env(PNR_HOOKS)
# The routed database, or the one of a grade's last repair
read_db $::env(TOP_ROUTED_DB)

# Fill
# Decaps first, largest down, then plain fillers, of every threshold since
# each gap takes the implant of its neighbours. The router puts no wire on
# M1, so the decaps' M1 meets nothing.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
route_check_only $::env(TOP_BUILD)/10_fill_drc.rpt

# Final views of the layout
set final_dir $::env(TOP_BUILD)/final
file mkdir $final_dir
write_db $::env(TOP_BUILD)/10_fill.odb
write_db $final_dir/lrm_top.odb
write_def $final_dir/lrm_top.def
write_verilog $final_dir/lrm_top.v
write_verilog -include_pwr_gnd $final_dir/lrm_top_power.v
